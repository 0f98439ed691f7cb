# Setup slack at the slow corner

source $::env(SCRIPTS_DIR)/load.tcl

# Load the slow corner alone, as sign-off times one corner at a time
set ::env(CORNERS) slow
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SLACK_ODB)
set ::env(SCAN_EN_HELD) 1
if {[info exists ::env(SLACK_PROPAGATED)] && $::env(SLACK_PROPAGATED)} {
  set ::clock_tree_built 1
}
read_sdc $::env(SLACK_SDC)
# Extracted wires when SLACK_SPEF names them (flow/eco_rcx.tcl writes them
# for a routed database), placement estimates otherwise
if {[info exists ::env(SLACK_SPEF)] && $::env(SLACK_SPEF) ne ""} {
  read_spef $::env(SLACK_SPEF)
} else {
  if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
    source $::env(LAYER_PARASITICS_FILE)
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
  }
  estimate_parasitics -placement
}

# Report the worst path of each capturing clock
puts "slack: worst setup slack by clock"
set worst [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1] {
  set clock [get_name [get_property $path endpoint_clock]]
  set slack [get_property $path slack]
  if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
    dict set worst $clock $slack
  }
}
dict for {clock slack} $worst {
  puts [format "  %-10s %8.3f ns" $clock $slack]
}
report_tns
report_wns

# Report the worst recovery check, which the asynchronous group holds
set recovery [find_timing_paths -path_delay max -path_group asynchronous -group_path_count 1]
if {[llength $recovery] == 0} {
  puts "slack: no recovery path"
} else {
  set path [lindex $recovery 0]
  puts [format "slack: worst recovery %.3f ns at %s" [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}

# List the ten worst clk_core paths
puts "slack: ten worst clk_core paths"
foreach path [find_timing_paths -path_delay max -path_group clk_core -group_path_count 10 -endpoint_path_count 1] {
  puts [format "  %8.3f  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
