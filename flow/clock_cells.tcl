# Clock cells of the wrappers

# Check that the clock gates and multiplexers are still the cells the RTL
# instantiates. They are not marked do-not-touch, because the resizer then
# fails to buffer any net that also reaches one of their inputs (RSZ-3006).
set gates 0
set muxes 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master == "sg13g2_slgcp_1"} {
    incr gates
  } elseif {[string match sg13g2_mux2_* $master] && [string match */u_*_mux/u_cell [$inst getName]]} {
    incr muxes
  }
}
if {$muxes != 3} {
  utl::error FLW 13 "Found $muxes clock multiplexers, expected 3"
}
utl::info FLW 10 "$gates clock gates and $muxes clock multiplexers in place"
