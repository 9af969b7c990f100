name,figure,value
voq_scheduler,bench_burst_grant_rate_pct,100
voq_scheduler,bench_class0_grant_rate_pct,100
voq_scheduler,bench_class1_grant_rate_pct,100
voq_scheduler,bench_class2_grant_rate_pct,100
voq_scheduler,bench_class3_grant_rate_pct,100
voq_scheduler,bench_class4_grant_rate_pct,100
voq_scheduler,bench_class5_grant_rate_pct,100
voq_scheduler,bench_class6_grant_rate_pct,100
voq_scheduler,bench_debt_bytes_a,221184
voq_scheduler,bench_debt_bytes_b,221184
voq_scheduler,bench_debt_waiver_latency_cycles,6
voq_scheduler,bench_grant_rate_pct,100
voq_scheduler,bench_idle_latency_cycles,6
voq_scheduler,bench_loop_grant_rate_pct,66.4
voq_scheduler,bench_loop_slow_grant_rate_pct,49.9
voq_scheduler,bench_outstanding_early_commands,0
voq_scheduler,bench_prepaid_deficit,-4096
voq_scheduler,bench_single_grant_rate_pct,77
voq_scheduler,bench_spread_dense_grant_rate_pct,100
voq_scheduler,bench_spread_sparse_grant_rate_pct,100
voq_scheduler,bench_summary_worst_command_cycles,17
voq_scheduler,bench_weights_byte_ratio,2
voq_scheduler,bench_weights_grant_rate_pct,100
voq_scheduler,bench_weights_reset_grant_rate_pct,100
voq_scheduler,bench_words_clause_held_pct,100
voq_scheduler,bench_words_grant_rate_pct,100
voq_scheduler,cell_area_um2,12969.1
voq_scheduler,core_area_um2,24246.7
voq_scheduler,die_area_um2,25692.1
voq_scheduler,excepted_endpoints,33936
voq_scheduler,exceptions,18
voq_scheduler,hold_slack_ns,0.004418
voq_scheduler,max_delays_ns,1.176
voq_scheduler,period_ns,1.176
voq_scheduler,power_mw,73.6909
voq_scheduler,setup_slack_ns,0.032566
voq_scheduler,synth_cells,84045
voq_scheduler,timed_endpoints,48474
voq_scheduler,wire_length_um,862089
