name,figure,value
saloum_sync,bench_pilot_latency_cycles,27
saloum_sync,bench_search_cycles,4195
saloum_sync,bench_search_passes,8
saloum_sync,cell_area_um2,1.51153e+06
saloum_sync,core_area_um2,3.85227e+06
saloum_sync,die_area_um2,3.92e+06
saloum_sync,die_aspect_ratio,2
saloum_sync,excepted_endpoints,178
saloum_sync,exceptions,13
saloum_sync,hold_slack_ns,0.104357
saloum_sync,max_delays_ns,48.203
saloum_sync,period_ns,8.203
saloum_sync,power_mw,29.6171
saloum_sync,search_cycles_per_pass,524.375
saloum_sync,setup_slack_ns,0.31131
saloum_sync,synth_cells,81747
saloum_sync,timed_endpoints,52539
saloum_sync,wire_length_um,5.44524e+06
