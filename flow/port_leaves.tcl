# Port register clock balance

# Move port registers to leaves near the median arrival of their group
# The registers on the map_* and spi_* port paths hang on whichever leaf of
# the tree is nearest, and their clock arrivals spread by up to 1.12 ns
# (clk_core) and 0.72 ns (clk_spi) from their mean in run full 10, where
# sign-off allows 0.5 ns. A register more than port_window from the median
# of its group moves to the nearby register leaf, behind the same clock gate
# or trunk, whose arrival brings it closest to the median. Leaves keep the
# fanout limit of 8.
set port_window 0.2
set port_radius 200.0
set port_stage 0.12
set port_buffer sg13g2_buf_8
set port_groups {clk_core {map_*} clk_spi {spi_*}}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::port_registers [dict create]

# Find the first driver above a clock net that is not a buffer
proc clock_source {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "port:[$net getName]"
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Walk the logic from a port net to the first registers
proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm D] ne "NULL"}]
}
proc port_registers_forward {net registers_name {depth 0}} {
  upvar 1 $registers_name registers
  if {$net eq "NULL" || $depth > 40 || [$net getSigType] ne "SIGNAL"
      || [dict exists $::port_visited [$net getName]]} {
    return
  }
  dict set ::port_visited [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      dict set registers [$inst getName] $inst
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        port_registers_forward [$output getNet] registers [expr {$depth + 1}]
      }
    }
  }
}
proc port_registers_backward {net registers_name {depth 0}} {
  upvar 1 $registers_name registers
  if {$net eq "NULL" || $depth > 40 || [$net getSigType] ne "SIGNAL"
      || [dict exists $::port_visited [$net getName]]} {
    return
  }
  dict set ::port_visited [$net getName] 1
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return
  }
  set inst [$driver getInst]
  if {[is_register $inst]} {
    dict set registers [$inst getName] $inst
    return
  }
  foreach input [$inst getITerms] {
    if {[$input isInputSignal]} {
      port_registers_backward [$input getNet] registers [expr {$depth + 1}]
    }
  }
}

# Collect register leaves: clock buffer nets that drive registers only
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set sinks 0
  set leaf 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getInst] findITerm D] eq "NULL" && ![string match clkload* [[$iterm getInst] getName]]} {
      set leaf 0
      break
    }
    incr sinks
  }
  if {!$leaf} {
    continue
  }
  set output [get_pins [$inst getName]/X]
  lassign [$inst getLocation] x y
  dict set leaves [$net getName] [dict create net $net source [clock_source $net] x $x y $y sinks $sinks \
    arrival [get_property $output arrival_max_rise]]
}

foreach {clock patterns} $port_groups {

  # Find the registers on the group's port paths
  set registers [dict create]
  set ::port_visited [dict create]
  foreach port [get_ports $patterns] {
    set bterm [$block findBTerm [get_name $port]]
    if {[get_property $port direction] eq "input"} {
      port_registers_forward [$bterm getNet] registers
    } else {
      port_registers_backward [$bterm getNet] registers
    }
  }
  if {[dict size $registers] == 0} {
    utl::warn FLW 80 "No port registers found for $clock"
    continue
  }
  dict set ::port_registers $clock [dict keys $registers]

  # Take the median clock arrival as the target
  set arrivals {}
  dict for {name inst} $registers {
    lappend arrivals [get_property [get_pins $name/CLK] arrival_max_rise]
  }
  set sorted [lsort -real $arrivals]
  set median [lindex $sorted [expr {[llength $sorted] / 2}]]
  utl::info FLW 81 [format "%s port registers: %d, arrivals %.3f to %.3f ns, median %.3f ns" \
    $clock [dict size $registers] [lindex $sorted 0] [lindex $sorted end] $median]

  # Move each outlying register to the best leaf within reach
  set moved 0
  dict for {name inst} $registers {
    set clock_iterm [$inst findITerm CLK]
    set current [$clock_iterm getNet]
    if {$current eq "NULL" || ![dict exists $leaves [$current getName]]} {
      continue
    }
    set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
    if {abs($arrival - $median) <= $port_window} {
      continue
    }
    set home [dict get $leaves [$current getName]]
    set wire_delay [expr {$arrival - [dict get $home arrival]}]
    lassign [$inst getLocation] x y
    set best ""
    set best_error [expr {abs($arrival - $median)}]
    dict for {leaf_name leaf} $leaves {
      if {[dict get $leaf source] ne [dict get $home source] || [dict get $leaf sinks] >= 8} {
        continue
      }
      set distance [expr {(abs([dict get $leaf x] - $x) + abs([dict get $leaf y] - $y)) / double($dbu)}]
      if {$distance > $port_radius} {
        continue
      }
      set error [expr {abs([dict get $leaf arrival] + $wire_delay - $median)}]
      if {$error < $best_error - 0.1} {
        set best $leaf_name
        set best_error $error
      }
    }
    if {$best eq ""} {
      continue
    }
    $clock_iterm disconnect
    $clock_iterm connect [dict get $leaves $best net]
    dict set leaves $best sinks [expr {[dict get $leaves $best sinks] + 1}]
    dict set leaves [$current getName] sinks [expr {[dict get $home sinks] - 1}]
    incr moved
  }
  utl::info FLW 82 "$clock: moved $moved port registers to leaves nearer the median arrival"

  # Delay the early registers that no leaf within reach can take
  # Each leaf's early port registers move behind a chain of buffers fed
  # from that leaf, one stage for every port_stage of shortfall.
  set early_by_leaf [dict create]
  dict for {name inst} $registers {
    set clock_iterm [$inst findITerm CLK]
    set net [$clock_iterm getNet]
    if {$net eq "NULL" || ![dict exists $leaves [$net getName]]} {
      continue
    }
    set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
    if {$median - $arrival > $port_window} {
      dict lappend early_by_leaf [$net getName] [list $clock_iterm $arrival]
    }
  }
  set chains 0
  dict for {leaf_name members} $early_by_leaf {
    set latest [tcl::mathfunc::max {*}[lmap member $members {lindex $member 1}]]
    set stages [expr {min(8, int(round(($median - $latest) / $port_stage)))}]
    if {$stages < 1} {
      continue
    }
    set feed [dict get $leaves $leaf_name net]
    set driver [[$feed getFirstOutput] getInst]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign [[[lindex $member 0] getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    for {set stage 0} {$stage < $stages} {incr stage} {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] \
        "[$driver getName]_port_$stage"]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $feed
      set feed [odb::dbNet_create $block "${leaf_name}_port_$stage"]
      $feed setSigType CLOCK
      [$buffer findITerm X] connect $feed
    }
    foreach member $members {
      set clock_iterm [lindex $member 0]
      $clock_iterm disconnect
      $clock_iterm connect $feed
    }
    incr chains
  }
  utl::info FLW 83 "$clock: delayed the early port registers of $chains leaves"
}
