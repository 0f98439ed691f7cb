# Espinho-SPI4, flat block: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 180000                     # ceiling: twice the planned size, corrected at RTL freeze to the
                                   # frozen RTL's 89,166 logic cells (first estimate 31,000)

[limits]
ir_drop_pct = 3.0                  # static drop on each rail

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # grid on Metal5 and TopMetal1; TopMetal2 is the chip's

# Clocks, functional mode
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 6.0
uncertainty_ns = [0.05, 0.18]

[[timing.clock]]
name = ["clk_half*"]
modes = ["func"]
period_ns = 12.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = ["clk_qtr*", "stat_clk", "rpl_clk"]
modes = ["func"]
period_ns = 24.0
uncertainty_ns = [0.05, 0.72]

[[timing.clock]]
name = ["clk_spi"]
modes = ["func"]
period_ns = 6.43
uncertainty_ns = [0.05, 0.193]

# Clocks, scan shift: one test clock at 25 MHz, dividers bypassed
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Port budgets, functional mode
[[timing.port]]
name = ["spi_*"]
modes = ["func"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = ["map_*"]
modes = ["func"]
input_ns = [0.0, 2.4]
output_ns = [0.0, 2.4]

[[timing.port]]
name = ["stat_*", "rpl_*"]
modes = ["func"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

# Port budgets, scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Drivers and loads, every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Throughput, from the testbench's workload run
[[goal]]
figure = "bench_frame_cycles"      # FIGURE frame_cycles: a 1,518-byte frame, map_ready high
max = 192

[[goal]]
figure = "bench_input_mbps"        # FIGURE input_mbps: SPI-4.2 input held, frames of 256 bytes and up
min = 9950

# Outline, fixed at RTL freeze: die 3,851.04 x 2,577.96 um, 3:2, 52% utilization
[[goal]]
figure = "die_area_um2"
max = 9927828
