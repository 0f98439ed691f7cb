# Espinho-SPI4 flow settings

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAMES := RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

export DESIGN_NAME = espinho
export DESIGN_NICKNAME = espinho
export PLATFORM = ihp-sg13g2

# Sources and constraints
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang
# Every memory is a macro behind a wrapper, so register arrays stay flops
export SYNTH_SLANG_ARGS = --no-implicit-memories

# Macros, with their slow and fast views
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(name).lef)
export ADDITIONAL_GDS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(name).gds)
export ADDITIONAL_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export SYNTH_SCRIPT = $(FLOW_SCRIPTS)/synth.tcl
# Flops with QN have no plain scan twin among the sdfrbpq cells, so keep
# synthesis to the Q-only flop.
export DONT_USE_CELLS += sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfbbp_1
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export SYNTH_HIERARCHICAL = 1

# Reports
# The stock metric reports time paths from every port, and those through the
# clock multiplexers' select never end.
export SKIP_REPORT_METRICS = 1

# Floorplan
-include $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(or $(FLOW_VARIANT),base)/outline.mk
export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/regions.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/rows.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/clock_cells.tcl

# Wire parasitics for every estimate, fitted to extracted wires
# (flow/setrc.tcl, written by scripts/calibrate_rc.py; now from run full 13's
# typical-corner extraction, with the capacitance scaled per corner as
# sign-off extracts it: 1.12 slow, 0.88 fast). On run full 13, whose
# estimates were nominal at both corners, the global route stage read setup
# at -0.341 ns where the slow-corner extraction read -0.896 ns. The kit's
# values read Metal5 at 0.086 fF/um where the extracted wires read 0.186, so
# global-route estimates read long nets 25 to 35% light. On the same nets,
# before any repair, the kit's values read setup at -4.77 ns, the fitted ones
# -8.98 ns and the extracted wires -8.85 ns (variant cal of run full 10).
# The file also holds the one wire value that placement and the tree stage
# use, fitted over the nets of 100 um or more.
export CALIBRATED_RC ?= 1
ifeq ($(CALIBRATED_RC),1)
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/setrc.tcl
endif

# Placement
export PLACE_DENSITY = 0.62
# The placer's own timing repair adds its buffers to no region, and they are
# then pushed out of the regions that hold their nets. Buffering is left to
# the repair step after global placement.
export GPL_TIMING_DRIVEN = 0
# The routability pass inflated the west region's cells until its overflow
# stopped falling (runs base 1 and 2), so placement runs on density alone.
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/release_regions.tcl
# The placement improver moves cells across region edges, which the placement
# check then rejects (46 cells), for 1% of wire length.
export ENABLE_DPO = 0

# Repair and tree
export HOLD_SLACK_MARGIN = 0.05
# Repair the worst 5% of the failing endpoints, without the last pass over
# every endpoint, which took hours at this size
export TNS_END_PERCENT = 5
export SKIP_LAST_GASP = 1
# ECO stage (flow/eco.tcl): delay cells before each forwarded clock output,
# for shift-mode hold (three: see the script), the setup margin of its
# repair, and the slow-corner removal and recovery slacks that select the
# reset pins for a removal delay cell. The session leaves the forwarded clocks' data
# outputs out of its hold repair, since with both corners loaded it times
# the generated clocks with slow-corner delays in the fast-corner check.
export ECO_DELAYED_CLOCKS ?= stat_clk rpl_clk
export ECO_CLOCK_DELAY_CELLS ?= 3
# ECO_REPAIR_SETUP=1 adds design and setup repair to the stage (off: in
# run full 15 its new packer buffers' routed nets lost 1.2 ns of setup)
export ECO_REPAIR_SETUP ?= 0
export ECO_SETUP_MARGIN ?= 0.05
export ECO_REMOVAL_SLOW_MARGIN ?= 0.3
export ECO_REMOVAL_RECOVERY_MIN ?= 0.8
# Shift-mode hold: flow/eco_shift.tcl lists the register data pins below
# ECO_SHIFT_HOLD_MARGIN (ns) at either corner in ECO_SHIFT_HOLD_LIST, and
# flow/eco.tcl delays each to at least ECO_SHIFT_HOLD_TARGET. On run full
# 14's database a listing margin of 0.05 ns took in 228 pins, most of them
# at +0.049 ns fast from the flow's own hold margin; 28 were below 0.
export ECO_SHIFT_HOLD_MARGIN ?= 0.0
export ECO_SHIFT_HOLD_TARGET ?= 0.05
export ECO_SHIFT_HOLD_LIST ?= 5_eco_shift_hold.txt
export ECO_SHIFT_SDC = $(PROJECT_ROOT)/constraints/shift.sdc
# Leave each clock gate whole. Copies of the gates in the tap areas of their
# registers cut the clk_core skew only from 2.0 to 1.9 ns, while setup after
# the tree and repair read -2.11 ns with them and -1.07 ns without (runs
# full 6a and 6b), with 4,022 hold buffers against 3,762.
export CLOCK_GATE_COPIES ?= 0
export CTS_CLUSTER_SIZE = 8
# Buffers of the trees below the trunk's taps (flow/clock_trunk.tcl). Left
# to itself the tree tool took sg13g2_buf_16 for all of them: 6,300 of about
# 45 um2 in the west region alone, where the tree stage raised cell density
# from 53% to 67% (200 um tiles up to 96%). With sg13g2_buf_4 and
# sg13g2_buf_8 on run full 12's placement, the stage ends with 0.209 mm2
# less cell area (the west region at 62%, tiles up to 84%), the same clock
# insertion and skew within 0.1 ns on placement estimates, and setup TNS
# -14.8 against -26.3 ns after the tree (variant g2, runs/full-13.rst).
export CTS_TREE_BUFFERS ?= sg13g2_buf_4 sg13g2_buf_8
export CTS_BUF_DISTANCE = 100
# Distance between trunk buffers (flow/clock_trunk.tcl). At 500 um the
# trunk's buffers drive little wire, so each stage is mostly the buffer's own
# delay: 9 stages to the far taps of clk_core. At 1,000 um on the fitted wire
# values the last trunk input arrives at 1.85 against 2.03 ns, with a slew of
# 0.25 ns, and clk_core after the tree reads -0.459 against -1.051 ns
# (variants c1 and c3 of runs/closure.rst).
export CLOCK_TRUNK_STEP ?= 1000
# Useful skew on gated subtrees and leaf nets after the tree
export USEFUL_SKEW ?= 1
# Port registers moved to leaves near their group's median clock arrival
# (flow/port_leaves.tcl)
export PORT_LEAVES ?= 1
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/clock_trunk.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
# Delay chains before the early subtrees of clk_core, clk_half and clk_qtr
# (flow/balance_tree.tcl)
export BALANCE_TREE ?= 0
# Design repair to a 1 ns slew before the last setup repair (flow/post_cts.tcl)
export FINAL_SLEW_REPAIR ?= 1
export BALANCE_BUFFER = sg13g2_buf_2
export BALANCE_MIN_GAP = 0.1
export FLOW_SDC = $(PROJECT_ROOT)/constraints/func.sdc
export SHIFT_SDC = $(PROJECT_ROOT)/constraints/shift.sdc

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
# Repair on the global route repairs slew to 1 ns and bounds the timing
# repair's iterations (flow/grt_repair.tcl, which replaces the stage's
# repair procedures); the stock repair took 1 h 40 min in run full 8.
# SKIP_INCREMENTAL_REPAIR = 1 leaves the global route unrepaired, as in run
# full 10.
export SKIP_INCREMENTAL_REPAIR ?= 0
export GRT_REPAIR ?= 1
export GRT_REPAIR_ITERATIONS ?= 300
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/pre_grt.tcl
# Layer adjustments of the global route stage (flow/grt_layers.tcl), in place
# of the floorplan's 0.65, 0.5, 0.15 and 0.15 (flow/fastroute.tcl). With the
# floorplan's, the west region's gcells were 20 tracks a direction: run full
# 12's first global route needed 23 extra iterations, read setup at -4.438 ns
# before repair, and its incremental route after repair detoured 972 nets by
# over 500 um. On the same tree database these values routed with no
# overflow in 95 s, 94 nets detoured by over 500 um and one by over 1,000,
# and read -1.844 ns before repair (variant g1, runs/full-13.rst).
export GRT_LAYER_ADJUSTMENTS ?= Metal2 0.55 Metal3 0.35 Metal4 0.05 Metal5 0.05
# Leave a fifth of the slew and capacitance limits for the difference between
# global-route estimates and extracted wires
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
# Antennas are repaired after detailed routing alone. The global route
# stage's antenna repair inserted 446 diodes in the second release run, and
# its incremental route, which the stock stage runs without -allow_congestion,
# stopped the stage with GRT-0232 an hour later.
export MAX_REPAIR_ANTENNAS_ITER_GRT =
# Write the placement and global-route estimates as SPEF for the comparison
# with the extracted wires (scripts/compare_parasitics.py)
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_grt.tcl
# Each repair round after detailed routing reruns the router over the
# changed nets, and the rounds stop once the check finds no violation. Two
# rounds left one net of run full 13 (scan_enable_2_2_out, ratio 418.5
# against 200, after 616 and 14 diodes), so a third is allowed.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# Finishing
# Decap cells are left out of the fill, because placed after detailed routing
# they break the Metal1 spacing rules.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
