# Espinho-SPI4 scan shift mode

source /opt/signoff/sdc.tcl

# Define the test clock
create_clock -name clk_test -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 1.2 [get_clocks clk_test]
set_clock_uncertainty -hold 0.05 [get_clocks clk_test]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Select the test clock
# test_mode at 1 sets every clock_mux to clk_core, so clk_test is the only
# clock, and holds both reset requests inactive.
set_case_analysis 1 [get_ports test_mode]

# Set derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Set drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Budget every port against the test clock
# scan_en stays free, so both shift and capture paths are timed.
set test_clock [at_mean_arrival clk_test]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$test_clock -max 10.0 $inputs
set_input_delay {*}$test_clock -min 0.0 $inputs
set_output_delay {*}$test_clock -max 10.0 [all_outputs]
set_output_delay {*}$test_clock -min 0.0 [all_outputs]
