# Extraction for the ECO stage, in a session of its own
#
# Extraction orders each net's stored wire from its driver. Written back to
# the database, that order is one that the detailed router cannot read on
# some nets: in run full 6b it read the port net rpl_data[0] as a diagonal
# (DRT-1010) after the ECO step had extracted in place. This session reads
# ECO_RCX_DB, writes ECO_RCX_SPEF and never writes the database. The cut
# resistances are those that sign-off's extraction sets, in ohms a cut, so
# that the nominal wires match sign-off's typical-corner SPEF; the Makefile
# scales the capacitance for the slow and fast corners.

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_RCX_DB)
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_RCX_SPEF)
