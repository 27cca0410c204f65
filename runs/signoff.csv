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
rce_partition_eco,bench_batch_contexts,6
rce_partition_eco,bench_batch_interval_cycles,70
rce_partition_eco,bench_cycles,175616
rce_partition_eco,bench_partition_event_rate_pct,100
rce_partition_eco,bench_random_event_rate_pct,84.74
rce_partition_eco,cell_area_um2,2596.68
rce_partition_eco,core_area_um2,22258.3
rce_partition_eco,die_area_um2,22927
rce_partition_eco,excepted_endpoints,0
rce_partition_eco,exceptions,2
rce_partition_eco,hold_slack_ns,0.023539
rce_partition_eco,period_ns,0.909
rce_partition_eco,power_mw,55.2847
rce_partition_eco,setup_slack_ns,0.033874
rce_partition_eco,synth_cells,14275
rce_partition_eco,timed_endpoints,17274
rce_partition_eco,wire_length_um,269273
rce_top,batch_step_cycles,64
rce_top,bench_batch_contexts,6
rce_top,bench_batch_interval_cycles,70
rce_top,bench_cycles,175616
rce_top,bench_first_alert_latency_cycles,79
rce_top,bench_partition_event_rate_pct,100
rce_top,bench_random_event_rate_pct,84.74
rce_top,bench_reuse_event_rate_pct,5.94
rce_top,cell_area_um2,4793.63
rce_top,core_area_um2,129041
rce_top,die_area_um2,129911
rce_top,excepted_endpoints,136
rce_top,exceptions,12
rce_top,hold_slack_ns,0.009619
rce_top,max_delays_ns,2.727
rce_top,period_ns,0.909
rce_top,power_mw,248.912
rce_top,setup_slack_ns,0.020856
rce_top,synth_cells,23531
rce_top,timed_endpoints,30142
rce_top,wire_length_um,369130
rce_top_1_2,batch_step_cycles,64
rce_top_1_2,bench_batch_contexts,6
rce_top_1_2,bench_batch_interval_cycles,70
rce_top_1_2,bench_cycles,175680
rce_top_1_2,bench_first_alert_latency_cycles,79
rce_top_1_2,bench_partition_event_rate_pct,100
rce_top_1_2,bench_random_event_rate_pct,84.74
rce_top_1_2,bench_reuse_event_rate_pct,5.94
rce_top_1_2,cell_area_um2,4873.45
rce_top_1_2,core_area_um2,129041
rce_top_1_2,die_area_um2,129911
rce_top_1_2,excepted_endpoints,136
rce_top_1_2,exceptions,12
rce_top_1_2,hold_slack_ns,0.006969
rce_top_1_2,max_delays_ns,2.727
rce_top_1_2,period_ns,0.909
rce_top_1_2,power_mw,249.155
rce_top_1_2,setup_slack_ns,0.01654
rce_top_1_2,synth_cells,23459
rce_top_1_2,timed_endpoints,30146
rce_top_1_2,wire_length_um,371426
rce_top_eco,batch_step_cycles,64
rce_top_eco,bench_batch_contexts,6
rce_top_eco,bench_batch_interval_cycles,70
rce_top_eco,bench_cycles,175616
rce_top_eco,bench_first_alert_latency_cycles,79
rce_top_eco,bench_partition_event_rate_pct,100
rce_top_eco,bench_random_event_rate_pct,84.74
rce_top_eco,bench_reuse_event_rate_pct,5.94
rce_top_eco,cell_area_um2,4871.95
rce_top_eco,core_area_um2,129041
rce_top_eco,die_area_um2,129911
rce_top_eco,excepted_endpoints,136
rce_top_eco,exceptions,12
rce_top_eco,hold_slack_ns,0.006984
rce_top_eco,max_delays_ns,2.727
rce_top_eco,period_ns,0.909
rce_top_eco,power_mw,249.154
rce_top_eco,setup_slack_ns,0.016564
rce_top_eco,synth_cells,23531
rce_top_eco,timed_endpoints,30142
rce_top_eco,wire_length_um,370511
rce_top_repeat,batch_step_cycles,64
rce_top_repeat,bench_batch_contexts,6
rce_top_repeat,bench_batch_interval_cycles,70
rce_top_repeat,bench_cycles,175680
rce_top_repeat,bench_first_alert_latency_cycles,79
rce_top_repeat,bench_partition_event_rate_pct,100
rce_top_repeat,bench_random_event_rate_pct,84.74
rce_top_repeat,bench_reuse_event_rate_pct,5.94
rce_top_repeat,cell_area_um2,4872.96
rce_top_repeat,core_area_um2,129041
rce_top_repeat,die_area_um2,129911
rce_top_repeat,excepted_endpoints,136
rce_top_repeat,exceptions,12
rce_top_repeat,hold_slack_ns,0.006984
rce_top_repeat,max_delays_ns,2.727
rce_top_repeat,period_ns,0.909
rce_top_repeat,power_mw,249.155
rce_top_repeat,setup_slack_ns,0.016014
rce_top_repeat,synth_cells,23512
rce_top_repeat,timed_endpoints,30146
rce_top_repeat,wire_length_um,370941
