# Timing repair on the global route

# Replace the stock repair steps of the global route stage
# The stock repair after global routing took 1 h 40 min in run full 8 and
# stalled on the same small buffers and rebuffer chains as the stock repair
# after the tree. The stage calls these two procedures in its own repair
# slot, ahead of its antenna repair; the same rounds run from the stage's
# last hook stopped with EST-0104, so they take the slot instead.
source [file join [file dirname [info script]] repair_paths.tcl]

proc ::repair_design_helper { } {
  utl::info FLW 90 [format "Global route before repair: worst setup slack %.3f ns" [sta::worst_slack -max]]
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 3

  # Repair slew to 1 ns, as in the last round after the tree
  set_max_transition 1.0 [current_design]
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -match_cell_footprint -verbose
  set_max_transition 10.0 [current_design]
}

# Rebuffer chains stay: remove_buffers inside an incremental route stopped
# the stage with EST-0104, as the resizer's own moves do not.
proc ::repair_timing_helper { args } {
  upsize_failing_buffers 2 -global_routing
  repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations $::env(GRT_REPAIR_ITERATIONS) \
    -match_cell_footprint -verbose
  upsize_failing_buffers 1 -global_routing
  repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations $::env(GRT_REPAIR_ITERATIONS) \
    -match_cell_footprint -verbose
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 -match_cell_footprint -verbose
  utl::info FLW 91 [format "Global route after repair: worst setup slack %.3f ns, hold %.3f ns" \
    [sta::worst_slack -max] [sta::worst_slack -min]]
}
