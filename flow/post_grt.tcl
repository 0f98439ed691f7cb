# After global routing: write the parasitics that the flow estimates, from
# placement and from the global route, as SPEF. scripts/compare_parasitics.py
# sets them against the wires extracted after detailed routing, net by net.
set est_dir $::env(RESULTS_DIR)
foreach kind {placement global_routing} {
  set spef [file join $est_dir "5_1_grt_estimate_${kind}.spef"]
  estimate_parasitics -$kind -spef_file $spef
  puts "post_grt: wrote the $kind estimates to $spef"
}
# Leave the global-route estimates loaded, as the stage left them
estimate_parasitics -global_routing
