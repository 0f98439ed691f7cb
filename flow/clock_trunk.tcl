# Clock trunk

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ::trunk_master [$db findMaster sg13g2_buf_16]
set ::trunk_step $::env(CLOCK_TRUNK_STEP)
set min_tap_sinks 4

# Outline of the buffer block and its two pin channels
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_2P_1024x32* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $macro_boxes] != 8} {
  utl::error FLW 60 "Found [llength $macro_boxes] buffer macros, expected 8"
}
set block_x0 [tcl::mathfunc::min {*}[lmap box $macro_boxes {lindex $box 0}]]
set block_x1 [tcl::mathfunc::max {*}[lmap box $macro_boxes {lindex $box 2}]]
set row_bottoms [lsort -integer -unique [lmap box $macro_boxes {lindex $box 1}]]
set row_tops [lsort -integer -unique [lmap box $macro_boxes {lindex $box 3}]]
if {[llength $row_bottoms] != 4} {
  utl::error FLW 61 "Buffer macros stand in [llength $row_bottoms] rows, expected 4"
}

# Name the tap areas: rows run from the south, so channel 1 lies between rows 1 and 2
set channel1 [list $block_x0 [lindex $row_tops 0] $block_x1 [lindex $row_bottoms 1]]
set channel0 [list $block_x0 [lindex $row_tops 2] $block_x1 [lindex $row_bottoms 3]]
set areas [dict create channel0 $channel0 channel1 $channel1]
foreach name {west east south_strip} {
  set property [odb::dbStringProperty_find $block "region:$name"]
  if {$property == "NULL"} {
    utl::error FLW 62 "No region $name for a clock tap"
  }
  dict set areas $name [$property getValue]
}

# Split each region into tiles of at most 600 um a side
# One tap in the middle of a region of 1.2 x 2.3 mm left the tree tool 16
# levels below it and 4.4 ns of insertion delay. A tap for each tile keeps
# every tree within about 300 um of its tap.
set tile_size [expr {round(600.0 * $dbu)}]
foreach name {west east south_strip} {
  lassign [dict get $areas $name] x0 y0 x1 y1
  dict unset areas $name
  set columns [expr {max(1, int(ceil(double($x1 - $x0) / $tile_size)))}]
  set rows [expr {max(1, int(ceil(double($y1 - $y0) / $tile_size)))}]
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      dict set areas ${name}_${column}_${row} [list \
        [expr {$x0 + ($x1 - $x0) * $column / $columns}] [expr {$y0 + ($y1 - $y0) * $row / $rows}] \
        [expr {$x0 + ($x1 - $x0) * ($column + 1) / $columns}] [expr {$y0 + ($y1 - $y0) * ($row + 1) / $rows}]]
    }
  }
}
set corridor_x [expr {($block_x0 + $block_x1) / 2}]

# Find the area of a point, or the nearest one
proc area_of {areas x y} {
  set best ""
  set best_distance 0
  dict for {name box} $areas {
    lassign $box x0 y0 x1 y1
    set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
    set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
    set distance [expr {$dx + $dy}]
    if {$best == "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return $best
}

# Return the location of a clock pin
proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Add one trunk buffer driving a new net
proc add_trunk_buffer {block name x y input_net} {
  set inst [odb::dbInst_create $block $::trunk_master $name]
  $inst setLocation [expr {$x - [$::trunk_master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  [$inst findITerm X] connect $output_net
  return $output_net
}

# Build one chain of buffers from a root point to a tap
# The path runs east or west first and then north, except to a pin channel,
# which it reaches through the corridor between the macro columns.
proc build_chain {block root_net name root_x root_y tap_x tap_y via_x stages} {
  set points [list [list $root_x $root_y]]
  if {$via_x != ""} {
    lappend points [list $via_x $root_y] [list $via_x $tap_y] [list $tap_x $tap_y]
  } else {
    lappend points [list $tap_x $root_y] [list $tap_x $tap_y]
  }
  set length 0.0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }

  # Place the first buffer at the root and the others evenly along the path
  set net [add_trunk_buffer $block ${name}_0 $root_x $root_y $root_net]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set remaining [expr {$length * $stage / $stages}]
    set x $root_x
    set y $root_y
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
      set segment [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
      if {$remaining <= $segment || $segment == 0} {
        set fraction [expr {$segment == 0 ? 0.0 : $remaining / $segment}]
        set x [expr {round([lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0]))}]
        set y [expr {round([lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1]))}]
        break
      }
      set remaining [expr {$remaining - $segment}]
      lassign $to x y
    }
    set net [add_trunk_buffer $block ${name}_$stage $x $y $net]
  }
  return [list $net $length]
}

# Group the sinks of a clock net by tap area
# The divider flip-flops and clock multiplexers stay on the root net, as the
# clock-generation point.
proc sink_groups {net areas} {
  set groups [dict create]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst_name [[$iterm getInst] getName]
    if {[string match u_clk_rst/divider* $inst_name] || [string match u_clk_rst/u_*_mux/u_cell $inst_name]} {
      continue
    }
    lassign [pin_location $iterm] x y
    dict lappend groups [area_of $areas $x $y] $iterm
  }
  return $groups
}

# Split each clock gate by tap area
# A write scheduler gate drives one queue entry, whose bits lie along the
# whole bit-sliced queue (139 flip-flops over 500 x 1,600 um in run full 4).
# The tree behind such a gate took ten levels and about 1 ns more than the
# ungated registers beside it, which set most of the clk_core skew and the
# hold buffers on the queue paths. Each tap area with at least 8 of a gate's
# registers now gets its own copy of the gate, placed among them.
set min_gate_sinks 8
set gate_copies 0
foreach inst [expr {$::env(CLOCK_GATE_COPIES) ? [$block getInsts] : {}}] {
  set master [$inst getMaster]
  if {![string match sg13g2_slgcp* [$master getName]] && ![string match sg13g2_lgcp* [$master getName]]} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  if {$gated_net == "NULL"} {
    continue
  }

  # Group the gated registers by area
  set groups [dict create]
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [pin_location $iterm] x y
      dict lappend groups [area_of $areas $x $y] $iterm
    }
  }
  set largest ""
  dict for {area iterms} $groups {
    if {$largest == "" || [llength $iterms] > [llength [dict get $groups $largest]]} {
      set largest $area
    }
  }

  # Leave small groups on the gate itself
  dict for {area iterms} $groups {
    if {$area == $largest || [llength $iterms] < $min_gate_sinks} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
      lassign [pin_location $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set copy [odb::dbInst_create $block $master "[$inst getName]_$area"]
    $copy setLocation [expr {round($sum_x / [llength $iterms])}] [expr {round($sum_y / [llength $iterms])}]
    $copy setPlacementStatus PLACED
    foreach pin {CLK GATE SCE} {
      set input [$inst findITerm $pin]
      if {$input != "NULL" && [$input getNet] != "NULL"} {
        [$copy findITerm $pin] connect [$input getNet]
      }
    }
    set copy_net [odb::dbNet_create $block "[$gated_net getName]_$area"]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $copy_net
    }
    incr gate_copies
  }
}
utl::info FLW 66 "Added $gate_copies clock gate copies, one for each tap area of a gate's registers"

# Build the trunks of the core clock and the two divided clocks
create_ndr -name trunk_rule -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
set roots [dict create \
  clk_core [[$block findBTerm clk_core] getNet] \
  clk_half [[[$block findInst u_clk_rst/u_half_mux/u_cell] findITerm X] getNet] \
  clk_qtr [[[$block findInst u_clk_rst/u_qtr_mux/u_cell] findITerm X] getNet]]
set tap_nets {}
set trunk_nets {}

# Put one buffer between the clk_core pin and everything it drives, the
# divider flip-flops and clock multiplexers included. Without it the pin
# drove the divider's three flip-flops with no tree between, at 187 ps of
# clock slew at the typical corner against 150 ps (run full 4). The buffer
# delays every sink of clk_core alike, so the divided clocks keep their phase.
set port_net [dict get $roots clk_core]
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set port_sinks {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend port_sinks $iterm
  }
}
set port_buffer_net [add_trunk_buffer $block clock_trunk_clk_core_port \
  [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}] $port_net]
foreach iterm $port_sinks {
  $iterm disconnect
  $iterm connect $port_buffer_net
}
dict set roots clk_core $port_buffer_net
assign_ndr -ndr trunk_rule -net [$port_net getName]

dict for {clock root_net} $roots {
  if {$root_net == "NULL"} {
    utl::error FLW 63 "Clock $clock has no root net"
  }
  set driver [$root_net getFirstOutput]
  if {$driver != "NULL"} {
    lassign [pin_location $driver] root_x root_y
  } else {
    set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
    set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set root_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  }

  # Put a tap at the centre of the sinks of each area
  set groups [sink_groups $root_net $areas]
  set taps [dict create]
  set longest 0.0
  dict for {area iterms} $groups {
    if {[llength $iterms] < $min_tap_sinks} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
      lassign [pin_location $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set tap_x [expr {round($sum_x / [llength $iterms])}]
    set tap_y [expr {round($sum_y / [llength $iterms])}]
    set via_x [expr {[string match channel* $area] ? $corridor_x : ""}]
    if {$via_x != ""} {
      set tap_x $corridor_x
    }
    set length [expr {(abs($tap_x - $root_x) + abs($tap_y - $root_y)) / double($dbu)}]
    if {$via_x != ""} {
      set length [expr {(abs($via_x - $root_x) + abs($tap_y - $root_y)) / double($dbu)}]
    }
    set longest [expr {max($longest, $length)}]
    dict set taps $area [list $tap_x $tap_y $via_x]
  }

  # Drive the chains from one root buffer
  # The clk_core pin's driver took 0.7 ns to switch the inputs of 32 chains.
  set chain_root [add_trunk_buffer $block clock_trunk_${clock}_root $root_x $root_y $root_net]

  # Hold every trunk buffer to a fanout of 8: with more than 8 chains, the
  # root drives a row of fan buffers at the root point, and each of them up to
  # 8 chains. The root drove 24 chains in run full 4, against the sign-off
  # fanout limit of 8.
  set chain_count [dict size $taps]
  set fan_nets [list $chain_root]
  if {$chain_count > 8} {
    set fan_nets {}
    for {set fan 0} {$fan < ($chain_count + 7) / 8} {incr fan} {
      lappend fan_nets [add_trunk_buffer $block clock_trunk_${clock}_fan$fan $root_x $root_y $chain_root]
    }
  }

  # Give every chain of a clock the same number of stages, to balance the taps
  set stages [expr {max(1, int(ceil($longest / $::trunk_step)))}]
  set chain 0
  dict for {area tap} $taps {
    lassign $tap tap_x tap_y via_x
    set fan_net [lindex $fan_nets [expr {$chain % [llength $fan_nets]}]]
    incr chain
    lassign [build_chain $block $fan_net clock_trunk_${clock}_${area} $root_x $root_y $tap_x $tap_y $via_x $stages] \
      tap_net length
    foreach iterm [dict get $groups $area] {
      $iterm disconnect
      $iterm connect $tap_net
    }
    lappend tap_nets [$tap_net getName]
    utl::info FLW 64 "Trunk $clock to $area: [format %.0f [expr {$length / $dbu}]] um in $stages stages, [llength [dict get $groups $area]] sinks"
  }

  # Move the sinks of areas too small for a tap to the nearest tap
  dict for {area iterms} $groups {
    if {[dict exists $taps $area]} {
      continue
    }
    foreach iterm $iterms {
      lassign [pin_location $iterm] x y
      set best ""
      set best_distance 0
      dict for {tap_area tap} $taps {
        set distance [expr {abs([lindex $tap 0] - $x) + abs([lindex $tap 1] - $y)}]
        if {$best == "" || $distance < $best_distance} {
          set best $tap_area
          set best_distance $distance
        }
      }
      if {$best != ""} {
        $iterm disconnect
        $iterm connect [$block findNet clock_trunk_${clock}_${best}_${stages}_net]
      }
    }
  }
}

# Apply the double-width rule to every trunk net, the roots included
foreach net [$block getNets] {
  set name [$net getName]
  if {[string match clock_trunk_*_net $name] && [lsearch -exact $tap_nets $name] < 0} {
    assign_ndr -ndr trunk_rule -net $name
    lappend trunk_nets $name
  }
}
dict for {clock root_net} $roots {
  if {[lsearch -exact $trunk_nets [$root_net getName]] < 0} {
    assign_ndr -ndr trunk_rule -net [$root_net getName]
  }
}

# Build trees below the taps, behind the clock gates and on the PHY clock
set tree_nets $tap_nets
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net != "NULL"} {
      lappend tree_nets [$net getName]
    }
  }
}
set spi_net [[[$block findInst u_clk_rst/u_spi_mux/u_cell] findITerm X] getNet]
lappend tree_nets [$spi_net getName]
set tree_nets [lsort -unique $tree_nets]
utl::info FLW 65 "Trunk of [llength $trunk_nets] nets, trees on [llength $tree_nets] nets"

# Pass the nets as one plain string, because the tree tool splits it on spaces
# and a Tcl list would brace the names that hold brackets (CTS-0056).
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -apply_ndr none -clk_nets [join $tree_nets " "]]
# CTS_TREE_BUFFERS, when set, names the buffers that the tree may use below
# the trunk's taps; left to itself, the tree tool takes sg13g2_buf_16 alone.
if {[env_var_exists_and_non_empty CTS_TREE_BUFFERS]} {
  set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -buf_list $::env(CTS_TREE_BUFFERS)]]
  utl::info FLW 120 "Tree buffers below the taps: $::env(CTS_TREE_BUFFERS)"
}
