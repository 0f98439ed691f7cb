# Logic regions by unit

# The clock and reset unit stays at the root in the south strip, but its
# front-end and back-end reset copies go with the units they reset.
set region_units [dict create \
  south_strip {u_credit u_stat_gen u_cfg_regs u_clk_rst/u_* u_clk_rst/divider* u_clk_rst/reset_delay*
    u_clk_rst/core_reset* u_clk_rst/forward* u_clk_rst/control_reset*} \
  west {u_spi_fifo u_spi_decode u_spi_pack u_buf_write u_clk_rst/front_reset*} \
  east {u_buf_read u_desc_queue u_gfp_encap u_clk_rst/back_reset*}]

# A unit names a module instance, or a pattern of cells inside one
proc unit_member {unit name} {
  return [expr {[string match $unit/* $name] || ([string first * $unit] >= 0 && [string match $unit $name])}]
}

# Cells are spread to this density in their region, below the placer's target
set region_density 0.50

# Sum the cell area of the named units in um2
proc unit_area {block units} {
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach unit $units {
      if {[unit_member $unit $name]} {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
        break
      }
    }
  }
  return $area
}
