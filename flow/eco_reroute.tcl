# Route again the nets that the ECO stage's detailed route left open
#
# In runs full 15 and 16 the ECO stage's detailed route left the clock trunk
# net clock_trunk_clk_core_west_2_1_3_net, which the stage had not changed,
# in two pieces near its load, and reported no violation. This session
# reads 5_route_eco.odb, destroys the wires of the nets listed in
# ECO_OPEN_NETS (written by flow/eco_check.tcl), routes them again from
# their stored guides, repeats the antenna rounds, and writes the database
# back; flow/eco_check.tcl then reads it again.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] unrouted.tcl]
read_db $::env(RESULTS_DIR)/5_route_eco.odb
set block [ord::get_db_block]

set stream [open $::env(RESULTS_DIR)/$::env(ECO_OPEN_NETS) r]
set names [split [string trim [read $stream]] "\n"]
close $stream
if {[llength $names] == 0} {
  utl::error FLW 109 "No net in $::env(ECO_OPEN_NETS)"
}
remove_fillers
foreach name $names {
  set net [$block findNet $name]
  if {$net == "NULL"} {
    utl::error FLW 110 "No net $name in 5_route_eco.odb"
  }
  if {[llength [$net getGuides]] == 0} {
    utl::error FLW 111 "Net $name has no stored guides to route from"
  }
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  utl::info FLW 112 "ECO routes $name again ([llength [$net getGuides]] guides)"
}

set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_reroute_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
detailed_route {*}$route_args

set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
set antenna_nets [check_antennas]
if {$antenna_nets > 0} {
  utl::error FLW 113 "ECO rerouting left $antenna_nets nets over the antenna rule after $rounds rounds"
}
set open_nets [unrouted_nets $block]
if {[llength $open_nets] > 0} {
  utl::error FLW 114 "ECO rerouting left [llength $open_nets] nets without wires: [lrange $open_nets 0 4]"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route_eco.odb
