# Pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set pin_pitch 10.0

# Ports of one interface, in bus order
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [get_ports $pattern] {
      lappend matched [get_name $port]
    }
    set matched [lsort -dictionary $matched]
    if {[llength $matched] == 0} {
      utl::error FLW 40 "No port matches $pattern"
    }
    lappend names {*}$matched
  }
  return $names
}

# Place a row of pins centred on one point of an edge, on the layer's tracks
proc place_pin_row {names edge centre pitch die_x1 die_y1} {
  set count [llength $names]
  set start [expr {$centre - ($count - 1) * $pitch / 2.0}]
  set index 0
  foreach name $names {
    set along [expr {$start + $index * $pitch}]
    switch $edge {
      west  { set layer Metal3; set location [list 0 [expr {round($along / 0.42) * 0.42}]] }
      east  { set layer Metal3; set location [list $die_x1 [expr {round($along / 0.42) * 0.42}]] }
      south { set layer Metal2; set location [list [expr {round($along / 0.48) * 0.48}] 0] }
      north { set layer Metal2; set location [list [expr {round($along / 0.48) * 0.48}] $die_y1] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size {0.4 1.0} -force_to_die_boundary
    incr index
  }
}

# PHY on the west edge, centred on the die
set phy [ports_matching {clk_spi rst_spi_n spi_valid spi_ctl* spi_data*}]
place_pin_row $phy west [expr {$die_y1 / 2}] $pin_pitch $die_x1 $die_y1

# Mapper on the east edge, below the descriptor macro
set mapper [ports_matching {map_ready map_valid map_data*}]
place_pin_row $mapper east [expr {$die_y1 * 0.3}] $pin_pitch $die_x1 $die_y1

# Chip clock and reset at the centre of the south edge
place_pin_row [ports_matching {clk_core rst_core_n}] south [expr {$die_x1 / 2}] $pin_pitch $die_x1 $die_y1

# Status and replies on the south edge, west of the clock
set status [ports_matching {stat_clk stat_data* rpl_clk rpl_valid rpl_ready rpl_data*}]
place_pin_row $status south [expr {$die_x1 * 0.3}] $pin_pitch $die_x1 $die_y1

# Test ports on the north edge, ending 100 um west of the keep-out
set test [ports_matching {test_mode scan_en scan_in* scan_out*}]
set test_centre [expr {$die_x1 - 300.0 - ([llength $test] - 1) * $pin_pitch / 2.0}]
place_pin_row $test north $test_centre $pin_pitch $die_x1 $die_y1

# Check that every port has a place
set unplaced {}
foreach bterm [$block getBTerms] {
  if {![string match VDD* [$bterm getName]] && ![string match VSS* [$bterm getName]] && [$bterm getFirstPinPlacementStatus] == "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 41 "Ports without a pin: $unplaced"
}
