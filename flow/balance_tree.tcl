# Balance the subtrees of clk_core and its divided clocks after the tree is built
#
# flow/clock_trunk.tcl hands the tree tool one net for each tap and one for
# each clock gate. The tool balances sinks within each net's tree, but its
# latency balancing across clock gates finds no clock on such nets and adds
# no delay buffer: every CTS-0033 line of run full 10 names no clock and
# ends with "inserted 0 delay buffers". So the gated trees arrive late and
# the ungated ones early: in run full 10, with placement parasitics, the
# ungated tap subtrees reach their registers at 1.90 to 2.83 ns and the
# write scheduler's gated queue registers at up to 3.78 ns.
#
# This step does what that balancing would do. A balancing point is the
# root buffer of a tap's ungated subtree (driven from the tap net) or a
# clock gate. For each point it takes the latest arrival of the registers of
# its clock below it; the target is the latest such arrival of any clk_core
# point.
# Each point that arrives more than BALANCE_MIN_GAP early gets a chain of
# BALANCE_BUFFER cells before its clock input, sized from the measured delay
# of one cell and corrected over up to three passes. Points that drive
# registers of the divided clocks are left alone.

proc balance_say {text} {
  utl::info FLW 90 $text
}

proc balance_clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match *lgcp* $master]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

# Walk from a register's clock pin up to its balancing point
proc balance_point_of {inst tap_pattern} {
  set clock_iterm ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net != "NULL" && [$net getSigType] eq "CLOCK"} {
      set clock_iterm $iterm
      break
    }
  }
  if {$clock_iterm eq ""} {
    return ""
  }
  set net [$clock_iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match *lgcp* $master]} {
      return $cell
    }
    if {![string match sg13g2_buf* $master]} {
      return ""
    }
    set input_net [[$cell findITerm A] getNet]
    if {[string match $tap_pattern [$input_net getName]]} {
      return $cell
    }
    set net $input_net
  }
  return ""
}

proc balance_registered_clock {pin clock_name} {
  set names [lmap clock [get_property $pin clocks] {get_name $clock}]
  return [expr {[llength $names] == 1 && [lindex $names 0] eq $clock_name}]
}

# Latest arrival of the registers below each point: dict point -> arrival
proc balance_measure {block clock_name tap_pattern} {
  set latest [dict create]
  set foreign [dict create]
  set cache [dict create]
  foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set point [balance_point_of $inst $tap_pattern]
    if {$point eq ""} {
      continue
    }
    set name [$point getName]
    if {![balance_registered_clock $pin $clock_name]} {
      dict set foreign $name 1
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      continue
    }
    if {![dict exists $latest $name] || $arrival > [dict get $latest $name]} {
      dict set latest $name $arrival
    }
  }
  dict for {name dummy} $foreign {
    dict unset latest $name
  }
  return $latest
}

proc balance_insert {block point_name count master serial} {
  set point [$block findInst $point_name]
  set input [balance_clock_input $point]
  set net [$input getNet]
  lassign [$point getLocation] x y
  set chain_net $net
  for {set i 0} {$i < $count} {incr i} {
    set name "clock_balance_${serial}_$i"
    set cell [odb::dbInst_create $block $master $name]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $chain_net
    set chain_net [odb::dbNet_create $block "${name}_net"]
    $chain_net setSigType CLOCK
    [$cell findITerm X] connect $chain_net
  }
  $input disconnect
  $input connect $chain_net
}

set balance_block [ord::get_db_block]
set balance_master [[ord::get_db] findMaster $::env(BALANCE_BUFFER)]
if {$balance_master == "NULL"} {
  utl::error FLW 91 "No cell $::env(BALANCE_BUFFER) for the clock balancing chains"
}
set balance_gap $::env(BALANCE_MIN_GAP)
# clk_half and clk_qtr are divided from clk_core and meet it at the crossing
# flip-flops, so all three are balanced to one target: the latest clk_core
# point. Later points of the divided clocks are left as they are.
set balance_clocks {clk_core clk_half clk_qtr}
set balance_step 0.15
set balance_serial 0
set balance_added 0
proc balance_measure_all {block clocks} {
  set all [dict create]
  foreach clock $clocks {
    dict set all $clock [balance_measure $block $clock "clock_trunk_${clock}_*_net"]
  }
  return $all
}
proc balance_report {label all} {
  dict for {clock latest} $all {
    if {[dict size $latest] == 0} {
      continue
    }
    balance_say [format "%s: %s, %d points, latest register arrival %.3f to %.3f ns" $label $clock \
      [dict size $latest] [tcl::mathfunc::min {*}[dict values $latest]] [tcl::mathfunc::max {*}[dict values $latest]]]
  }
}
for {set pass 1} {$pass <= 3} {incr pass} {
  estimate_parasitics -placement
  # From the second pass on, size the chains from the measured delay of one
  # cell: the first cell of each chain, on its own placement parasitics
  if {$pass == 2} {
    set step_sum 0.0
    set step_count 0
    for {set serial 0} {$serial < $balance_serial} {incr serial} {
      set a [get_property [get_pins clock_balance_${serial}_0/A] arrival_max_rise]
      set z [get_property [get_pins clock_balance_${serial}_0/X] arrival_max_rise]
      if {[string is double -strict $a] && [string is double -strict $z]} {
        set step_sum [expr {$step_sum + $z - $a}]
        incr step_count
      }
    }
    if {$step_count > 0} {
      set balance_step [expr {max(0.05, $step_sum / $step_count)}]
    }
    balance_say [format "One %s adds %.3f ns" $::env(BALANCE_BUFFER) $balance_step]
  }
  set all [balance_measure_all $balance_block $balance_clocks]
  set core [dict get $all clk_core]
  if {[dict size $core] == 0} {
    utl::error FLW 92 "No clk_core balancing point found"
  }
  set target [tcl::mathfunc::max {*}[dict values $core]]
  balance_report "Pass $pass" $all
  set inserted 0
  dict for {clock latest} $all {
    dict for {name arrival} $latest {
      set gap [expr {$target - $arrival}]
      if {$gap <= $balance_gap} {
        continue
      }
      set count [expr {int(floor($gap / $balance_step))}]
      if {$count < 1} {
        continue
      }
      balance_insert $balance_block $name $count $balance_master $balance_serial
      incr balance_serial
      incr inserted $count
    }
  }
  incr balance_added $inserted
  balance_say [format "Pass %d: target %.3f ns, %d balancing cells" $pass $target $inserted]
  if {$inserted == 0} {
    break
  }
}
estimate_parasitics -placement
balance_report "After $balance_added balancing cells" [balance_measure_all $balance_block $balance_clocks]
