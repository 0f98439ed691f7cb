# Clock tree report

set script_dir [file dirname [file normalize [info script]]]
set project [file dirname $script_dir]
set insertion_limit {clk_core 2.7 clk_half 3.2 clk_qtr 3.2}
set skew_limit 0.6
set crossing_limit 0.5
set tree_fanout_limit 32
set path_limit 100000

proc say {text} {
  puts "clock_report: $text"
  flush stdout
}

proc finish {passed text} {
  say $text
  if {$passed} {
    puts "PASS"
    exit 0
  }
  puts "FAIL"
  exit 1
}

# Register clock pins of one clock, macros included
# all_registers also returns registers that only the mux in test mode puts on
# the clock, so each pin is kept only if the clock reaches it.
proc clocked_by {pin clock} {
  foreach pin_clock [get_property $pin clocks] {
    if {[get_name $pin_clock] == $clock} {
      return 1
    }
  }
  return 0
}

proc clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[clocked_by $pin $clock]} {
      lappend sinks $pin
    }
  }
  foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*"] {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
      if {[get_property $pin is_register_clock] && [clocked_by $pin $clock]} {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

# Clock pin of the register or macro that owns a timing check pin
proc capture_clock_pin {end_pin clock} {
  set inst [get_cells -of_objects $end_pin]
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_register_clock] && [clocked_by $pin $clock]} {
      return $pin
    }
  }
  return ""
}

# Check the inputs
foreach name {CLOCK_ODB CLOCK_CORNER} {
  if {![info exists ::env($name)]} {
    finish 0 "$name is not set"
  }
}
set odb_file $::env(CLOCK_ODB)
set corner $::env(CLOCK_CORNER)
set sdc_file [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "$project/constraints/func.sdc"}]
set report_dir [expr {[info exists ::env(CLOCK_REPORT_DIR)] ? $::env(CLOCK_REPORT_DIR) : "$project/build/checks/clocks"}]
if {![file exists $odb_file]} {
  finish 0 "no database $odb_file"
}
if {![info exists ::env(PDK_ROOT)]} {
  finish 0 "PDK_ROOT is not set"
}

# Read the flow's Liberty for one corner
# Each corner needs a session of its own, because a generated clock's latency
# mixes corners when several are loaded.
set platform_lib [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram_names {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
if {$corner == "slow"} {
  set libs [list $platform_lib/sg13g2_stdcell_slow_1p08V_125C.lib]
  foreach name $sram_names {
    lappend libs $sram_lib/${name}_slow_1p08V_125C.lib
  }
} elseif {$corner == "fast"} {
  set libs [list $platform_lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
  foreach name $sram_names {
    lappend libs $sram_lib/${name}_fast_1p32V_m55C.lib
  }
} else {
  finish 0 "unknown corner $corner"
}
foreach lib $libs {
  if {![file exists $lib]} {
    finish 0 "missing Liberty $lib"
  }
  read_liberty $lib
}

# Read the database and constraints
read_db $odb_file
set ::clock_tree_built 1
read_sdc $sdc_file
# Take the fitted wire values for estimates, as the flow does
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $platform_lib/../setRC.tcl
}
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) != ""} {
  if {![file exists $::env(CLOCK_SPEF)]} {
    finish 0 "no parasitics file $::env(CLOCK_SPEF)"
  }
  say "reading $odb_file at the $corner corner, with parasitics from $::env(CLOCK_SPEF)"
  read_spef $::env(CLOCK_SPEF)
} else {
  say "reading $odb_file at the $corner corner, with parasitics estimated from placement"
  estimate_parasitics -placement
}

# Check that a tree is built
# Before clock tree synthesis the register clock pins hang on a few nets of
# thousands of pins. A built tree leaves a few tens at most on each.
set domains {clk_core clk_half clk_qtr clk_spi}
set sinks {}
foreach clock $domains {
  dict set sinks $clock [clock_sinks $clock]
  if {[llength [dict get $sinks $clock]] == 0} {
    finish 0 "no register is clocked by $clock"
  }
}
set net_pins {}
foreach clock $domains {
  foreach pin [dict get $sinks $clock] {
    dict incr net_pins [get_full_name [get_nets -of_objects $pin]]
  }
}
set widest_net ""
set widest_count 0
dict for {net count} $net_pins {
  if {$count > $widest_count} {
    set widest_net $net
    set widest_count $count
  }
}
say "widest clock net $widest_net with $widest_count register clock pins"
if {$widest_count > $tree_fanout_limit} {
  finish 0 "no clock tree is built in $odb_file: net $widest_net drives $widest_count register clock pins"
}

# Measure insertion delay and skew by domain
# Arrivals are the late rising ones at this corner, from the clk_core port,
# and for clk_spi from its own port. clk_spi has no insertion target.
# The divider flip-flops are clocked at the root, outside the clk_core group.
set misses {}
foreach clock $domains {
  set latest -1e9
  set earliest 1e9
  set latest_pin ""
  set earliest_pin ""
  set count 0
  foreach pin [dict get $sinks $clock] {
    set name [get_full_name $pin]
    if {[string match u_clk_rst/divider* $name]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    incr count
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin $name
    }
    if {$arrival < $earliest} {
      set earliest $arrival
      set earliest_pin $name
    }
  }
  set skew [expr {$latest - $earliest}]
  if {[dict exists $insertion_limit $clock]} {
    set limit [dict get $insertion_limit $clock]
    set limit_text [format "limit %.1f" $limit]
  } else {
    set limit ""
    set limit_text "no limit"
  }
  say [format "%-8s %6d sinks, insertion %.3f ns (%s) at %s, skew %.3f ns (limit %.1f), earliest %s" \
    $clock $count $latest $limit_text $latest_pin $skew $skew_limit $earliest_pin]
  puts "FIGURE insertion_${clock}_${corner}_ns [format %.3f $latest]"
  puts "FIGURE skew_${clock}_${corner}_ns [format %.3f $skew]"
  if {$limit ne "" && $latest > $limit} {
    lappend misses "$clock insertion delay [format %.3f $latest] ns"
  }
  if {$skew > $skew_limit} {
    lappend misses "$clock skew [format %.3f $skew] ns"
  }
}

# Report both ends of every crossing
# Each crossing endpoint is listed with every register of the launching
# clock in its timed fan-in, so a pair is listed once whatever the number of
# paths between them. Paths from ports and clock gates' test enables are left
# out, and so are scan chain links into scan data inputs, which scan_en holds
# off in operation and the shift mode times on one test clock. The endpoint
# and slack of every path are copied out before any property is read,
# because reading one can free the paths that find_timing_paths returned.
set crossings {}
set pairs {}
foreach {from to} {clk_core clk_half clk_half clk_core clk_core clk_qtr clk_qtr clk_core clk_half clk_qtr clk_qtr clk_half} {
  set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -group_path_count $path_limit \
    -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] >= $path_limit} {
    finish 0 "$from to $to: more than $path_limit endpoints"
  }
  set found {}
  foreach end $ends {
    lappend found [list [$end pin] [expr {[$end slack] * 1e9}]]
  }
  set counted 0
  set endpoints 0
  foreach item $found {
    lassign $item end_pin slack
    if {[get_property $end_pin lib_pin_name] eq "SCD"} {
      continue
    }
    set capture_pin [capture_clock_pin $end_pin $to]
    if {$capture_pin == ""} {
      continue
    }
    incr endpoints
    foreach start [get_fanin -to $end_pin -startpoints_only -flat -trace_arcs enabled] {
      if {[get_property $start is_register_clock]} {
        set launch_pin $start
      } else {
        set launch_pin [capture_clock_pin $start $from]
      }
      if {$launch_pin == "" || ![clocked_by $launch_pin $from]} {
        continue
      }
      set key "[get_full_name $launch_pin] [get_full_name $capture_pin]"
      if {[dict exists $pairs $key]} {
        continue
      }
      dict set pairs $key 1
      lappend crossings [list $from $to $launch_pin $capture_pin $slack]
      incr counted
    }
  }
  say "$from to $to: $endpoints endpoints, $counted register pairs"
}
if {[llength $crossings] == 0} {
  finish 0 "no crossing register pair was found"
}

# Compare the arrivals at both ends
# The slack is that of the worst path into the first endpoint of the pair.
file mkdir $report_dir
set report_file $report_dir/crossings_$corner.txt
set report [open $report_file w]
puts $report "# Crossing clock arrivals, written by scripts/clock_report.tcl"
puts $report "# database $odb_file"
puts $report "# corner $corner, constraints $sdc_file, parasitics [expr {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) != "" ? $::env(CLOCK_SPEF) : "estimated from placement"}]"
puts $report "# arrivals are late rising clock arrivals from the clk_core port, in ns"
puts $report [format "%-8s %-8s %9s %9s %9s %9s  %s -> %s" from to launch_ns capture_ns diff_ns slack_ns launch_pin capture_pin]
set worst_difference 0.0
foreach crossing $crossings {
  lassign $crossing from to launch_pin capture_pin slack
  set launch [get_property $launch_pin arrival_max_rise]
  set capture [get_property $capture_pin arrival_max_rise]
  set difference [expr {$launch - $capture}]
  puts $report [format "%-8s %-8s %9.3f %9.3f %9.3f %9.3f  %s -> %s" $from $to $launch $capture $difference \
    $slack [get_full_name $launch_pin] [get_full_name $capture_pin]]
  if {abs($difference) > abs($worst_difference)} {
    set worst_difference $difference
  }
  if {abs($difference) > $crossing_limit} {
    lappend misses "$from to $to: [get_full_name $launch_pin] -> [get_full_name $capture_pin] [format %.3f $difference] ns"
  }
}
close $report
say "crossing arrivals in $report_file"
puts "FIGURE crossing_skew_${corner}_ns [format %.3f [expr {abs($worst_difference)}]]"

# Give the verdict
foreach miss [lrange $misses 0 19] {
  say "MISS $miss"
}
finish [expr {[llength $misses] == 0}] \
  "$corner corner: [llength $misses] misses, worst crossing difference [format %.3f $worst_difference] ns over [llength $crossings] pairs"
