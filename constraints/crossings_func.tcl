# ------------------------------------------------------------------
# crossings_func.tcl    Asynchronous resets and the register crossing
# ------------------------------------------------------------------

# ==================================================================
# Asynchronous resets
# ==================================================================

# Core reset
# rst_n is asynchronous and reaches only the first stage of the core
# reset synchronizer. Its delay is bounded to one core cycle and its
# hold check dropped, since the synchronizer takes the metastability.
# The zero input delay only gives the timer a start for the bound.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# TAP reset
# trst_n is asynchronous and clears the TAP reset synchronizer. Its
# delay is bounded to 1.25 ns and its removal check dropped,
# since the synchronizer releases the reset on a TCK edge. The zero
# input delay only gives the timer a start for the bound.
set_input_delay 0 -clock tck [get_ports trst_n]
set_max_delay 1250 -ignore_clock_latency -from [get_ports trst_n] -to [get_clocks tck]
set_false_path -hold -from [get_ports trst_n] -to [get_clocks tck]

# ==================================================================
# Fabric to core
# ==================================================================

# Fabric reset into the core
# ahb_hresetn is an AHB input, but the core takes it through its own
# synchronizer to clear the crossing. That path is bounded to one core
# cycle, and its hold check dropped.
set_max_delay 1250 -ignore_clock_latency -from [get_ports ahb_hresetn] -to [get_cells *u_fabric_reset_sync*stage1*]
set_false_path -hold -from [get_ports ahb_hresetn] -to [get_cells *u_fabric_reset_sync*stage1*]

# Register request and its held transfer
# The request level enters a synchronizer. The address, write flag and
# write data are held from its rise and taken once the synchronized
# request is seen, two core cycles after the first stage. Bounding both
# to one core cycle keeps the data settled before it is taken. Hold is
# dropped, since the core samples them asynchronously.
set request_ends [get_cells {*u_request_sync*stage1* *core_address* *core_write* *core_wdata*}]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks hclk] -to $request_ends
set_false_path -hold -from [get_clocks hclk] -to $request_ends

# ==================================================================
# Core to fabric
# ==================================================================

# Acknowledge, core reset flag and read data
# The acknowledge and the core-in-reset flag enter synchronizers. The
# read data is held from the acknowledge's rise and taken once the
# synchronized acknowledge is seen, two fabric cycles after the first
# stage. Bounding all of them to one core cycle keeps the data settled
# before it is taken. Hold is dropped, since the fabric samples them
# asynchronously.
set acknowledge_ends [get_cells {*u_acknowledge_sync*stage1* *u_core_reset_sync*stage1* *ahb_hrdata*}]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to $acknowledge_ends
set_false_path -hold -from [get_clocks clk] -to $acknowledge_ends
