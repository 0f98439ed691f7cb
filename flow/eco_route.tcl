# Scan-shift hold ECO and routing of the changes

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] unrouted.tcl]
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_eco_func.odb

# Read the shift constraints
# The flow times the functional mode alone, so hold in the shift mode, where
# one test clock drives every tree, is seen only here: the clk_spi FIFO's
# Gray count into its clk_core synchronizer missed by 0.44 ns in run full 4.
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
# The wires of the functional step's database, extracted by flow/eco_rcx.tcl
# in a session of its own; the nets of the cells that it changed carry their
# old wires until they are routed again
read_spef $::env(RESULTS_DIR)/5_eco_shift.spef
puts "eco: shift mode before repair"
report_worst_slack -min -digits 3

# Note every cell's master and place
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair hold, then legalize
source $::env(FASTROUTE_TCL)
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose

# Unroute every net on a cell that either ECO step changed
# The functional step has already unrouted its nets (5_eco_nets.txt), before
# this session's incremental routing began, so the global router would keep
# their old guides. Each of them is disconnected from one pin and connected
# again, which marks it for the incremental route.
set changed_names {}
set listed [open $::env(RESULTS_DIR)/5_eco_changed.txt]
foreach name [split [read $listed] "\n"] {
  if {$name ne ""} {
    lappend changed_names $name
  }
}
close $listed
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend changed_names $name
  }
}
set changed_nets [dict create]
set changed_cells 0
foreach name [lsort -unique $changed_names] {
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set changed_nets [$net getName] $net
    }
  }
}
set listed [open $::env(RESULTS_DIR)/5_eco_nets.txt]
foreach name [split [read $listed] "\n"] {
  set net [$block findNet $name]
  if {$name ne "" && $net != "NULL"} {
    dict set changed_nets $name $net
  }
}
close $listed
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
}
utl::info FLW 80 "ECO changed $changed_cells cells and unrouted [dict size $changed_nets] nets"

# Route the changed nets and fill again
# The incremental route reports congestion that the full route did not
# have (GRT-0116 in run full 4), so the detailed router resolves it.
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
detailed_route {*}$route_args

# Repair antennas once
if {[repair_antennas]} {
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log

# Route again any net that the incremental route left without wires
# In variant e10, 739 nets that the functional step had created or changed
# ended with neither wire nor route guide, although they were marked like the
# 14,081 that were routed. They are marked once more in a second incremental
# route, and the stage stops if any is still open.
set open_nets [unrouted_nets $block]
utl::info FLW 84 "ECO found [llength $open_nets] nets without wires after detailed routing"
if {[llength $open_nets] > 0} {
  global_route -start_incremental
  foreach name $open_nets {
    set net [$block findNet $name]
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
  }
  global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_2.rpt
  detailed_route {*}$route_args
  set open_nets [unrouted_nets $block]
  if {[llength $open_nets] > 0} {
    utl::error FLW 85 "ECO left [llength $open_nets] nets without wires: [lrange $open_nets 0 4]"
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Write the routed database before extraction
# Extraction drops the detailed router's patches, and a database written
# after it failed sign-off's routing check with 21,748 Metal2 minimum-area
# markers (variant e10).
orfs_write_db $::env(RESULTS_DIR)/5_route_eco.odb

# Report the shift mode with the new wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco.spef
read_spef $::env(RESULTS_DIR)/5_eco.spef
puts "eco: shift mode after repair"
report_worst_slack -min -digits 3
