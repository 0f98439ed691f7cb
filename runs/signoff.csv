name,figure,value
espinho,bench_frame_cycles,192
espinho,bench_input_mbps,9953
espinho,bench_short_packets_per_us,83
espinho,cell_area_um2,2.89015e+06
espinho,core_area_um2,9.73555e+06
espinho,die_area_um2,9.92783e+06
espinho,excepted_endpoints,182
espinho,exceptions,10
espinho,hold_slack_ns,0.002006
espinho,max_delays_ns,6
espinho,period_ns,6
espinho,power_mw,168.53
espinho,setup_slack_ns,-0.718606
espinho,synth_cells,103127
espinho,timed_endpoints,124738
espinho,wire_length_um,1.0572e+07
