name,figure,value
begonia_csc,bench_cycles,10128
begonia_csc,bench_drain_config_clear_min_ps,21310
begonia_csc,bench_job_ready_low_cycles,0
begonia_csc,bench_result_latency_max,45
begonia_csc,bench_segments_per_kcycle,1000
begonia_csc,bench_window_cycles,8000
begonia_csc,cell_area_um2,3454.98
begonia_csc,core_area_um2,39473.8
begonia_csc,die_area_um2,105040
begonia_csc,excepted_endpoints,890
begonia_csc,exceptions,10
begonia_csc,hold_slack_ns,0.007178
begonia_csc,max_delays_ns,1.25
begonia_csc,period_ns,1.25
begonia_csc,power_mw,133.969
begonia_csc,setup_slack_ns,0.096579
begonia_csc,synth_cells,13238
begonia_csc,timed_endpoints,26521
begonia_csc,wire_length_um,738980
begonia_csc_900,bench_cycles,10141
begonia_csc_900,bench_drain_config_clear_min_ps,17825
begonia_csc_900,bench_job_ready_low_cycles,0
begonia_csc_900,bench_result_latency_max,45
begonia_csc_900,bench_segments_per_kcycle,1000
begonia_csc_900,bench_window_cycles,8000
begonia_csc_900,cell_area_um2,3483.21
begonia_csc_900,core_area_um2,39473.8
begonia_csc_900,die_area_um2,105040
begonia_csc_900,excepted_endpoints,890
begonia_csc_900,exceptions,10
begonia_csc_900,hold_slack_ns,0.006026
begonia_csc_900,max_delays_ns,1.111
begonia_csc_900,period_ns,1.111
begonia_csc_900,power_mw,149.691
begonia_csc_900,setup_slack_ns,0.073972
begonia_csc_900,synth_cells,13184
begonia_csc_900,timed_endpoints,26521
begonia_csc_900,wire_length_um,729515
csc_tile,bench_cycles,10128
csc_tile,bench_drain_config_clear_min_ps,21310
csc_tile,bench_job_ready_low_cycles,0
csc_tile,bench_result_latency_max,45
csc_tile,bench_segments_per_kcycle,1000
csc_tile,bench_window_cycles,8000
csc_tile,cell_area_um2,4266.36
csc_tile,core_area_um2,6958.74
csc_tile,die_area_um2,7331.52
csc_tile,excepted_endpoints,0
csc_tile,exceptions,4
csc_tile,hold_slack_ns,0.008581
csc_tile,period_ns,1.25
csc_tile,power_mw,4.42635
csc_tile,setup_slack_ns,0.028639
csc_tile,synth_cells,21230
csc_tile,timed_endpoints,24916
csc_tile,wire_length_um,141684
csc_tile_900,bench_cycles,10141
csc_tile_900,bench_drain_config_clear_min_ps,17825
csc_tile_900,bench_job_ready_low_cycles,0
csc_tile_900,bench_result_latency_max,45
csc_tile_900,bench_segments_per_kcycle,1000
csc_tile_900,bench_window_cycles,8000
csc_tile_900,cell_area_um2,4317.47
csc_tile_900,core_area_um2,6958.74
csc_tile_900,die_area_um2,7331.52
csc_tile_900,excepted_endpoints,0
csc_tile_900,exceptions,4
csc_tile_900,hold_slack_ns,0.009749
csc_tile_900,period_ns,1.111
csc_tile_900,power_mw,4.86258
csc_tile_900,setup_slack_ns,0.024148
csc_tile_900,synth_cells,21856
csc_tile_900,timed_endpoints,24916
csc_tile_900,wire_length_um,140017
