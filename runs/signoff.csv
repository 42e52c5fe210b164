name,figure,value
myna_gbf,bench_cycles_per_sample,9.155
myna_gbf,bench_latency_cycles,25
myna_gbf,bench_regen_cycles,328
myna_gbf,cell_area_um2,5700.47
myna_gbf,core_area_um2,14371.2
myna_gbf,die_area_um2,15448.5
myna_gbf,excepted_endpoints,24
myna_gbf,exceptions,11
myna_gbf,hold_slack_ns,0.013196
myna_gbf,max_delays_ns,0.8889
myna_gbf,period_ns,0.888889
myna_gbf,power_mw,76.4978
myna_gbf,setup_slack_ns,0.02973
myna_gbf,synth_cells,31224
myna_gbf,timed_endpoints,24687
myna_gbf,wire_length_um,202098
