# Useful skew on gated subtrees and leaf nets

# Delay clock branches whose registers capture failing paths
# Gated registers that capture from a deeper gated tree see up to 0.8 ns of
# skew against them (run full 10: even_select to even_next in the write
# scheduler), while the paths they launch keep slack. Each clock gate's
# subtree, and then each leaf net, that holds registers only is delayed by a
# chain of clock buffers at its driver: by the capture shortfall at most,
# and never into the launch slack less a margin. The tree tool ignores
# clock latency set on pins, so the delay is built here. Hold repair runs
# afterwards. A branch is never delayed past the latest register arrival of
# its clock, so that the intended skew stays inside the spread the tree
# already has (run repair g widened clk_core from 1.98 to 2.16 ns without
# this bound).
set skew_margin 0.2
set skew_stage 0.12
set skew_buffer sg13g2_buf_8
set skew_max_stages 8
set skew_pass [incr ::skew_passes]

# Collect the register clock pins below a net, through clock buffers
proc subtree_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend sinks {*}[subtree_sinks $output]
      }
    } elseif {[$inst findITerm Q] ne "NULL" && [$inst findITerm D] ne "NULL"} {
      set output [[$inst findITerm Q] getNet]
      if {$output ne "NULL" && [$output getSigType] eq "CLOCK"} {
        set ::skew_other_sink 1
      }
      lappend sinks $inst
    } elseif {[string match clkload* [$inst getName]]} {
      continue
    } else {
      set ::skew_other_sink 1
    }
  }
  return $sinks
}

# Gate outputs first, then, when ::skew_leaves is set, the nets of clock
# buffers that drive registers
set block [ord::get_db_block]
set branches {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend branches [list $inst [[$inst findITerm GCLK] getNet]]
  }
}
foreach inst [$block getInsts] {
  if {!$::skew_leaves || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] findITerm D] eq "NULL"
        && ![string match clkload* [[$iterm getInst] getName]]} {
      set leaf 0
    }
  }
  if {$leaf} {
    lappend branches [list $inst $net]
  }
}

# Find the latest register clock arrival of each clock
set latest_arrival [dict create]
foreach clock [all_clocks] {
  set latest 0.0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival > $latest} {
      set latest $arrival
    }
  }
  dict set latest_arrival [get_name $clock] $latest
}

# Leave the port registers where flow/port_leaves.tcl balanced them
set held_registers [dict create]
if {[info exists ::port_registers]} {
  dict for {clock names} $::port_registers {
    foreach name $names {
      dict set held_registers $name 1
    }
  }
}

set delayed 0
foreach branch $branches {
  lassign $branch driver net
  if {$net eq "NULL"} {
    continue
  }
  set ::skew_other_sink 0
  set sinks [subtree_sinks $net]
  if {$::skew_other_sink || [llength $sinks] == 0} {
    continue
  }
  set holds_port 0
  foreach inst $sinks {
    if {[dict exists $held_registers [$inst getName]]} {
      set holds_port 1
      break
    }
  }
  if {$holds_port} {
    continue
  }

  # Worst slack captured and launched by the branch
  set capture_slack 1e9
  set launch_slack 1e9
  foreach inst $sinks {
    set name [$inst getName]
    set capture [get_property [get_pins $name/D] slack_max]
    set launch [get_property [get_pins $name/Q] slack_max]
    if {$capture ne "" && $capture < $capture_slack} {
      set capture_slack $capture
    }
    if {$launch ne "" && $launch < $launch_slack} {
      set launch_slack $launch
    }
  }
  if {$capture_slack >= 0 || $launch_slack - $skew_margin <= 0} {
    continue
  }

  # Room below the latest arrival of the branch's clock
  set room 1e9
  foreach inst $sinks {
    set clock_pin [get_pins -quiet [$inst getName]/CLK]
    if {$clock_pin eq ""} {
      set room 0.0
      break
    }
    set arrival [get_property $clock_pin arrival_max_rise]
    foreach clock [get_property $clock_pin clocks] {
      set latest [dict get $latest_arrival [get_name $clock]]
      if {$arrival ne "" && $latest - $arrival < $room} {
        set room [expr {$latest - $arrival}]
      }
    }
  }
  set delay [expr {min(-$capture_slack, $launch_slack - $skew_margin, $room)}]
  set stages [expr {min($skew_max_stages, int(round($delay / $skew_stage)))}]
  if {$stages < 1} {
    continue
  }

  # Chain the buffers at the driver, ahead of the branch's loads
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  lassign [$driver getLocation] x y
  set feed $net
  for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $skew_buffer] \
      "[$driver getName]_skew_${skew_pass}_$stage"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    set feed [odb::dbNet_create $block "[$net getName]_skew_${skew_pass}_$stage"]
    $feed setSigType CLOCK
    [$buffer findITerm X] connect $feed
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $feed
  }
  utl::info FLW 70 [format "Delayed %s by %d buffers: capture slack %.3f ns, launch slack %.3f ns, %d registers" \
    [$net getName] $stages $capture_slack $launch_slack [llength $sinks]]
  incr delayed
}
utl::info FLW 71 "Useful skew, pass $skew_pass: delayed $delayed of [llength $branches] clock branches"
