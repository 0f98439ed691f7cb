# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

# Read the constraints as sign-off reads them after the tree
# The functional view holds scan_en at 0, and so times the chain ends from
# scan_in, which the flow's view leaves out with every scan data input.
set ::env(SCAN_EN_HELD) 1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Read the sign-off run's parasitics, or those that flow/eco_rcx.tcl
# extracted from the routed wires in a session of its own
proc read_parasitics {} {
  if {[info exists ::env(ECO_SPEF_DIR)]} {
    read_spef -corner slow $::env(ECO_SPEF_DIR)/slow_1p08V_125C.spef
    read_spef -corner fast $::env(ECO_SPEF_DIR)/fast_1p32V_m40C.spef
  } else {
    read_spef $::env(RESULTS_DIR)/5_eco_route.spef
  }
}
read_parasitics
puts "eco: before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 1

# Note every cell's master and place, and every net's pins
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Delay the forwarded clocks at their output buffers
# In the shift mode stat_clk and rpl_clk are outputs timed against the mean
# clk_core arrival, and their short path from the clk_qtr trunk misses hold
# by 1.08 ns at the slow corner and 0.53 ns at the fast corner (run full 6b,
# sign-off slack check). The repair below does not buffer clock nets, so
# ECO_CLOCK_DELAY_CELLS sg13g2_dlygate4sd3_1 cells go before each output
# buffer: the cell's Liberty delay at light load is 0.66 ns slow and 0.29 ns
# fast, so two leave 0.05 ns at the fast corner and three are needed. In the
# functional mode the later forwarded clock costs its data outputs hold, and
# this session, with both corners loaded, times the generated clock with
# slow-corner delays in its fast-corner hold check, so the hold repair below
# chased a miss of -1.47 ns on rpl_data. The setting is therefore 0 in
# flow/config.mk.
proc delay_forwarded_clock {block port count} {
  set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
  set port_net [[$block findBTerm $port] getNet]
  set output_buffer [[$port_net getFirstOutput] getInst]
  set input_iterm [$output_buffer findITerm A]
  set net [$input_iterm getNet]
  lassign [$output_buffer getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    set cell [odb::dbInst_create $block $master "${port}_delay_$i"]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block "${port}_delay_$i"]
    $net setSigType CLOCK
    [$cell findITerm X] connect $net
  }
  $input_iterm disconnect
  $input_iterm connect $net
  utl::info FLW 83 "ECO put $count delay cells before the output buffer of $port"
}
if {$::env(ECO_CLOCK_DELAY_CELLS) > 0} {
  foreach port {stat_clk rpl_clk} {
    delay_forwarded_clock $block $port $::env(ECO_CLOCK_DELAY_CELLS)
  }
  global_connect

  # Leave the hold of the forwarded clocks' data outputs out of this session
  # With both corners loaded the generated clocks take slow-corner delays in
  # the fast-corner hold check, so repair would chase a miss that sign-off,
  # with one corner loaded, does not see. The exception is the flow's alone:
  # sign-off times these outputs from constraints/func.sdc.
  set_false_path -hold -to [get_ports {stat_data[*] rpl_data[*] rpl_valid}]
}

# Repair with the extracted wires, then legalize
remove_fillers
repair_design
repair_timing -setup -setup_margin 0 -repair_tns $::env(TNS_END_PERCENT) -skip_last_gasp -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose

# List every new, resized or moved cell for the routing step
set changed [open $::env(RESULTS_DIR)/5_eco_changed.txt w]
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  puts $changed $name
  incr changed_cells
}
close $changed
utl::info FLW 81 "ECO repair in the functional view changed $changed_cells cells"

# Unroute the nets of the changed cells, and every net whose pins changed
# Their stored wires still end on the old cells' pins, and extraction of such
# a wire writes a net without connections, which timing cannot read
# (STA-1670 on 386 nets of run full 6b). A net that a removed buffer merged
# keeps its old wire and guides although its loads changed, and the router
# then leaves a pin unreached (DRT-0206 on 26 packer nets of run full 10),
# so nets are compared by their pins as well. flow/eco_route.tcl routes
# every net in the list.
set changed_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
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
set net_list [open $::env(RESULTS_DIR)/5_eco_nets.txt w]
dict for {name net} $changed_nets {
  puts $net_list $name
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
close $net_list
utl::info FLW 82 "ECO unrouted [dict size $changed_nets] nets of the changed cells and changed pins"

orfs_write_db $::env(RESULTS_DIR)/5_eco_func.odb
