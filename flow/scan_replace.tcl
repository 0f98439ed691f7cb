# Scan flip-flops

# Swap every flop for its scan twin before the power grid exists
scan_replace

# Check that no plain flop is left
set plain_flops 0
set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdfrbpq_* $master]} {
    incr scan_flops
  } elseif {[string match sg13g2_*df* $master]} {
    utl::warn FLW 21 "[$inst getName] is still $master"
    incr plain_flops
  }
}
if {$plain_flops > 0} {
  utl::error FLW 22 "$plain_flops flops have no scan twin"
}
utl::info FLW 23 "$scan_flops scan flops"
