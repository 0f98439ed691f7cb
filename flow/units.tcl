# Logic regions by unit

set region_units [dict create \
  south_strip {u_credit u_stat_gen u_cfg_regs u_clk_rst} \
  west {u_spi_fifo u_spi_decode u_spi_pack u_buf_write} \
  east {u_buf_read u_desc_queue u_gfp_encap}]

# Cells are spread to this density in their region, below the placer's target
set region_density 0.50

# Sum the cell area of the named units in um2
proc unit_area {block units} {
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach unit $units {
      if {[string match $unit/* $name]} {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
        break
      }
    }
  }
  return $area
}
