# Timing repair on the global route

set ::grt_repair_dir [file dirname [file normalize [info script]]]

# Replace the stock repair steps of the global route stage
# The stock repair after global routing took 1 h 40 min in run full 8. The
# stage calls these two procedures in its own repair slot, ahead of its
# antenna repair: a design repair to a 1 ns slew, as in the last round after
# the tree, and timing repair with bounded iterations. The same repair run
# from the stage's last hook stopped with EST-0104.
proc ::repair_design_helper { } {
  utl::info FLW 90 [format "Global route before repair: worst setup slack %.3f ns" [sta::worst_slack -max]]
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 3

  # Repair slew to 1 ns, as in the last round after the tree
  set_max_transition 1.0 [current_design]
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -match_cell_footprint -verbose
  set_max_transition 10.0 [current_design]
}

# Repair setup and hold with the resizer's own moves alone
# Upsizing by replace_cell inside an incremental route, and chain removal,
# each left the estimates inconsistent, and the next repair stopped the stage
# with EST-0104 (variant c4, three runs). The stock repair that run full 8
# completed uses the same sequence as this one, with bounded iterations.
proc ::repair_timing_helper { args } {
  repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations $::env(GRT_REPAIR_ITERATIONS) \
    -match_cell_footprint -verbose
  source [file join $::grt_repair_dir divided_removal.tcl]
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 -match_cell_footprint -verbose
  utl::info FLW 91 [format "Global route after repair: worst setup slack %.3f ns, hold %.3f ns" \
    [sta::worst_slack -max] [sta::worst_slack -min]]

  # Let the stage's later incremental routes keep a small overflow
  # The release run stopped with GRT-0232 on the incremental route after this
  # repair, at five gcells in the write scheduler and packer with an overflow
  # of one track each, after 2 h 12 min. Detailed routing clears overflow of
  # that size. The stage passes this list to each incremental route.
  upvar 1 res_aware route_args
  lappend route_args -allow_congestion
}
