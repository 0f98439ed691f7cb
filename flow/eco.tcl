# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

# Read the constraints as sign-off reads them after the tree
# The functional view holds scan_en at 0, and so times the chain ends from
# scan_in, which the flow's view leaves out with every scan data input.
set ::env(SCAN_EN_HELD) 1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Read the sign-off run's parasitics, or extract the routed wires
proc read_parasitics {} {
  if {[info exists ::env(ECO_SPEF_DIR)]} {
    read_spef -corner slow $::env(ECO_SPEF_DIR)/slow_1p08V_125C.spef
    read_spef -corner fast $::env(ECO_SPEF_DIR)/fast_1p32V_m40C.spef
  } else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/5_eco.spef
    read_spef $::env(RESULTS_DIR)/5_eco.spef
  }
}
read_parasitics
puts "eco: before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 1

# Note every cell's master and place
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair with the extracted wires, then legalize
source $::env(FASTROUTE_TCL)
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -repair_tns $::env(TNS_END_PERCENT) -skip_last_gasp -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose

# Unroute every net on a new, resized or moved cell
set changed_nets [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set changed_nets [$net getName] $net
    }
  }
}
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 80 "ECO changed $changed_cells cells and unrouted [dict size $changed_nets] nets"

# Route the changed nets and fill again
# The incremental route reports congestion that the full route did not
# have (GRT-0116 in run full 4), so the detailed router resolves it.
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Report the result with the new wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco.spef
read_spef $::env(RESULTS_DIR)/5_eco.spef
puts "eco: after repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 1

orfs_write_db $::env(RESULTS_DIR)/5_route_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route_eco.sdc
