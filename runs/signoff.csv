name,figure,value
zincite_itp,bench_cycles,5616
zincite_itp,bench_fills_dropped,174
zincite_itp,bench_fills_written,27
zincite_itp,bench_hit_latency_max,4
zincite_itp,bench_idle_end_ns,6223
zincite_itp,bench_idle_start_ns,5111
zincite_itp,bench_load_end_ns,4728
zincite_itp,bench_load_start_ns,2504
zincite_itp,bench_merges_sent,4
zincite_itp,bench_requests_per_cycle,1
zincite_itp,bench_walks_delta,0
zincite_itp,bench_walks_demand,4
zincite_itp,bench_walks_lookahead,197
zincite_itp,bench_walks_outstanding_max,6
zincite_itp,cell_area_um2,12474.2
zincite_itp,core_area_um2,32253.5
zincite_itp,die_area_um2,33856.4
zincite_itp,hold_slack_ns,0.016122
zincite_itp,period_ns,1.111
zincite_itp,power_mw,37.767
zincite_itp,setup_slack_ns,0
zincite_itp,synth_cells,72368
zincite_itp,wire_length_um,550544
