name,figure,value
rce_partition,bench_batch_contexts,6
rce_partition,bench_batch_interval_cycles,70
rce_partition,bench_cycles,175616
rce_partition,bench_partition_event_rate_pct,100
rce_partition,bench_random_event_rate_pct,84.74
rce_partition,cell_area_um2,2546.12
rce_partition,core_area_um2,22258.3
rce_partition,die_area_um2,22927
rce_partition,excepted_endpoints,0
rce_partition,exceptions,2
rce_partition,hold_slack_ns,0.014714
rce_partition,period_ns,0.909
rce_partition,power_mw,55.2532
rce_partition,setup_slack_ns,0.068392
rce_partition,synth_cells,14275
rce_partition,timed_endpoints,17274
rce_partition,wire_length_um,268056
