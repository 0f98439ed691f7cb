# Extraction for the ECO steps, in a session of its own
#
# Extraction orders each net's stored wire from its driver. Written back to
# the database, that order is one that the detailed router cannot read on
# some nets: in run full 6b it read the port net rpl_data[0] as a diagonal
# (DRT-1010) after the ECO step had extracted in place. This session reads
# ECO_RCX_DB, writes ECO_RCX_SPEF and never writes the database.

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_RCX_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_RCX_SPEF)
