name,figure,value
lsu_slice,bench_mix_window_end_ns,6693.12
lsu_slice,bench_mix_window_start_ns,6318.12
lsu_slice,bench_peak_accesses_per_cycle,5
lsu_slice,bench_pop_latency_cycles,7
lsu_slice,bench_sustained_accesses_per_cycle,4.037
lsu_slice,cell_area_um2,3060.25
lsu_slice,core_area_um2,9797.76
lsu_slice,die_area_um2,10231.7
lsu_slice,excepted_endpoints,0
lsu_slice,exceptions,2
lsu_slice,hold_slack_ns,0.006474
lsu_slice,period_ns,1.25
lsu_slice,power_mw,26.4488
lsu_slice,setup_slack_ns,0.023562
lsu_slice,synth_cells,14883
lsu_slice,timed_endpoints,15738
lsu_slice,wire_length_um,156507
