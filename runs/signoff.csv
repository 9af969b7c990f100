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
voq_scheduler,bench_fabric_clear_last_edge_long,28
voq_scheduler,bench_fabric_clear_last_edge_short,14
voq_scheduler,bench_fabric_train_last_edge,20
voq_scheduler,bench_grant_rate_pct,100
voq_scheduler,bench_handover_clause_longest_run,5
voq_scheduler,bench_handover_clause_misses,0
voq_scheduler,bench_handover_first_gap,0
voq_scheduler,bench_handover_longest_gap,1
voq_scheduler,bench_idle_latency_cycles,6
voq_scheduler,bench_loop_grant_rate_pct,66.7
voq_scheduler,bench_loop_slow_grant_rate_pct,49.9
voq_scheduler,bench_outstanding_early_commands,0
voq_scheduler,bench_prepaid_deficit,-4096
voq_scheduler,bench_priority_wait_worst,5
voq_scheduler,bench_refilled_deep_bytes,857000
voq_scheduler,bench_refilled_deep_fewest_commands,57
voq_scheduler,bench_refilled_mean_bytes,716666
voq_scheduler,bench_round_100_grant_rate_pct,66.7
voq_scheduler,bench_round_12000_grant_rate_pct,66.7
voq_scheduler,bench_round_16383_grant_rate_pct,66.7
voq_scheduler,bench_round_4000_grant_rate_pct,66.7
voq_scheduler,bench_round_8200_grant_rate_pct,66.7
voq_scheduler,bench_round_clause_edges,1156
voq_scheduler,bench_round_clause_misses,0
voq_scheduler,bench_single_grant_rate_pct,79.8
voq_scheduler,bench_spread_dense_grant_rate_pct,100
voq_scheduler,bench_spread_sparse_grant_rate_pct,100
voq_scheduler,bench_summary_worst_command_cycles,9
voq_scheduler,bench_turn_share_odd_ratio,1
voq_scheduler,bench_turn_share_ratio,1
voq_scheduler,bench_turn_share_words_ratio,1
voq_scheduler,bench_weights_byte_ratio,2.001
voq_scheduler,bench_weights_grant_rate_pct,100
voq_scheduler,bench_weights_reset_grant_rate_pct,100
voq_scheduler,bench_words_clause_held_pct,99.8
voq_scheduler,bench_words_grant_rate_pct,100
voq_scheduler,bench_zero_length_fewest_commands,75
voq_scheduler,cell_area_um2,13148.1
voq_scheduler,core_area_um2,24246.7
voq_scheduler,die_area_um2,25692.1
voq_scheduler,excepted_endpoints,44136
voq_scheduler,exceptions,18
voq_scheduler,hold_slack_ns,0.006482
voq_scheduler,max_delays_ns,1.176
voq_scheduler,period_ns,1.176
voq_scheduler,power_mw,75.3731
voq_scheduler,setup_slack_ns,0.025186
voq_scheduler,synth_cells,93470
voq_scheduler,timed_endpoints,52546
voq_scheduler,wire_length_um,1.00557e+06
