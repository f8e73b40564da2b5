name,figure,value
filter_part,bench_cycles,9502
filter_part,bench_hit_latency_cycles,29
filter_part,bench_hit_pixels_per_kcycle,500
filter_part,bench_taps_per_cycle,2
filter_part,cell_area_um2,3628.17
filter_part,core_area_um2,11202.1
filter_part,die_area_um2,11664
filter_part,excepted_endpoints,0
filter_part,exceptions,2
filter_part,hold_slack_ns,0.003946
filter_part,period_ns,1
filter_part,power_mw,24.6476
filter_part,setup_slack_ns,0.01472
filter_part,synth_cells,25764
filter_part,timed_endpoints,14584
filter_part,wire_length_um,142016
