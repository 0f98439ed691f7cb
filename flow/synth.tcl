# Espinho synthesis

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Every optimization keeps don't-care bits (-keepdc). Otherwise Yosys ties off
# flip-flops without reset whose D input is constant and merges flip-flops with
# equal inputs, and those RTL registers then have no partner in the sign-off
# comparison with the RTL.
proc coarse_steps { args } {
  yosys proc
  check
  if { [lsearch $args -flatten] >= 0 } {
    flatten
  }
  opt_expr -keepdc
  opt_clean
  check
  opt -keepdc -nodffe -nosdff
  fsm
  opt -keepdc
  wreduce -keepdc
  peepopt
  opt_clean
  alumacc
  share
  opt -keepdc
  memory -nomap
  opt_clean
}

# Coarse synthesis by module
coarse_steps

# Keep every module as its own level
convert_liberty_areas
keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)

# Flatten what is left and repeat
coarse_steps -flatten

# Check memories
json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

# Map to generic gates
opt -keepdc -fast -full
memory_map
opt -keepdc -full
techmap -map +/techmap.v -map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -keepdc -fast
abc
opt -keepdc -fast
hierarchy -check
stat
check

# Drop assertions and prints
chformal -remove
delete t:\$print

# Name every flip-flop after the register bit it holds
splitnets
yosys rename -wire t:*DFF*
opt -keepdc -purge

# Map latches and flip-flops
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt -keepdc
setundef -zero

# Map the logic
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge

# Tie cells and buffers
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Report and write
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
log_cmd exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
