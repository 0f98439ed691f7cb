name,figure,value
espinho,bench_frame_cycles,192
espinho,bench_input_mbps,9938
espinho,bench_input_mbps_lowest,9938
espinho,bench_input_mbps_start_1,9953
espinho,bench_input_mbps_start_2,9951
espinho,bench_input_mbps_start_3,9953
espinho,bench_input_mbps_start_4,9951
espinho,bench_input_mbps_start_5,9953
espinho,bench_input_mbps_start_6,9938
espinho,bench_input_mbps_start_7,9953
espinho,bench_input_mbps_start_8,9950
espinho,bench_short_packets_per_us,83
espinho,cell_area_um2,2.89015e+06
espinho,core_area_um2,9.73555e+06
espinho,die_area_um2,9.92783e+06
espinho,excepted_endpoints,182
espinho,exceptions,10
espinho,hold_slack_ns,0.002006
espinho,max_delays_ns,6
espinho,period_ns,6
espinho,power_mw,163.521
espinho,setup_slack_ns,-0.718606
espinho,synth_cells,103127
espinho,timed_endpoints,124738
espinho,wire_length_um,1.0572e+07
