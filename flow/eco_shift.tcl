# Shift-mode hold for the ECO stage, in a session of its own
#
# The ECO session (flow/eco.tcl) times the functional mode only. This one
# reads the routed database with the constraints of the shift mode
# (constraints/shift.sdc) and the ECO stage's extracted wires at the slow
# and fast corners, and lists each register data pin whose shift-mode hold
# slack is below ECO_SHIFT_HOLD_MARGIN at either corner, with both slacks,
# in ECO_SHIFT_HOLD_LIST. flow/eco.tcl puts delay cells before those pins.
# The shift mode has one clock, clk_test, and no generated clock, so both
# corners can be timed in one session without the mixing of generated clock
# latencies that the functional mode shows.
# In run full 14 the pins were the first synchronizer stages of the write
# pointer in u_spi_fifo: its Gray count is launched from the clk_spi tree
# and captured on the clk_core tree, which reach clk_test's root 0.95 ns
# apart, and hold missed by 0.35 ns (slow) and 0.19 ns (fast) at sign-off.
# Forwarded clock outputs and reset pins are left to flow/eco.tcl's own
# steps.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(ECO_SHIFT_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(RESULTS_DIR)/5_eco_slow.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_eco_fast.spef

set margin $::env(ECO_SHIFT_HOLD_MARGIN)
set slacks [dict create]
foreach corner {slow fast} {
  foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $margin \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    # Register data pins only: a port is no register, and a pin that is
    # not a data pin (reset, scan enable of a clock gate) is left out
    if {[get_property $pin is_port]} {
      continue
    }
    if {[get_property $pin lib_pin_name] ni {D SCD}} {
      continue
    }
    dict set slacks $name $corner [get_property $path slack]
  }
}

set stream [open $::env(RESULTS_DIR)/$::env(ECO_SHIFT_HOLD_LIST) w]
puts $stream "# Shift-mode hold below $margin ns, written by flow/eco_shift.tcl: pin, slow slack, fast slack (ns)"
dict for {name corners} $slacks {
  set values {}
  foreach corner {slow fast} {
    if {[dict exists $corners $corner]} {
      lappend values [format %.4f [dict get $corners $corner]]
    } else {
      # Above the margin at this corner: its slack is read for the list
      set paths [find_timing_paths -to [get_pins $name] -path_delay min -corner $corner]
      if {[llength $paths] == 0} {
        utl::error FLW 99 "No shift-mode hold path to $name at the $corner corner"
      }
      lappend values [format %.4f [get_property [lindex $paths 0] slack]]
    }
  }
  puts $stream "$name [join $values { }]"
  puts "eco_shift: $name slow [lindex $values 0] fast [lindex $values 1]"
}
close $stream
utl::info FLW 100 "Shift-mode hold below $margin ns at [dict size $slacks] register data pins"
