name,figure,value
espinho,bench_frame_cycles,192
espinho,bench_input_mbps,9953
espinho,bench_short_packets_per_us,83
espinho,cell_area_um2,2.87492e+06
espinho,core_area_um2,9.73555e+06
espinho,die_area_um2,9.92783e+06
espinho,excepted_endpoints,180
espinho,exceptions,10
espinho,hold_slack_ns,0.013422
espinho,max_delays_ns,6
espinho,period_ns,6
espinho,power_mw,167.041
espinho,setup_slack_ns,-0.567465
espinho,synth_cells,102890
espinho,timed_endpoints,124701
espinho,wire_length_um,1.05786e+07
