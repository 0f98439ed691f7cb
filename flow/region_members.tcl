# Region members and supplies before legalizing

# Put every free cell that lies in a region into its group. The resizer and
# the scan stitching add cells to no group, and the detailed placer would
# then treat them as outsiders to the region that holds their nets.
set block [ord::get_db_block]
set regions {}
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region == "NULL"} {
    continue
  }
  foreach box [$region getBoundaries] {
    lappend regions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
  }
}

set added 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] != "NULL" || [$inst getPlacementStatus] in {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach region $regions {
    lassign $region x0 y0 x1 y1 group
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      $group addInst $inst
      incr added
      break
    }
  }
}
utl::info FLW 51 "Added $added ungrouped cells to the region they lie in"

# Connect the supplies of the cells that repair added
global_connect
