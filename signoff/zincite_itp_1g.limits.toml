# Zincite-ITP at 1.0 GHz, the specification's limits for the speed grade zincite_itp_1g
kind = "block"
kit = "asap7"

# Planned size is about 50,000 cells; this ceiling is twice that, as for release 1.0
cells = 100000

[limits]
# 3% per rail at 1.25 times full-load power; static drop is linear in current,
# so the run at 1.0 times the workload's power is held to 3% / 1.25
ir_drop_pct = 2.4
# The SRAMs have typical views only. At 1.0 GHz the read cycle has no room
# left for the gap between 10% and a slow-corner macro, so they are derated
# by the TT-to-SS delay ratio of the kit's own cells (1.43).
typical_view_derate_percent = 43

[routing]
top_layer = "M7"

# CLOCKS
# core_clk* also covers the stagger group clocks that shift mode generates
[[timing.clock]]
name = ["core_clk*"]
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = ["core_clk*"]
modes = ["func", "capture", "mbist"]
period_ns = 1.000
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["fab_clk"]
modes = ["func", "shift", "capture", "mbist"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = ["tck"]
modes = ["func", "shift", "capture", "mbist"]
period_ns = 40.0
uncertainty_ns = [0.008, 1.2]

# PORT BUDGETS
# As specified, in absolute time: the neighbours' flops and wires do not
# get faster with the bin
[[timing.port]]
name = ["ftq_*", "redir_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["itlb_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["l2_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]

[[timing.port]]
name = ["ahb_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Test, TAP and every port in shift mode: half the period of the port's clock
[[timing.port]]
name = ["*"]
modes = ["func", "shift", "capture", "mbist"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6.0

# THROUGHPUT
[[goal]]
figure = "bench_requests_per_cycle"
min = 1.0

[[goal]]
figure = "bench_hit_latency_max"
max = 4

# OUTLINE
# The slot of release 1.0: the same 150.714 x 224.640 um die
[[goal]]
figure = "die_width_um"
min = 150.710
max = 150.718

[[goal]]
figure = "die_height_um"
min = 224.636
max = 224.644
