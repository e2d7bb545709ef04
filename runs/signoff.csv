name,figure,value
lpm_cluster,bench_cycles,16944
lpm_cluster,bench_hot_lookups_per_kcycle,1000
lpm_cluster,bench_latency_cycles,44
lpm_cluster,bench_levels,10
lpm_cluster,bench_lookups_per_kcycle,3893
lpm_cluster,bench_power_window_end_ns,16394
lpm_cluster,bench_power_window_start_ns,13394
lpm_cluster,cell_area_um2,6024.98
lpm_cluster,core_area_um2,348634
lpm_cluster,die_area_um2,360000
lpm_cluster,excepted_endpoints,2137
lpm_cluster,exceptions,13
lpm_cluster,hold_slack_ns,0.004324
lpm_cluster,latency_margin_cycles,3
lpm_cluster,max_delays_ns,11
lpm_cluster,period_ns,1
lpm_cluster,power_mw,401.354
lpm_cluster,setup_slack_ns,0.010381
lpm_cluster,synth_cells,25302
lpm_cluster,timed_endpoints,27189
lpm_cluster,wire_length_um,843467
lpm_tile,bench_cycles,16944
lpm_tile,bench_hot_lookups_per_kcycle,1000
lpm_tile,bench_latency_cycles,44
lpm_tile,bench_levels,10
lpm_tile,bench_lookups_per_kcycle,3893
lpm_tile,bench_power_window_end_ns,16394
lpm_tile,bench_power_window_start_ns,13394
lpm_tile,cell_area_um2,4320.42
lpm_tile,core_area_um2,26328
lpm_tile,die_area_um2,27053
lpm_tile,excepted_endpoints,2581
lpm_tile,exceptions,9
lpm_tile,hold_slack_ns,0.010623
lpm_tile,max_delays_ns,2.5
lpm_tile,period_ns,1
lpm_tile,power_mw,47.1406
lpm_tile,setup_slack_ns,0.01417
lpm_tile,synth_cells,20237
lpm_tile,timed_endpoints,23684
lpm_tile,wire_length_um,253799
