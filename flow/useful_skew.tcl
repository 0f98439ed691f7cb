# Useful skew on gated subtrees

# Delay a gated subtree whose registers capture failing paths
# Gated registers that capture from a deeper gated tree see up to 0.8 ns of
# skew against them (run full 10: even_select to even_next in the write
# scheduler), while the paths they launch keep over 2 ns of slack. For each
# clock gate whose subtree holds registers only, the subtree is delayed by a
# chain of clock buffers between the gate and the tree's root buffer, by the
# capture shortfall at most and never into the launch slack less a margin.
# Hold repair runs afterwards.
set skew_margin 0.2
set skew_stage 0.12
set skew_buffer sg13g2_buf_8
set skew_max_stages 8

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
      lappend sinks $inst
    } elseif {[string match clkload* [$inst getName]]} {
      continue
    } else {
      set ::skew_other_sink 1
    }
  }
  return $sinks
}

set block [ord::get_db_block]
set delayed 0
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} {
    continue
  }
  set ::skew_other_sink 0
  set sinks [subtree_sinks $gated_net]
  if {$::skew_other_sink || [llength $sinks] == 0} {
    continue
  }

  # Worst slack captured and launched by the subtree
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
  set delay [expr {min(-$capture_slack, $launch_slack - $skew_margin)}]
  set stages [expr {min($skew_max_stages, int(round($delay / $skew_stage)))}]
  if {$stages < 1} {
    continue
  }

  # Chain the buffers at the gate, ahead of the tree's loads
  set loads {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  lassign [$gate getLocation] x y
  set feed $gated_net
  for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $skew_buffer] "[$gate getName]_skew_$stage"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    set feed [odb::dbNet_create $block "[$gated_net getName]_skew_$stage"]
    $feed setSigType CLOCK
    [$buffer findITerm X] connect $feed
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $feed
  }
  utl::info FLW 70 [format "Delayed %s by %d buffers: capture slack %.3f ns, launch slack %.3f ns, %d registers" \
    [$gated_net getName] $stages $capture_slack $launch_slack [llength $sinks]]
  incr delayed
}
utl::info FLW 71 "Delayed $delayed gated subtrees"
