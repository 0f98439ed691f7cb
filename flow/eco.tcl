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
remove_fillers
repair_design
repair_timing -setup -setup_margin 0 -repair_tns $::env(TNS_END_PERCENT) -skip_last_gasp -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose

# List every new, resized or moved cell for the routing step
set changed [open $::env(RESULTS_DIR)/5_eco_changed.txt w]
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  puts $changed $name
  incr changed_cells
}
close $changed
utl::info FLW 81 "ECO repair in the functional view changed $changed_cells cells"

orfs_write_db $::env(RESULTS_DIR)/5_eco_func.odb
