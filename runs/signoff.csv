name,figure,value
zincite_itp,bench_cycles,6869
zincite_itp,bench_drain_cycles,1182
zincite_itp,bench_fills_dropped,699
zincite_itp,bench_fills_written,910
zincite_itp,bench_hit_latency_max,4
zincite_itp,bench_idle_end_ns,7617
zincite_itp,bench_idle_start_ns,6505
zincite_itp,bench_l2_reads,459
zincite_itp,bench_load_end_ns,4810
zincite_itp,bench_load_start_ns,2586
zincite_itp,bench_merges_dropped,0
zincite_itp,bench_merges_sent,135
zincite_itp,bench_pde_level_misses,90
zincite_itp,bench_reads_outstanding_mean,3.6
zincite_itp,bench_requests_per_cycle,1
zincite_itp,bench_walks_delta,45
zincite_itp,bench_walks_demand,136
zincite_itp,bench_walks_lookahead,33
zincite_itp,bench_walks_outstanding_max,6
zincite_itp,cell_area_um2,12408.2
zincite_itp,core_area_um2,32253.5
zincite_itp,die_area_um2,33856.4
zincite_itp,hold_slack_ns,0.0147
zincite_itp,period_ns,1.111
zincite_itp,power_mw,39.8182
zincite_itp,setup_slack_ns,0
zincite_itp,synth_cells,72368
zincite_itp,wire_length_um,546842
