# ------------------------------------------------------------------
# boarfish_voq_1g.limits.toml    Boarfish-VOQ 1 GHz speed grade limits
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"

# Planned size at 16 members, about 60,000 placed cells, as for the
# 800 MHz part
cells = 60000

# ==================================================================
# Power integrity
# ==================================================================

# The specification allows 3% static drop per rail at 1.25 times the
# peak workload's power, so 3% / 1.25 = 2.4% at the workload's own
# power. The macro powers are the specification's 800 MHz figures
# scaled by the clock, 1000 / 800: 5 mW to 6.25 mW and 1.5 mW to
# 1.875 mW, an upper bound, since the accesses at line rate do not
# grow with the clock.
[limits]
ir_drop_pct = 2.4

[power.macro_mw]
fakeram7_2048x39   = 6.25
fakeregfile_128x64 = 1.875

# ==================================================================
# Routing
# ==================================================================

# M8 and M9 carry power only
[routing]
top_layer = "M7"

# ==================================================================
# Clocks
# ==================================================================

# Core clock, 1 GHz, 3% setup uncertainty
[[timing.clock]]
name           = ["clk"]
modes          = ["func", "mbist"]
period_ns      = 1.0
uncertainty_ns = [0.010, 0.030]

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

# The external budgets are the neighbours' launch and the wire between
# the blocks, which a faster core clock does not shorten, so they keep
# the 800 MHz part's figures in ps.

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

# One enqueue and one dequeue every two core cycles at 1 GHz
[[goal]]
figure = "bench_enqueue_mpps"
min    = 500

[[goal]]
figure = "bench_dequeue_mpps"
min    = 500

# Enqueue to dequeue output on an empty queue. The requirement is 11
# cycles; the 1 GHz part keeps the 800 MHz pipeline, whose latency the
# specification gives as 8 or 9 cycles, so an added frame fails here.
[[goal]]
figure = "bench_empty_latency_cycles"
max    = 9

# ==================================================================
# Outline
# ==================================================================

# The 800 MHz part's outline (138.240 x 272.160 um), so that the
# faster part drops into the same place in the chip; it never grows
[[goal]]
figure = "die_area_um2"
max    = 37623.4
