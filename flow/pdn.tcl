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
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 13.6 -spacing 33.8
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
