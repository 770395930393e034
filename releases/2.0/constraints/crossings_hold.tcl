# ------------------------------------------------------------------
# crossings_hold.tcl    Hold checks dropped across the register crossing
# ------------------------------------------------------------------

# The two sides sample each other asynchronously in the functional
# modes, so the hold checks of the crossing are dropped there. The flow
# keeps them, because the scan modes time clk and hclk as one
# synchronous pair and check hold on the same paths.

# Fabric reset into the core synchronizer
set_false_path -hold -from [get_ports ahb_hresetn] -to [get_cells *u_fabric_reset_sync*stage1*]

# Register request and its held transfer
set_false_path -hold -from [get_clocks hclk] -to [get_cells {*u_request_sync*stage1* *core_address* *core_write* *core_wdata*}]

# Acknowledge, core reset flag and read data
set_false_path -hold -from [get_clocks clk] -to [get_cells {*u_acknowledge_sync*stage1* *u_core_reset_sync*stage1* *ahb_hrdata*}]
