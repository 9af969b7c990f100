name,figure,value
voq_scheduler,bench_burst_grant_rate_pct,100
voq_scheduler,bench_class0_grant_rate_pct,100
voq_scheduler,bench_class1_grant_rate_pct,100
voq_scheduler,bench_class2_grant_rate_pct,100
voq_scheduler,bench_class3_grant_rate_pct,100
voq_scheduler,bench_class4_grant_rate_pct,100
voq_scheduler,bench_class5_grant_rate_pct,100
voq_scheduler,bench_class6_grant_rate_pct,100
voq_scheduler,bench_grant_rate_pct,100
voq_scheduler,bench_idle_latency_cycles,6
voq_scheduler,bench_loop_grant_rate_pct,66.7
voq_scheduler,bench_loop_slow_grant_rate_pct,49.9
voq_scheduler,bench_single_grant_rate_pct,80.8
voq_scheduler,bench_spread_dense_grant_rate_pct,100
voq_scheduler,bench_spread_sparse_grant_rate_pct,100
voq_scheduler,cell_area_um2,10346.2
voq_scheduler,core_area_um2,19841.5
voq_scheduler,die_area_um2,21150.9
voq_scheduler,excepted_endpoints,31900
voq_scheduler,exceptions,18
voq_scheduler,hold_slack_ns,0.009388
voq_scheduler,max_delays_ns,1.176
voq_scheduler,period_ns,1.176
voq_scheduler,power_mw,70.0536
voq_scheduler,setup_slack_ns,0.058016
voq_scheduler,synth_cells,65013
voq_scheduler,timed_endpoints,39040
voq_scheduler,wire_length_um,741476
