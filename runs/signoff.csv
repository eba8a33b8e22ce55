name,figure,value
saloum_sync,bench_pilot_latency_cycles,27
saloum_sync,bench_search_cycles,4180
saloum_sync,bench_search_passes,8
saloum_sync,cell_area_um2,1.47153e+06
saloum_sync,core_area_um2,3.85227e+06
saloum_sync,die_area_um2,3.92e+06
saloum_sync,die_aspect_ratio,2
saloum_sync,excepted_endpoints,176
saloum_sync,exceptions,13
saloum_sync,hold_slack_ns,0.079651
saloum_sync,max_delays_ns,48.203
saloum_sync,period_ns,8.203
saloum_sync,power_mw,21.7562
saloum_sync,search_cycles_per_pass,522.5
saloum_sync,setup_slack_ns,0.445954
saloum_sync,synth_cells,73402
saloum_sync,timed_endpoints,55547
saloum_sync,wire_length_um,5.09546e+06
saloum_sync_eco1,bench_pilot_latency_cycles,27
saloum_sync_eco1,bench_search_cycles,4180
saloum_sync_eco1,bench_search_passes,8
saloum_sync_eco1,cell_area_um2,1.53025e+06
saloum_sync_eco1,core_area_um2,3.85227e+06
saloum_sync_eco1,die_area_um2,3.92e+06
saloum_sync_eco1,die_aspect_ratio,2
saloum_sync_eco1,excepted_endpoints,176
saloum_sync_eco1,exceptions,13
saloum_sync_eco1,hold_slack_ns,0.082227
saloum_sync_eco1,max_delays_ns,48.203
saloum_sync_eco1,period_ns,8.203
saloum_sync_eco1,power_mw,24.6204
saloum_sync_eco1,search_cycles_per_pass,522.5
saloum_sync_eco1,setup_slack_ns,0.064936
saloum_sync_eco1,synth_cells,76257
saloum_sync_eco1,timed_endpoints,57210
saloum_sync_eco1,wire_length_um,5.52315e+06
