# ------------------------------------------------------------------
# crossings_func.tcl    Register crossing between fabric and core
# ------------------------------------------------------------------

# ==================================================================
# Fabric to core
# ==================================================================

# Fabric reset into the core
# ahb_hresetn is an AHB input, but the core takes it through its own
# two-stage synchronizer to clear the crossing, so the core needs it
# settled only within a fabric cycle. The path is bounded to one fabric
# period after the input delay.
set_max_delay 2500 -ignore_clock_latency -from [get_ports ahb_hresetn] -to [get_cells *u_fabric_reset_sync*stage1*]

# Register request and its held transfer
# The request level enters a synchronizer. The address, write flag and
# write data are held from its rise and taken once the synchronized
# request is seen, two core cycles after the first stage. Bounding both
# to one core cycle keeps the data settled before it is taken.
set request_ends [get_cells {*u_request_sync*stage1* *core_address* *core_write* *core_wdata*}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to $request_ends

# ==================================================================
# Core to fabric
# ==================================================================

# Acknowledge, core reset flag and read data
# The acknowledge and the core-in-reset flag enter synchronizers. The
# read data is held from the acknowledge's rise and taken once the
# synchronized acknowledge is seen, two fabric cycles after the first
# stage. Bounding all of them to one core cycle keeps the data settled
# before it is taken.
set acknowledge_ends [get_cells {*u_acknowledge_sync*stage1* *u_core_reset_sync*stage1* *ahb_hrdata*}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to $acknowledge_ends
