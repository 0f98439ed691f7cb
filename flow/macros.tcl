# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set die [$block getDieArea]
set die_y1 [expr {[$die yMax] / double($dbu)}]

# Sizes of the buffer block
set corridor 60.0
set channel 120.0
set back_gap 10.08
set row_height 3.78
set site_width 0.48

# Snap a coordinate to the site grid measured from the core origin
proc snap_to_grid {value origin step} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

# Find the buffer and descriptor macros by master
set buffer_macros {}
set descriptor_macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_2P_1024x32* $master]} {
    lappend buffer_macros $inst
  } elseif {[string match RM_IHPSG13_2P_512x32* $master]} {
    lappend descriptor_macros $inst
  }
}
if {[llength $buffer_macros] != 8 || [llength $descriptor_macros] != 1} {
  utl::error FLW 1 "Expected 8 buffer macros and 1 descriptor macro, found [llength $buffer_macros] and [llength $descriptor_macros]"
}

# Group the buffer macros into banks by their shared write address
set banks [dict create]
foreach inst $buffer_macros {
  set net [[$inst findITerm {A_ADDR[0]}] getNet]
  if {$net == "NULL"} {
    utl::error FLW 2 "[$inst getName] has no write address net"
  }
  dict lappend banks [$net getName] [$inst getName]
}
set bank_lists {}
dict for {net names} $banks {
  if {[llength $names] != 4} {
    utl::error FLW 3 "Write address $net reaches [llength $names] macros, expected 4"
  }
  lappend bank_lists [lsort -dictionary $names]
}

# Order the banks by name, bank 0 first
set bank_lists [lsort -dictionary -index 0 $bank_lists]
utl::info FLW 4 "Bank 0: [lindex $bank_lists 0]"
utl::info FLW 5 "Bank 1: [lindex $bank_lists 1]"

# Outline of the buffer block
source [file join [file dirname [info script]] units.tcl]
set master [[lindex $buffer_macros 0] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]
set block_width [expr {2 * $macro_width + $corridor}]
set block_height [expr {4 * $macro_height + 2 * $channel + $back_gap}]

# Centre the block vertically, and shift it east far enough for the west units
set strip_height [expr {[unit_area $block [dict get $region_units south_strip]] / $region_density / ($core_x1 - $core_x0) + 30.0}]
set west_height [expr {$core_y1 - $core_y0 - $strip_height}]
set west_width [expr {[unit_area $block [dict get $region_units west]] / $region_density / $west_height + 30.0}]
set block_x0 [expr {max(($core_x0 + $core_x1 - $block_width) / 2, $core_x0 + $west_width)}]
set block_x0 [snap_to_grid $block_x0 $core_x0 $site_width]
set block_y0 [snap_to_grid [expr {($core_y0 + $core_y1 - $block_height) / 2}] $core_y0 $row_height]
set block_y1 [expr {$block_y0 + $block_height}]
set east_column_x [snap_to_grid [expr {$block_x0 + $macro_width + $corridor}] $core_x0 $site_width]
utl::info FLW 7 "Buffer block at ([format %.1f $block_x0], [format %.1f $block_y0]), south strip [format %.1f $strip_height] um, west region [format %.1f $west_width] um wide"
if {$block_y0 < $core_y0 + $strip_height || $east_column_x + $macro_width > $core_x1 - 100.0} {
  utl::error FLW 6 "The buffer block does not fit beside the south strip and the west region"
}

# Rows from the north: bank 0 faces its channel, then bank 1 faces its own
set row_y1 [expr {$block_y1 - $macro_height}]
set row_y2 [expr {$row_y1 - $channel - $macro_height}]
set row_y3 [expr {$row_y2 - $back_gap - $macro_height}]
set row_y4 [expr {$row_y3 - $channel - $macro_height}]
set slots [list \
  [list $block_x0 $row_y1 R0] [list $east_column_x $row_y1 R0] \
  [list $block_x0 $row_y2 MX] [list $east_column_x $row_y2 MX] \
  [list $block_x0 $row_y3 R0] [list $east_column_x $row_y3 R0] \
  [list $block_x0 $row_y4 MX] [list $east_column_x $row_y4 MX]]

# Place bank 0 in the upper rows and bank 1 in the lower rows
set slot_index 0
foreach names $bank_lists {
  foreach name $names {
    lassign [lindex $slots $slot_index] x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    incr slot_index
  }
}

# Place the descriptor macro under the keep-out, against the east edge
set keepout_size 200.0
set descriptor [lindex $descriptor_macros 0]
set descriptor_master [$descriptor getMaster]
set descriptor_sites [expr {floor(($core_x1 - $core_x0 - [$descriptor_master getWidth] / double($dbu)) / $site_width)}]
set descriptor_x [expr {$core_x0 + $descriptor_sites * $site_width}]
set descriptor_top [expr {$die_y1 - $keepout_size - 20.0}]
set descriptor_y [snap_to_grid [expr {$descriptor_top - [$descriptor_master getHeight] / double($dbu)}] $core_y0 $row_height]
place_macro -macro_name [$descriptor getName] -location [list $descriptor_x $descriptor_y] -orientation R0

# Keep the corridor free for the clock trunk; the soft blockage lets its buffers in
proc add_blockage {block dbu x0 y0 x1 y1 soft} {
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  if {$soft} {
    $blockage setSoft
  }
  return $blockage
}
set corridor_x0 [expr {$block_x0 + $macro_width}]
add_blockage $block $dbu $corridor_x0 $row_y1 $east_column_x $block_y1 1
add_blockage $block $dbu $corridor_x0 $row_y3 $east_column_x [expr {$row_y2 + $macro_height}] 1
add_blockage $block $dbu $corridor_x0 $row_y4 $east_column_x [expr {$row_y4 + $macro_height}] 1

# Block the gap between the backs of rows two and three
add_blockage $block $dbu $block_x0 [expr {$row_y3 + $macro_height}] [expr {$east_column_x + $macro_width}] $row_y2 0

# Fix the macros so that no later step moves them
foreach inst [concat $buffer_macros $descriptor_macros] {
  $inst setPlacementStatus FIRM
}
