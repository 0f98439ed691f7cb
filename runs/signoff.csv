name,figure,value
espinho,bench_frame_cycles,192
espinho,bench_input_mbps,9949
espinho,bench_short_packets_per_us,83
espinho,cell_area_um2,2.93013e+06
espinho,core_area_um2,9.73555e+06
espinho,die_area_um2,9.92783e+06
espinho,excepted_endpoints,186
espinho,exceptions,10
espinho,hold_slack_ns,-1.20727
espinho,max_delays_ns,6
espinho,period_ns,6
espinho,power_mw,199.191
espinho,setup_slack_ns,-10.4207
espinho,synth_cells,102101
espinho,timed_endpoints,121377
espinho,wire_length_um,1.15289e+07
