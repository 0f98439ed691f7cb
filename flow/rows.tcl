# Placement rows

# Cut the rows under the macros and keep a strip clear along their edges
# The SRAM macros have N-well at their west edge. With 2.0 um clear, the
# N-well of the cell at a row's end stopped 1.76 um from the macro's, against
# the kit's 1.8 um minimum P-well width between N-wells of different nets
# (rule NW.b1, 439 places along the west edges of all nine macros in run
# full 6b). With 4.0 um clear the gap is at least 3.76 um.
cut_rows -halo_width_x 4.0 -halo_width_y 2.0

# Shorten the rows that run into the keep-out, so that no rail enters it
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set keepout_x0 [expr {[$die xMax] - round(200.0 * $dbu)}]
set keepout_y0 [expr {[$die yMax] - round(200.0 * $dbu)}]
set shortened 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y0 || [$box xMax] <= $keepout_x0} {
    continue
  }
  set site [$row getSite]
  set spacing [$row getSpacing]
  set name [$row getName]
  set orientation [$row getOrient]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set sites [expr {($keepout_x0 - $x0) / $spacing}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $x0 $y0 $orientation HORIZONTAL $sites $spacing
  }
  incr shortened
}
utl::info FLW 12 "Shortened $shortened rows at the keep-out"
