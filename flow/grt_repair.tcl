# Timing repair on the global route

# Repair in the rounds of the tree stage, on the global-route estimates
# The stock repair after global routing took 1 h 40 min in run full 8 and
# stalled on the same small buffers and rebuffer chains as the stock repair
# after the tree. These rounds replace it (SKIP_INCREMENTAL_REPAIR = 1), each
# with a bounded number of iterations, and the changed nets are routed again
# incrementally.
source [file join [file dirname [info script]] repair_paths.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
utl::info FLW 90 [format "Global route before repair: worst setup slack %.3f ns" [sta::worst_slack -max]]

global_route -start_incremental

# Repair slew and capacitance, then setup
set_max_transition 1.0 [current_design]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -match_cell_footprint -verbose
set_max_transition 10.0 [current_design]
estimate_parasitics -global_routing
upsize_failing_buffers 2 -global_routing
remove_rebuffer_chains -global_routing
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations $::env(GRT_REPAIR_ITERATIONS) \
  -match_cell_footprint -verbose
remove_rebuffer_chains -global_routing
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations $::env(GRT_REPAIR_ITERATIONS) \
  -match_cell_footprint -verbose

# Repair hold, then legalize and route the changes
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 -match_cell_footprint -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
estimate_parasitics -global_routing
utl::info FLW 91 [format "Global route after repair: worst setup slack %.3f ns, hold %.3f ns" \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# Repair the antennas of the new nets
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_post_repair.log
