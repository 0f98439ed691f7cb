name,figure,value
espinho,bench_frame_cycles,192
espinho,bench_input_mbps,9949
espinho,bench_short_packets_per_us,83
espinho,synth_cells,102101
