name,figure,value
saloum_sync,bench_pilot_latency_cycles,27
saloum_sync,bench_search_cycles,4195
saloum_sync,bench_search_passes,8
saloum_sync,cell_area_um2,1.43097e+06
saloum_sync,core_area_um2,3.85227e+06
saloum_sync,die_area_um2,3.92e+06
saloum_sync,die_aspect_ratio,2
saloum_sync,excepted_endpoints,176
saloum_sync,exceptions,13
saloum_sync,hold_slack_ns,0.052294
saloum_sync,max_delays_ns,48.203
saloum_sync,period_ns,8.203
saloum_sync,power_mw,23.0602
saloum_sync,search_cycles_per_pass,524.375
saloum_sync,setup_slack_ns,0.487779
saloum_sync,synth_cells,77936
saloum_sync,timed_endpoints,51096
saloum_sync,wire_length_um,5.13425e+06
