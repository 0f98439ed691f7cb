# Wire fit on the worst paths

proc say {text} {
  puts "fit-check: $text"
  flush stdout
}

# Check the inputs
foreach name {FIT_ODB FIT_ESTIMATE FIT_EXTRACTED FIT_SDC} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    say "FAIL: $name is not set or names no file"
    exit 1
  }
}
set paths 100
if {[info exists ::env(FIT_PATHS)]} {
  set paths $::env(FIT_PATHS)
}

# Load the slow corner alone, as sign-off times one corner at a time
set script_dir [file dirname [file normalize [info script]]]
source $script_dir/corner_liberty.tcl
read_corner_liberty slow
read_db $::env(FIT_ODB)
set ::env(SCAN_EN_HELD) 1
set ::clock_tree_built 1
read_sdc $::env(FIT_SDC)

# Take the worst endpoints on the estimates
say "estimates from $::env(FIT_ESTIMATE)"
read_spef $::env(FIT_ESTIMATE)
set estimated [dict create]
set endpoints [dict create]
foreach path [lrange [find_timing_paths -path_delay max -group_path_count $paths -endpoint_path_count 1 -sort_by_slack] 0 [expr {$paths - 1}]] {
  set endpoint [get_property $path endpoint]
  set pin [get_full_name $endpoint]
  if {![dict exists $estimated $pin]} {
    dict set estimated $pin [get_property $path slack]
    dict set endpoints $pin $endpoint
  }
}
if {[dict size $estimated] == 0} {
  say "FAIL: no setup path found on the estimates"
  exit 1
}
set worst_estimated [sta::worst_slack -max]

# Time the same endpoints on the extracted wires
say "extracted wires from $::env(FIT_EXTRACTED)"
read_spef $::env(FIT_EXTRACTED)
set worst_extracted [sta::worst_slack -max]
set differences {}
set lines {}
dict for {pin slack} $estimated {
  set vertex_slack [get_property [dict get $endpoints $pin] slack_max]
  if {$vertex_slack eq "" || $vertex_slack eq "INF"} {
    say "FAIL: no extracted slack at $pin"
    exit 1
  }
  set difference [expr {$vertex_slack - $slack}]
  lappend differences $difference
  lappend lines [format "  %-60s %8.3f %8.3f %8.3f" $pin $slack $vertex_slack $difference]
}

# Report the endpoints and the spread
say "slow corner, worst [dict size $estimated] endpoints on the estimates (ns)"
puts [format "  %-60s %8s %8s %8s" endpoint estimated extracted change]
foreach line [lrange $lines 0 19] {
  puts $line
}
if {[llength $lines] > 20} {
  puts "  ... [expr {[llength $lines] - 20}] more"
}
set sorted [lsort -real $differences]
set count [llength $sorted]
set mean [expr {[tcl::mathop::+ {*}$sorted] / $count}]
set median [lindex $sorted [expr {$count / 2}]]
set worse [llength [lsearch -all -exact -inline -not [lmap d $sorted {expr {$d < 0 ? 1 : 0}}] 0]]
say [format "worst slack %.3f ns estimated, %.3f ns extracted" $worst_estimated $worst_extracted]
say [format "change on the %d endpoints: mean %.3f, median %.3f, least %.3f, most %.3f ns; %d worse when extracted" \
  $count $mean $median [lindex $sorted 0] [lindex $sorted end] $worse]
say "done"
