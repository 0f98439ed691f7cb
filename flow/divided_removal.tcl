# Removal into the divided clocks, left to sign-off

# Leave removal into clk_half and clk_qtr out of the flow's hold repair
# With both corners loaded, the fast-corner check takes the slow corner's
# delay of the divider and its mux into the divided clocks' latency (0.73 ns
# late at the clk_qtr mux after the tree), so hold repair strung delay cells
# on the reset release paths and recovery read -0.31 ns at the slow corner.
# Sign-off times removal one corner at a time from constraints/func.sdc.
set divided_registers [all_registers -clock [get_clocks {clk_half clk_qtr}]]
set divided_resets [get_pins -of_objects $divided_registers -filter "lib_pin_name == RESET_B"]
set_false_path -hold -from [get_clocks clk_core] -to $divided_resets
utl::info FLW 93 "Removal checks from clk_core to [llength $divided_resets] reset pins of clk_half and clk_qtr left to sign-off"
