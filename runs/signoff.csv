name,figure,value
zincite_itp,bench_cycles,12651
zincite_itp,bench_drain_cycles,1322
zincite_itp,bench_fills_dropped,699
zincite_itp,bench_fills_written,909
zincite_itp,bench_hit_latency_max,4
zincite_itp,bench_idle_end_ns,5923
zincite_itp,bench_idle_l2_reads,109
zincite_itp,bench_idle_start_ns,4811
zincite_itp,bench_l2_reads,457
zincite_itp,bench_load_end_ns,4810
zincite_itp,bench_load_start_ns,2586
zincite_itp,bench_merges_dropped,0
zincite_itp,bench_merges_sent,135
zincite_itp,bench_pde_level_misses,89
zincite_itp,bench_reads_outstanding_mean,3.6
zincite_itp,bench_requests_per_cycle,0.984
zincite_itp,bench_requests_per_cycle_paced,1
zincite_itp,bench_requests_per_cycle_plain,0.983
zincite_itp,bench_walks_delta,45
zincite_itp,bench_walks_demand,136
zincite_itp,bench_walks_lookahead,32
zincite_itp,bench_walks_outstanding_max,6
zincite_itp,cell_area_um2,12519.5
zincite_itp,core_area_um2,32265.4
zincite_itp,die_area_um2,33868.5
zincite_itp,hold_slack_ns,0.017244
zincite_itp,period_ns,1.111
zincite_itp,power_mw,41.5859
zincite_itp,setup_slack_ns,0
zincite_itp,synth_cells,72893
zincite_itp,wire_length_um,519457
