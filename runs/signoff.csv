name,figure,value
alnair_lsu,bench_mix_window_end_ns,6693.12
alnair_lsu,bench_mix_window_start_ns,6318.12
alnair_lsu,bench_peak_accesses_per_cycle,5
alnair_lsu,bench_pop_latency_cycles,7
alnair_lsu,bench_sustained_accesses_per_cycle,4.037
alnair_lsu,cell_area_um2,13516.4
alnair_lsu,core_area_um2,136287
alnair_lsu,die_area_um2,138214
alnair_lsu,die_aspect_ratio,3.5
alnair_lsu,excepted_endpoints,546
alnair_lsu,exceptions,18
alnair_lsu,hold_slack_ns,0.012284
alnair_lsu,max_delays_ns,2.36
alnair_lsu,multicycles,3
alnair_lsu,period_ns,1.25
alnair_lsu,power_mw,180.779
alnair_lsu,setup_slack_ns,0.014381
alnair_lsu,synth_cells,43737
alnair_lsu,timed_endpoints,52191
alnair_lsu,wire_length_um,1.29839e+06
lsu_slice,bench_mix_window_end_ns,6693.12
lsu_slice,bench_mix_window_start_ns,6318.12
lsu_slice,bench_peak_accesses_per_cycle,5
lsu_slice,bench_pop_latency_cycles,7
lsu_slice,bench_sustained_accesses_per_cycle,4.037
lsu_slice,cell_area_um2,3091.47
lsu_slice,core_area_um2,9797.76
lsu_slice,die_area_um2,10231.7
lsu_slice,die_aspect_ratio,1.18605
lsu_slice,excepted_endpoints,0
lsu_slice,exceptions,2
lsu_slice,hold_slack_ns,0.007847
lsu_slice,period_ns,1.25
lsu_slice,power_mw,26.4926
lsu_slice,setup_slack_ns,0.046441
lsu_slice,synth_cells,14886
lsu_slice,timed_endpoints,15738
lsu_slice,wire_length_um,158622
