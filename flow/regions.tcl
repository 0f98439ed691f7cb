# Region guides for the logic units

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set spacing [expr {round(15.0 * $dbu)}]

# Outline of the buffer block and the descriptor macro
set buffer_box {}
set descriptor_box {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[string match RM_IHPSG13_2P_1024x32* $master]} {
    if {$buffer_box == {}} {
      set buffer_box $corners
    }
    lassign $buffer_box x0 y0 x1 y1
    set buffer_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  } elseif {[string match RM_IHPSG13_2P_512x32* $master]} {
    set descriptor_box $corners
  }
}
lassign $buffer_box block_x0 block_y0 block_x1 block_y1

# Add a guide region and put the cells of the named units in it
proc add_region {block name x0 y0 x1 y1 units} {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    foreach unit $units {
      if {[unit_member $unit $inst_name]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  utl::info FLW 50 "Region $name holds $members cells of $units"
  return $members
}

# Size the south strip from its cells, and let the side regions reach down to it
source [file join [file dirname [info script]] units.tcl]
set core_width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set strip_height [expr {[unit_area $block [dict get $region_units south_strip]] / $region_density / $core_width + 30.0}]
set strip_top [expr {[$core yMin] + round($strip_height * $dbu)}]
add_region $block south_strip [$core xMin] [$core yMin] [$core xMax] $strip_top \
  [dict get $region_units south_strip]

# West: the SPI-4.2 front end and the write scheduler
add_region $block west [$core xMin] [expr {$strip_top + $spacing}] [expr {$block_x0 - $spacing}] [$core yMax] \
  [dict get $region_units west]

# East: read scheduler, descriptor queue and encapsulator, under the descriptor macro
set east_top [expr {[lindex $descriptor_box 1] - $spacing}]
add_region $block east [expr {$block_x1 + $spacing}] [expr {$strip_top + $spacing}] [$core xMax] $east_top \
  [dict get $region_units east]
