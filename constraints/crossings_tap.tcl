# ------------------------------------------------------------------
# crossings_tap.tcl    Crossings between TCK and the core clock
# ------------------------------------------------------------------

# BIST start
# The TAP's start request is a level of one TCK cycle that enters a
# core synchronizer. It is bounded to one core cycle, and its hold
# check dropped.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks tck] -to [get_cells *u_start_sync*stage1*]
set_false_path -hold -from [get_clocks tck] -to [get_cells *u_start_sync*stage1*]

# TAP reset seen by the BIST controller
# The TAP's synchronized reset, a TCK register, also enters a core
# synchronizer, which keeps the BIST results through a reset of either
# domain alone. The timer leaves preset and clear arcs out of its paths,
# so trst_n reaches this stage only through the TCK launch, and the
# bound starts at that clock. It is bounded to one core cycle, and its
# hold check dropped.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks tck] -to [get_cells *u_bist_controller*u_tap_reset_sync*stage1*]
set_false_path -hold -from [get_clocks tck] -to [get_cells *u_bist_controller*u_tap_reset_sync*stage1*]

# BIST status
# Each status bit enters its own TCK synchronizer and is static once
# the run is done. It is bounded to one core cycle, and its hold check
# dropped.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_cells *u_status_sync*stage1*]
set_false_path -hold -from [get_clocks clk] -to [get_cells *u_status_sync*stage1*]
