# Zincite-ITP, the specification's limits for the block zincite_itp
kind = "block"
kit = "asap7"

# Planned size is about 50,000 cells; this ceiling is twice that
cells = 100000

[limits]
# 3% per rail at 1.25 times full-load power; static drop is linear in current,
# so the run at 1.0 times the workload's power is held to 3% / 1.25
ir_drop_pct = 2.4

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
period_ns = 1.111
uncertainty_ns = [0.008, 0.0333]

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
# Fixed at RTL freeze: the 1.5:1 upright die that 53% starting utilization
# gives for the frozen netlist (150.714 x 224.640 um).
[[goal]]
figure = "die_area_um2"
min = 33800
max = 33900
