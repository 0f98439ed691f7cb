# Timing repair after the clock tree

# Split clock buffers that drive more than 8 sinks
# The tree tool leaves a few of its buffers with 16 sinks (run full 6b),
# against the fanout limit of 8 that sign-off applies to clocks too. Each
# such buffer gets a twin on the same input, placed among the half of the
# sinks that it takes over.
set block [ord::get_db_block]
set split_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver == "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] <= 8} {
    continue
  }

  # Give the twin the sinks east of the median
  set buffer [$driver getInst]
  set ordered [lsort -integer -index 1 [lmap iterm $sinks {list $iterm [lindex [[$iterm getInst] getLocation] 0]}]]
  set moved [lmap item [lrange $ordered [expr {[llength $ordered] / 2}] end] {lindex $item 0}]
  set twin [odb::dbInst_create $block [$buffer getMaster] "[$buffer getName]_twin"]
  set sum_x 0
  set sum_y 0
  foreach iterm $moved {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $twin setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
  $twin setPlacementStatus PLACED
  [$twin findITerm A] connect [[$buffer findITerm A] getNet]
  set twin_net [odb::dbNet_create $block "[$net getName]_twin"]
  $twin_net setSigType CLOCK
  [$twin findITerm X] connect $twin_net
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $twin_net
  }
  incr split_count
}
utl::info FLW 67 "Split $split_count clock buffers over a fanout of 8"

# Balance the subtrees of the synchronous clocks (flow/balance_tree.tcl)
if {$::env(BALANCE_TREE)} {
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  source [file join [file dirname [info script]] balance_tree.tcl]
}

# Read the constraints again with the tree built, so that the port budgets
# count from the mean clock arrival of the registers they reach.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance the clock arrivals of the port registers
if {$::env(PORT_LEAVES)} {
  source [file join [file dirname [info script]] port_leaves.tcl]
  estimate_parasitics -placement
}

# Delay gated subtrees that capture failing paths
if {$::env(USEFUL_SKEW)} {
  set ::skew_leaves 0
  source [file join [file dirname [info script]] useful_skew.tcl]
  estimate_parasitics -placement
}

# Repair setup in rounds, with the tool's stalls cleared between them
source [file join [file dirname [info script]] repair_paths.tcl]
upsize_failing_buffers 3
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations 500 -match_cell_footprint -verbose
remove_rebuffer_chains
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations 500 -match_cell_footprint -verbose

# Delay gated subtrees and leaf nets for what repair left
if {$::env(USEFUL_SKEW)} {
  set ::skew_leaves 1
  source [file join [file dirname [info script]] useful_skew.tcl]
  estimate_parasitics -placement
}
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations 300 -match_cell_footprint -verbose

# Repair hold, then legalize
source [file join [file dirname [info script]] divided_removal.tcl]
repair_timing_helper -hold
detailed_placement

# Repair setup again on the legal placement, then hold
estimate_parasitics -placement
upsize_failing_buffers 1
remove_rebuffer_chains

# Repair slew to 1 ns before the last setup repair
# Small cells on long nets stay within Liberty's slew limit at 1.3 ns and
# more, and cost up to 1 ns on the worst paths with their setup times,
# since setup repair does not buffer them (variant repair c, packer). The
# limit is the flow's own and is lifted again at once, so that hold repair
# can still use the delay cells.
if {[info exists ::env(FINAL_SLEW_REPAIR)] && $::env(FINAL_SLEW_REPAIR)} {
  set_max_transition 1.0 [current_design]
  repair_design -match_cell_footprint -verbose
  set_max_transition 10.0 [current_design]
  estimate_parasitics -placement
}
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations 300 -match_cell_footprint -verbose
repair_timing_helper -hold
detailed_placement
check_placement -verbose
