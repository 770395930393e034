# ------------------------------------------------------------------
# boarfish_voq_eco2.limits.toml    Boarfish-VOQ ECO 2 specification limits
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"

# Planned size at 16 members, about 60,000 placed cells: the sizing
# runs' 55,061 placed cells before the clock tree, with the clock tree,
# hold buffers and spare cells
cells = 60000

# ==================================================================
# Power integrity
# ==================================================================

# The specification allows 3% static drop per rail at 1.25 times the
# peak workload's power. Static drop scales with current, so the
# limit at the workload's own power is 3% / 1.25 = 2.4%.
[limits]
ir_drop_pct = 2.4

[power.macro_mw]
fakeram7_2048x39   = 5.0
fakeregfile_128x64 = 1.5

# ==================================================================
# Routing
# ==================================================================

# M8 and M9 carry power only
[routing]
top_layer = "M7"

# ==================================================================
# Clocks
# ==================================================================

# Core clock, 800 MHz
[[timing.clock]]
name           = ["clk"]
modes          = ["func", "mbist"]
period_ns      = 1.25
uncertainty_ns = [0.010, 0.0375]

# Fabric clock, 400 MHz
[[timing.clock]]
name           = ["hclk"]
modes          = ["func", "mbist"]
period_ns      = 2.5
uncertainty_ns = [0.010, 0.075]

# TCK, 50 MHz in every mode
[[timing.clock]]
name           = ["tck"]
modes          = ["func", "mbist", "shift", "capture"]
period_ns      = 20.0
uncertainty_ns = [0.010, 0.600]

# Scan shift and capture, 100 MHz on the core and fabric clocks
[[timing.clock]]
name           = ["clk", "hclk"]
modes          = ["shift", "capture"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.300]

# ==================================================================
# Port budgets
# ==================================================================

# West edge, enqueue
[[timing.port]]
name      = ["enq_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

# East edge, dequeue and credit return
[[timing.port]]
name      = ["deq_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.600]
output_ns = [0.0, 0.625]

# East edge, backpressure messages
[[timing.port]]
name      = ["bp_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.680]

# North edge, AHB-Lite
[[timing.port]]
name      = ["ahb_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 1.100]
output_ns = [0.0, 1.100]

# South edge, TAP, with the TDO enable
[[timing.port]]
name      = ["tms", "tdi", "tdo*"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]

# South edge, scan; in the scan modes every other port is strobed
# by the tester with the same timing
[[timing.port]]
name      = ["*"]
modes     = ["shift", "capture"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads at every port, clocks included
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# ==================================================================
# Throughput and latency
# ==================================================================

# One enqueue and one dequeue every two core cycles
[[goal]]
figure = "bench_enqueue_mpps"
min    = 400

[[goal]]
figure = "bench_dequeue_mpps"
min    = 400

# Enqueue to dequeue output on an empty queue
[[goal]]
figure = "bench_empty_latency_cycles"
max    = 11

# ==================================================================
# Outline
# ==================================================================

# Frozen at RTL freeze from 54% utilization with the height twice the
# width (138.240 x 272.160 um); it never grows
[[goal]]
figure = "die_area_um2"
max    = 37623.4
