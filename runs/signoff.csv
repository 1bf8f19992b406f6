name,figure,value
dsu_slice,bench_cycles,24154
dsu_slice,bench_l2_reads_four_slices_pct,99.4
dsu_slice,bench_l2_reads_one_slice_pct,49.4
dsu_slice,bench_l2_reads_two_slices_pct,98.5
dsu_slice,bench_l2_writebacks_four_slices_pct,70.3
dsu_slice,bench_l2_writebacks_one_slice_pct,18.6
dsu_slice,bench_l2_writebacks_two_slices_pct,36.9
dsu_slice,bench_load_latency_cycles,9
dsu_slice,bench_resident_rate_pct,100
dsu_slice,bench_virus_end_ns,22126
dsu_slice,bench_virus_expand_pct,93
dsu_slice,bench_virus_l2_pct,29
dsu_slice,bench_virus_response_pct,46
dsu_slice,bench_virus_start_ns,4803
dsu_slice,bench_virus_writeback_pct,19
dsu_slice,cell_area_um2,9878.8
dsu_slice,core_area_um2,20725.5
dsu_slice,die_area_um2,21363.5
dsu_slice,excepted_endpoints,0
dsu_slice,exceptions,10
dsu_slice,hold_slack_ns,0.008206
dsu_slice,period_ns,0.943
dsu_slice,power_mw,42.3322
dsu_slice,setup_slack_ns,0.010179
dsu_slice,synth_cells,54434
dsu_slice,timed_endpoints,78924
dsu_slice,wire_length_um,577091
dsu_top,bench_cycles,24154
dsu_top,bench_l2_reads_four_slices_pct,99.4
dsu_top,bench_l2_reads_one_slice_pct,49.4
dsu_top,bench_l2_reads_two_slices_pct,98.5
dsu_top,bench_l2_writebacks_four_slices_pct,70.3
dsu_top,bench_l2_writebacks_one_slice_pct,18.6
dsu_top,bench_l2_writebacks_two_slices_pct,36.9
dsu_top,bench_load_latency_cycles,9
dsu_top,bench_resident_rate_pct,100
dsu_top,bench_virus_end_ns,22126
dsu_top,bench_virus_expand_pct,93
dsu_top,bench_virus_l2_pct,29
dsu_top,bench_virus_response_pct,46
dsu_top,bench_virus_start_ns,4803
dsu_top,bench_virus_writeback_pct,19
dsu_top,cell_area_um2,9349.89
dsu_top,core_area_um2,114252
dsu_top,die_area_um2,114252
dsu_top,excepted_endpoints,9048
dsu_top,exceptions,17
dsu_top,hold_slack_ns,0.005062
dsu_top,max_delays_ns,10.943
dsu_top,period_ns,0.943
dsu_top,power_mw,202.48
dsu_top,setup_slack_ns,0.000237
dsu_top,synth_cells,39775
dsu_top,timed_endpoints,82735
dsu_top,wire_length_um,981828
