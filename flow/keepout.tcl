# North-east keep-out

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set keepout_size [expr {round(200.0 * $dbu)}]
set keepout_x0 [expr {[$die xMax] - $keepout_size}]
set keepout_y0 [expr {[$die yMax] - $keepout_size}]
set keepout_x1 [$die xMax]
set keepout_y1 [$die yMax]

# Block placement
set blockage [odb::dbBlockage_create $block $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]

# Block every metal and via layer, which also keeps the power grid out
set layer_count 0
foreach layer [[ord::get_db_tech] getLayers] {
  set type [$layer getType]
  if {$type == "ROUTING" || $type == "CUT"} {
    odb::dbObstruction_create $block $layer $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1
    incr layer_count
  }
}
utl::info FLW 11 "Keep-out at ([expr {$keepout_x0 / double($dbu)}], [expr {$keepout_y0 / double($dbu)}]) blocks placement and $layer_count layers"
