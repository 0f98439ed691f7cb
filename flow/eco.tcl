# Timing ECO on the routed database, in one session
#
# Reads the routed and filled database (5_route.odb) with the wires that
# flow/eco_rcx.tcl extracted from it, scaled per corner as sign-off scales
# them, repairs on them, and routes the changes incrementally:
#   1. delay cells before the forwarded clock outputs (shift-mode hold);
#   2. delay cells on the reset pins that miss removal, and on the
#      register data pins that miss hold in the shift mode
#      (flow/eco_shift.tcl lists them);
#   3. hold repair, and design and setup repair if ECO_REPAIR_SETUP is 1;
#   4. legalization of the new and resized cells only, and the wires of
#      every changed net destroyed;
#   5. incremental global route of the changed nets, detailed route,
#      antenna rounds, fill.
# Every change is made and its wires destroyed in one session, between the
# start and the end of one incremental global route. In run full 10 the
# stage spread this over two sessions, and 740 nets were left without
# wires. On run full 13's database a full global route in place of the
# incremental one gave every net new guides, the detailed router then
# routed every net again, and setup fell from -0.90 to -3.67 ns.
# Writes 5_route_eco.odb; the Makefile puts it in place of 5_route.odb.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] unrouted.tcl]
# Time recovery and removal as sign-off does; the timer leaves them out
# unless asked before its graph is built
sta::set_recovery_removal_checks_enabled 1
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
set block [ord::get_db_block]

# Read the constraints as sign-off reads them after the tree
# The functional view holds scan_en at 0, and so times the chain ends from
# scan_in, which the flow's view leaves out with every scan data input.
set ::env(SCAN_EN_HELD) 1
set ::clock_tree_built 1
# The stage's own constraints (5_route.sdc) are not read: they carry the
# flow's exceptions, such as the removal checks into the divided clocks that
# flow/divided_removal.tcl leaves to sign-off.
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Extracted wires for the nets that stay; the nets that the repair changes
# are estimated from the incremental global route (set below)
read_spef -corner slow $::env(RESULTS_DIR)/5_eco_slow.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_eco_fast.spef
proc eco_report {label} {
  puts "eco: $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators
}
eco_report "before repair, extracted wires"

# Note every cell's master and place, and every net's pins
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  foreach bterm [$net getBTerms] {
    lappend pins [list PIN [$bterm getName]]
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Estimate the changed nets from their placement, with the per-corner wire
# values of flow/setrc.tcl; the others keep their extracted wires. The
# global router's estimates are not used during repair: on run full 13's
# database they stopped repair (GRT-0703, a pin that no segment reached),
# and design repair on a packer net whose stored wire they read as
# reaching one of two pins (RSZ-0074). The incremental global route opened
# here only notes the nets that the edits below change, and routes them
# when it is closed; the guides of the other nets stay as stored.
remove_fillers
est::set_parasitics_src placement
source $::env(FASTROUTE_TCL)
source [file join [file dirname [file normalize [info script]]] grt_layers.tcl]
global_route -start_incremental

# Chain delay cells into a net ahead of some of its loads
# Each new net takes a name of its own: a net named like its driving cell
# is one name for two objects in the netlist, and the final report's SPEF
# reading lost their pins (STA-1652 on run full 13's database).
proc insert_delay_chain {block source_net load_iterms count prefix type} {
  set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
  lassign [[lindex $load_iterms 0] getAvgXY] found x y
  set net $source_net
  for {set i 0} {$i < $count} {incr i} {
    set cell [odb::dbInst_create $block $master "${prefix}_$i"]
    $cell setLocation [expr {int($x)}] [expr {int($y)}]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block "${prefix}_out_$i"]
    $net setSigType $type
    [$cell findITerm X] connect $net
  }
  foreach iterm $load_iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# Delay the forwarded clocks at their output buffers
# In the shift mode stat_clk and rpl_clk are outputs timed against a
# register clock pin of the clk_core tree, and their short path from the
# clk_qtr trunk missed hold by 1.18 ns at the slow corner and 0.55 ns at the
# fast one (run full 13, sign-off slack check). The repair below does not
# buffer clock nets, so ECO_CLOCK_DELAY_CELLS sg13g2_dlygate4sd3_1 cells go
# before each output buffer: the cell's Liberty delay at light load is
# 0.66 ns slow and 0.29 ns fast, so three leave about 0.8 and 0.3 ns. In
# the functional mode the later forwarded clock costs hold on its data
# outputs, which had 1.20 ns (fast) and 3.11 ns (slow) in run full 13.
# This session, with both corners loaded, times the generated clocks with
# slow-corner delays up to their divider in its fast-corner hold check, so
# the hold of the forwarded clocks' data outputs is left out of this
# session's repair. The exception is the flow's alone: sign-off times these
# outputs from constraints/func.sdc, one corner at a time.
if {$::env(ECO_CLOCK_DELAY_CELLS) > 0} {
  foreach port $::env(ECO_DELAYED_CLOCKS) {
    set port_net [[$block findBTerm $port] getNet]
    set output_buffer [[$port_net getFirstOutput] getInst]
    set input_iterm [$output_buffer findITerm A]
    insert_delay_chain $block [$input_iterm getNet] [list $input_iterm] \
      $::env(ECO_CLOCK_DELAY_CELLS) "${port}_delay" CLOCK
    utl::info FLW 83 "ECO put $::env(ECO_CLOCK_DELAY_CELLS) delay cells before the output buffer of $port"
  }
  set_false_path -hold -to [get_ports {stat_data[*] rpl_data[*] rpl_valid}]
}

# Delay the reset pins that miss removal
# The functional reset release into u_cfg_regs/cal_len missed removal by
# 0.13 ns at every corner in run full 13, with recovery at +0.97 ns slow.
# The hold repair below leaves removal into the divided clocks out, because
# this session, with both corners loaded, gives a divided clock the slow
# corner's latency up to its divider in the fast-corner check (cal_len read
# -0.71 ns here against sign-off's -0.13 ns). The slow corner is timed as
# sign-off times it, and the misses of run full 13 were alike at every
# corner, so each reset pin whose slow-corner removal slack is below
# ECO_REMOVAL_SLOW_MARGIN gets one delay cell of its own (0.29 ns fast,
# 0.66 ns slow), if its slow-corner recovery slack is at least
# ECO_REMOVAL_RECOVERY_MIN.
# The pins are listed first, since a change to the netlist leaves the
# timer's paths behind.
set removal_pins {}
foreach path [find_timing_paths -path_delay min -corner slow -slack_max $::env(ECO_REMOVAL_SLOW_MARGIN) \
                -group_path_count 10000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[get_property $pin lib_pin_name] in {RESET_B SET_B}} {
    lappend removal_pins [get_full_name $pin] [get_property $path slack]
  }
}
set removal_fixed 0
set removal_fix {}
foreach {name removal} $removal_pins {
  set recovery_paths [find_timing_paths -to [get_pins $name] -path_delay max -corner slow]
  if {[llength $recovery_paths] == 0} {
    utl::warn FLW 89 "ECO leaves removal at $name: no recovery path"
    continue
  }
  set recovery [get_property [lindex $recovery_paths 0] slack]
  if {$recovery < $::env(ECO_REMOVAL_RECOVERY_MIN)} {
    utl::warn FLW 86 "ECO leaves removal at $name: removal $removal ns, recovery $recovery ns (slow)"
    continue
  }
  puts [format "eco: removal %.3f ns, recovery %.3f ns (slow) at %s" $removal $recovery $name]
  lappend removal_fix $name
}
foreach name $removal_fix {
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  insert_delay_chain $block [$iterm getNet] [list $iterm] 1 "removal_delay_$removal_fixed" SIGNAL
  incr removal_fixed
}
utl::info FLW 87 "ECO put a delay cell on $removal_fixed reset pins that missed removal"
# Delay the register data pins that miss shift-mode hold
# flow/eco_shift.tcl lists them with their shift-mode slacks at the slow and
# fast corners, timed as sign-off times the shift mode. This session times
# the functional mode only, so each listed pin gets the
# sg13g2_dlygate4sd3_1 cells that its worse corner needs to reach
# ECO_SHIFT_HOLD_TARGET, counted at 0.6 ns
# a cell slow and 0.25 ns fast (Liberty at light load: 0.66 and 0.29), if
# its functional setup slack at the slow corner keeps ECO_SETUP_MARGIN
# after 0.75 ns a cell.
set shift_fixed 0
if {[env_var_exists_and_non_empty ECO_SHIFT_HOLD_LIST]} {
  set list_file $::env(RESULTS_DIR)/$::env(ECO_SHIFT_HOLD_LIST)
  set stream [open $list_file r]
  set shift_fix {}
  while {[gets $stream line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} {
      continue
    }
    if {[llength $line] != 3} {
      utl::error FLW 101 "Cannot read '$line' in $list_file"
    }
    lassign $line name slow fast
    set need $::env(ECO_SHIFT_HOLD_TARGET)
    set cells [expr {max(1, int(ceil(($need - $slow) / 0.6)), int(ceil(($need - $fast) / 0.25)))}]
    set setup_paths [find_timing_paths -to [get_pins $name] -path_delay max -corner slow]
    if {[llength $setup_paths] == 0} {
      set setup inf
    } else {
      set setup [get_property [lindex $setup_paths 0] slack]
    }
    if {$setup ne "inf" && $setup < 0.75 * $cells + $::env(ECO_SETUP_MARGIN)} {
      utl::warn FLW 102 "ECO leaves shift-mode hold at $name: $cells delay cells, functional setup slack $setup ns (slow)"
      continue
    }
    puts [format "eco: shift-mode hold %s ns slow, %s ns fast, functional setup %s ns (slow): %d delay cells at %s" \
            $slow $fast $setup $cells $name]
    lappend shift_fix $name $cells
  }
  close $stream
  foreach {name cells} $shift_fix {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    insert_delay_chain $block [$iterm getNet] [list $iterm] $cells "shift_delay_$shift_fixed" SIGNAL
    incr shift_fixed
  }
}
utl::info FLW 103 "ECO put delay cells on $shift_fixed register data pins that missed shift-mode hold"

# The rest of the removal into the divided clocks is left out of the hold
# repair below, as in the flow's other stages (flow/divided_removal.tcl)
source [file join [file dirname [file normalize [info script]]] divided_removal.tcl]

# Repair on the extracted wires, then legalize
# Design and setup repair are left out unless ECO_REPAIR_SETUP is 1: in
# run full 15 they took estimated setup from -0.568 to -0.105 ns with 42
# fanout buffers, 106 buffers and 218 upsized cells in the packer, but on
# the routed wires sign-off read -1.812 ns, 19 slew and 4 capacitance pins
# there (the new buffers' nets came out longer than their placement
# estimates)
if {$::env(ECO_REPAIR_SETUP)} {
  repair_design -verbose
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_last_gasp -verbose
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Legalize with every unchanged cell locked, so that only the new and
# resized cells move and their neighbours keep their wires; if that leaves
# no legal place, legalize with every cell free
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
utl::info FLW 97 "ECO locked [llength $locked] unchanged cells for legalization"
if {[catch {detailed_placement} message]} {
  utl::warn FLW 98 "ECO legalization with unchanged cells locked failed ($message); legalizing with every cell free"
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set locked {}
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
eco_report "after repair, changed nets estimated"

# List every new, resized or moved cell, and every net whose pins changed
set changed_nets [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set changed_nets [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ni {SIGNAL CLOCK} || [dict exists $changed_nets $name]} {
    continue
  }
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set changed_nets $name $net
  }
}
dict for {name net} $changed_nets {
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 82 "ECO changed $changed_cells cells and unrouted [dict size $changed_nets] nets"

# Route the changed nets: closing the incremental global route gives new
# guides to the nets that the edits touched, and the detailed router then
# routes the nets without wires and keeps the others'
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
detailed_route {*}$route_args

# Antenna rounds, as the routing stage runs them
set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
# The last check's count decides; with its -report_file option the check
# stopped on run full 14's database (STA-0564) after the rounds had left
# no net
set antenna_nets [check_antennas]
if {$antenna_nets > 0} {
  utl::error FLW 104 "ECO left $antenna_nets nets over the antenna rule after $rounds rounds"
}

# Stop if any net is left without wires
set open_nets [unrouted_nets $block]
if {[llength $open_nets] > 0} {
  utl::error FLW 85 "ECO left [llength $open_nets] nets without wires: [lrange $open_nets 0 4]"
}
if {![design_is_routed]} {
  utl::error FLW 88 "ECO left the design with unrouted nets"
}

# Fill again and write the routed database
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route_eco.odb
