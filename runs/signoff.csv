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
rce_top,batch_step_cycles,64
rce_top,bench_batch_contexts,6
rce_top,bench_batch_interval_cycles,70
rce_top,bench_cycles,175616
rce_top,bench_first_alert_latency_cycles,79
rce_top,bench_partition_event_rate_pct,100
rce_top,bench_random_event_rate_pct,84.74
rce_top,bench_reuse_event_rate_pct,5.94
rce_top,cell_area_um2,5168.86
rce_top,core_area_um2,129041
rce_top,die_area_um2,129911
rce_top,excepted_endpoints,136
rce_top,exceptions,12
rce_top,hold_slack_ns,0.019563
rce_top,max_delays_ns,2.727
rce_top,period_ns,0.909
rce_top,power_mw,248.987
rce_top,setup_slack_ns,0.01236
rce_top,synth_cells,23459
rce_top,timed_endpoints,30142
rce_top,wire_length_um,374516
