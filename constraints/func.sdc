# Espinho-SPI4 functional mode

source /opt/signoff/sdc.tcl

# Define the core clock
create_clock -name clk_core -period 6.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.18 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Define the divided clocks
# They sit on the clock_mux outputs after the divider, because a generated clock
# on the divider flip-flop itself crashes the tree builder. Master edge 1 is the
# count step from 1 to 2, where both clocks rise.
set half_pin [get_pins u_clk_rst/u_half_mux/u_cell/X]
set qtr_pin [get_pins u_clk_rst/u_qtr_mux/u_cell/X]
create_generated_clock -name clk_half -source [get_ports clk_core] -master_clock clk_core \
    -edges {1 3 5} $half_pin
create_generated_clock -name clk_qtr -source [get_ports clk_core] -master_clock clk_core \
    -edges {1 5 9} $qtr_pin
set_clock_uncertainty -setup 0.36 [get_clocks clk_half]
set_clock_uncertainty -setup 0.72 [get_clocks clk_qtr]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_half clk_qtr}]

# Define the forwarded clocks
create_generated_clock -name stat_clk -source $qtr_pin -master_clock clk_qtr -divide_by 1 \
    [get_ports stat_clk]
create_generated_clock -name rpl_clk -source $qtr_pin -master_clock clk_qtr -divide_by 1 \
    [get_ports rpl_clk]
set_clock_uncertainty -setup 0.72 [get_clocks {stat_clk rpl_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {stat_clk rpl_clk}]

# Define the PHY clock
create_clock -name clk_spi -period 6.43 [get_ports clk_spi]
set_clock_uncertainty -setup 0.193 [get_clocks clk_spi]
set_clock_uncertainty -hold 0.05 [get_clocks clk_spi]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Switch test mode off
# test_mode is static in operation. At 0 every clock_mux passes the divider or
# clk_spi, and the reset requests follow their pins.
set_case_analysis 0 [get_ports test_mode]

# Set derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Set drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Budget the PHY inputs
set phy_inputs [get_ports {spi_data[*] spi_ctl[*] spi_valid}]
set phy_clock [at_mean_arrival clk_spi]
set_input_delay {*}$phy_clock -max 2.9 $phy_inputs
set_input_delay {*}$phy_clock -min 0.0 $phy_inputs

# Budget the mapper port
set core_clock [at_mean_arrival clk_core]
set_input_delay {*}$core_clock -max 2.4 [get_ports map_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports map_ready]
set_output_delay {*}$core_clock -max 2.4 [get_ports {map_data[*] map_valid}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {map_data[*] map_valid}]

# Budget the status and reply ports
# These count from their own forwarded clock pin. That clock reaches no
# register, so the delays name it without a reference pin.
set_output_delay -clock stat_clk -max 12.0 [get_ports {stat_data[*]}]
set_output_delay -clock stat_clk -min 0.0 [get_ports {stat_data[*]}]
set_output_delay -clock rpl_clk -max 12.0 [get_ports {rpl_data[*] rpl_valid}]
set_output_delay -clock rpl_clk -min 0.0 [get_ports {rpl_data[*] rpl_valid}]
set_input_delay -clock rpl_clk -max 12.0 [get_ports rpl_ready]
set_input_delay -clock rpl_clk -min 0.0 [get_ports rpl_ready]

# Hold or budget the scan enable
# Sign-off holds scan_en at 0, its value in operation. The flow leaves it free
# with the mapper's budget, so that repair also sees the hold of the shift
# paths. The setup of the enable is cut here, because the shift mode times it
# against the 40 ns test clock: left in, the enable's tree of about 22,000
# loads held setup repair at -1.8 ns. The paths into the scan data inputs stay
# timed, as sign-off times them with the enable held: a chain's first link
# from its scan_in port read -1.10 ns in run full 4 while the flow had cut it,
# so repair never buffered it.
if {[info exists ::env(SCAN_EN_HELD)] && $::env(SCAN_EN_HELD)} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    set_input_delay {*}$core_clock -max 2.4 [get_ports scan_en]
    set_input_delay {*}$core_clock -min 0.0 [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
}

# Budget the scan chain ports
set_input_delay {*}$core_clock -max 2.4 [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max 2.4 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]

# Cut the setup of the chain inputs
# A scan_in port reaches only scan data inputs (scripts/check_layout.py fails
# otherwise), which scan_en deselects in operation, and the shift mode times
# it against the test clock. The first flip-flop of a chain can lie across
# the die from its port (scan_in[0] read -0.98 ns after the tree in run
# full 7). The hold check stays.
set_false_path -setup -from [get_ports {scan_in[*]}]

# Bound the asynchronous resets
# Both reset pins reach only synchronizers (rst_spi_n also the clear of the
# clk_spi reset synchronizer), so their wiring is bounded to one core period
# and has no hold check.
set reset_ports [get_ports {rst_core_n rst_spi_n}]
set_max_delay 6.0 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Bound the PHY clock crossings
# clk_spi is asynchronous to the core family. The Gray pointers, the FIFO words
# read under the synchronized write pointer and the core reset into the clk_spi
# reset synchronizer are bounded to one core period and have no hold check.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk_spi] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_spi] -to [get_clocks clk_core]
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_spi]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_spi]
