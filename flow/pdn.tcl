# Power grid

# Supply connections, the macros' array supply included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid: Metal1 rails fed straight from TopMetal1
# The rows in the corridor between the two macro columns are cut off from
# the rest on both sides, so each must cross a stripe of both nets. With a
# fixed offset of 13.6 um, run full 8's larger die put its VDD stripe on
# the macro halo at the corridor's west edge, and the corridor's rows were
# left without VDD (PSM-0069). The offset now puts the VSS stripe 18.9 um
# west of the corridor's centre and the VDD stripe 18.9 um east of it (the
# first stripe of the pattern is VSS, and VDD follows 37.8 um later).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_1024x32_c2_bm_bist"} {
    set box [$inst getBBox]
    lappend column_edges [list [$box xMin] [$box xMax]]
  }
}
set west_edges [lsort -unique -integer [lmap edge $column_edges {lindex $edge 0}]]
if {[llength $west_edges] != 2} {
  utl::error FLW 31 "Expected two columns of buffer macros, found west edges at $west_edges"
}
set west_column_x1 [lindex [lsort -integer -decreasing [lmap edge $column_edges {
  expr {[lindex $edge 0] == [lindex $west_edges 0] ? [lindex $edge 1] : 0}
}]] 0]
set corridor_centre [expr {($west_column_x1 + [lindex $west_edges 1]) / 2.0 / $dbu}]
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set pitch 75.6
set offset [expr {fmod($corridor_centre - 18.9 - $core_x0, $pitch)}]
set offset [expr {round($offset * 100) / 100.0}]
utl::info FLW 32 "TopMetal1 stripes at an offset of $offset um, about the corridor centre at $corridor_centre um"
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0 -pitch $pitch -offset $offset -spacing 33.8
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# Macro grid: Metal5 stripes across the Metal4 supply pins
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend sram_masters [$master getName]
  }
}
set sram_masters [lsort -unique $sram_masters]
utl::info FLW 30 "Macro grid over $sram_masters"

# The 22.68 um pitch puts two pairs of stripes across the 47 um band of VDD! pins at the macro's pin edge
define_pdn_grid -name sram_grid -macro -cells $sram_masters -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.2 -pitch 22.68 -offset 5.0 -spacing 9.14
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
