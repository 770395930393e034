# ------------------------------------------------------------------
# boarfish_voq_members.toml    Main-line bench at another member count
# ------------------------------------------------------------------

# The specification accepts 8 to 16 members with throughput unchanged,
# so the main line's bench and its throughput and latency goals are run
# at other counts too. make bench-members writes each count's design
# description from design.json with only the MEMBERS define changed.
# The derivative's limits also hold its outline as a goal, which a run
# of the RTL alone can't measure, so the bench goals of those limits
# stand here instead of an include of them.
kind    = "block"
kit     = "asap7"
name    = "boarfish_voq_m$members"
design  = "build/bench_m$members/design.json"

[vars]
members = "13"

# The kit's models have the wrong ports or OR their writes
[[macro]]
name  = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# ==================================================================
# Bench goals of the specification
# ==================================================================

# The main line is the 1 GHz part: one enqueue and one dequeue every two
# core cycles, and the specification's 8 or 9 cycles of empty-queue
# latency
[[goal]]
figure = "bench_enqueue_mpps"
min    = 500

[[goal]]
figure = "bench_dequeue_mpps"
min    = 500

# Enqueue to dequeue output on an empty queue
[[goal]]
figure = "bench_empty_latency_cycles"
max    = 9
