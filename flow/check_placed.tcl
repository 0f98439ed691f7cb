# Placed database checks

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set database $::env(CHECK_ODB)
set sdc_file $::env(CHECK_SDC)
set failures 0
puts "check_placed: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count object queries in the SDC that match nothing
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::${command}_unchecked
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::COMMAND_unchecked {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
puts "check_placed: reading $sdc_file"
if {[catch {read_sdc $sdc_file} message]} {
  puts "check_placed: FAIL, $sdc_file does not read: $message"
  exit 1
}
foreach query $::unmatched {
  puts "  MISS constraint matches nothing: $query"
}
if {[llength $::unmatched] > 0} {
  incr failures
} else {
  puts "  ok   every object query in the SDC matches"
}

# Find unconstrained endpoints
# check_setup also lists endpoints that only a set_max_delay from an
# unclocked port bounds (the reset requests), so an endpoint counts as
# unconstrained only when no constrained path reaches it. A forwarded clock's
# output port carries a clock, not data, and is left out.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set report [file join $::env(REPORTS_DIR) check_placed_[file rootname [file tail $sdc_file]].txt]
check_setup -verbose -unconstrained_endpoints > $report
set report_channel [open $report]
set listed {}
foreach line [split [read $report_channel] "\n"] {
  if {[regexp {^\s+(\S+)} $line -> name] && $name ni $clock_ports} {
    lappend listed $name
  }
}
close $report_channel
set endpoints {}
set bounded 0
foreach name $listed {
  set pin [get_pins_unchecked -quiet $name]
  if {[llength $endpoints] < 100 && $pin ne "" && [llength [find_timing_paths -to $pin -path_delay max]] > 0} {
    incr bounded
    continue
  }
  lappend endpoints $name
}
if {$bounded > 0} {
  puts "  note $bounded endpoints are bounded only by a set_max_delay from an unclocked port"
}
foreach name [lrange $endpoints 0 19] {
  puts "  MISS unconstrained endpoint $name"
}
if {[llength $endpoints] > 0} {
  puts "  [llength $endpoints] unconstrained endpoints, listed in $report"
  incr failures
} else {
  puts "  ok   no unconstrained endpoint"
}

# Check the macros
puts "check_placed: macros"
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set hard_blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend hard_blockages [$blockage getBBox]
  }
}
proc boxes_overlap {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}
set illegal 0
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getOrigin] x y
  set problems {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "not fixed ([$inst getPlacementStatus])"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend problems "orientation [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "outside the core"
  }
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend problems "off the manufacturing grid"
  }
  foreach other $macros {
    if {$other != $inst && [boxes_overlap $box [$other getBBox]]} {
      lappend problems "overlaps [$other getName]"
    }
  }
  foreach blockage $hard_blockages {
    if {[boxes_overlap $box $blockage]} {
      lappend problems "overlaps a placement blockage"
    }
  }
  if {[llength $problems] > 0} {
    puts "  MISS $name at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]): [join $problems {, }]"
    incr illegal
  }
}
if {$illegal > 0} {
  incr failures
} else {
  puts "  ok   [llength $macros] macros fixed, inside the core, on the grid and clear of each other"
}

# Check that every supply pin is on a supply net of its kind
puts "check_placed: supply pins"
set open_pins 0
set checked_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ne "POWER" && $kind ne "GROUND"} {
      continue
    }
    incr checked_pins
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] ne $kind} {
      if {$open_pins < 20} {
        puts "  MISS [$inst getName]/[[$iterm getMTerm] getName] ([[$inst getMaster] getName]) is not on a $kind net"
      }
      incr open_pins
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && [llength [$net getSWires]] == 0} {
    puts "  MISS supply net [$net getName] has no grid"
    incr open_pins
  }
}
if {$open_pins > 0} {
  puts "  $open_pins supply pins or nets open"
  incr failures
} else {
  puts "  ok   all $checked_pins supply pins on their nets"
}

if {$failures > 0} {
  puts "check_placed: FAIL, $failures checks"
  exit 1
}
puts "check_placed: PASS"
