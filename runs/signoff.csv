name,figure,value
myna_gbf,bench_cycles_per_sample,9.155
myna_gbf,bench_latency_cycles,25
myna_gbf,bench_regen_cycles,329
myna_gbf,cell_area_um2,5724.68
myna_gbf,core_area_um2,14371.2
myna_gbf,die_area_um2,15448.5
myna_gbf,excepted_endpoints,24
myna_gbf,exceptions,11
myna_gbf,hold_slack_ns,0.012255
myna_gbf,max_delays_ns,0.8889
myna_gbf,period_ns,0.888889
myna_gbf,power_mw,76.5725
myna_gbf,setup_slack_ns,0.02973
myna_gbf,synth_cells,31428
myna_gbf,timed_endpoints,24774
myna_gbf,wire_length_um,203468
myna_gbf-compact,bench_cycles_per_sample,9.155
myna_gbf-compact,bench_latency_cycles,25
myna_gbf-compact,bench_regen_cycles,329
myna_gbf-compact,cell_area_um2,6493.54
myna_gbf-compact,core_area_um2,12484.3
myna_gbf-compact,die_area_um2,13489.9
myna_gbf-compact,excepted_endpoints,24
myna_gbf-compact,exceptions,11
myna_gbf-compact,hold_slack_ns,0.012984
myna_gbf-compact,max_delays_ns,0.8889
myna_gbf-compact,period_ns,0.888889
myna_gbf-compact,power_mw,43.2532
myna_gbf-compact,setup_slack_ns,0.030212
myna_gbf-compact,synth_cells,32174
myna_gbf-compact,timed_endpoints,30961
myna_gbf-compact,wire_length_um,229360
myna_gbf-grade,bench_cycles_per_sample,9.155
myna_gbf-grade,bench_latency_cycles,26
myna_gbf-grade,bench_regen_cycles,329
myna_gbf-grade,cell_area_um2,6447.39
myna_gbf-grade,core_area_um2,14371.2
myna_gbf-grade,die_area_um2,15448.5
myna_gbf-grade,excepted_endpoints,24
myna_gbf-grade,exceptions,11
myna_gbf-grade,hold_slack_ns,0.00985
myna_gbf-grade,max_delays_ns,0.8138
myna_gbf-grade,period_ns,0.8138
myna_gbf-grade,power_mw,84.0449
myna_gbf-grade,setup_slack_ns,0.007396
myna_gbf-grade,synth_cells,35136
myna_gbf-grade,timed_endpoints,28053
myna_gbf-grade,wire_length_um,228755
myna_gbf-grade21,bench_cycles_per_sample,9.155
myna_gbf-grade21,bench_latency_cycles,26
myna_gbf-grade21,bench_regen_cycles,329
myna_gbf-grade21,cell_area_um2,6447.39
myna_gbf-grade21,core_area_um2,14371.2
myna_gbf-grade21,die_area_um2,15448.5
myna_gbf-grade21,excepted_endpoints,24
myna_gbf-grade21,exceptions,11
myna_gbf-grade21,hold_slack_ns,0.00985
myna_gbf-grade21,max_delays_ns,0.8138
myna_gbf-grade21,period_ns,0.8138
myna_gbf-grade21,power_mw,84.045
myna_gbf-grade21,setup_slack_ns,0.007396
myna_gbf-grade21,synth_cells,35013
myna_gbf-grade21,timed_endpoints,28053
myna_gbf-grade21,wire_length_um,228823
myna_gbf-grade22,bench_cycles_per_sample,9.155
myna_gbf-grade22,bench_latency_cycles,26
myna_gbf-grade22,bench_regen_cycles,329
myna_gbf-grade22,cell_area_um2,7080.25
myna_gbf-grade22,core_area_um2,14371.2
myna_gbf-grade22,die_area_um2,15448.5
myna_gbf-grade22,excepted_endpoints,24
myna_gbf-grade22,exceptions,11
myna_gbf-grade22,hold_slack_ns,0.008875
myna_gbf-grade22,max_delays_ns,0.8138
myna_gbf-grade22,period_ns,0.8138
myna_gbf-grade22,power_mw,47.2119
myna_gbf-grade22,setup_slack_ns,0.013981
myna_gbf-grade22,synth_cells,36257
myna_gbf-grade22,timed_endpoints,34241
myna_gbf-grade22,wire_length_um,248869
myna_gbf-lowpower,bench_cycles_per_sample,9.155
myna_gbf-lowpower,bench_latency_cycles,25
myna_gbf-lowpower,bench_regen_cycles,329
myna_gbf-lowpower,cell_area_um2,6599.97
myna_gbf-lowpower,core_area_um2,14371.2
myna_gbf-lowpower,die_area_um2,15448.5
myna_gbf-lowpower,excepted_endpoints,24
myna_gbf-lowpower,exceptions,11
myna_gbf-lowpower,hold_slack_ns,0.010951
myna_gbf-lowpower,max_delays_ns,0.8889
myna_gbf-lowpower,period_ns,0.888889
myna_gbf-lowpower,power_mw,43.6385
myna_gbf-lowpower,setup_slack_ns,0.030982
myna_gbf-lowpower,synth_cells,32658
myna_gbf-lowpower,timed_endpoints,30962
myna_gbf-lowpower,wire_length_um,229596
myna_gbf-taps72,bench_cycles_per_sample,9.155
myna_gbf-taps72,bench_latency_cycles,28
myna_gbf-taps72,bench_regen_cycles,364
myna_gbf-taps72,cell_area_um2,7051.53
myna_gbf-taps72,core_area_um2,17905.8
myna_gbf-taps72,die_area_um2,19106.1
myna_gbf-taps72,excepted_endpoints,24
myna_gbf-taps72,exceptions,11
myna_gbf-taps72,hold_slack_ns,0.010091
myna_gbf-taps72,max_delays_ns,0.8889
myna_gbf-taps72,period_ns,0.888889
myna_gbf-taps72,power_mw,48.0858
myna_gbf-taps72,setup_slack_ns,0.031827
myna_gbf-taps72,synth_cells,35515
myna_gbf-taps72,timed_endpoints,34326
myna_gbf-taps72,wire_length_um,262678
