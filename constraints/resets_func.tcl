# ------------------------------------------------------------------
# resets_func.tcl    Asynchronous resets of the functional modes
# ------------------------------------------------------------------

# Core reset
# rst_n is asynchronous and reaches only the first stage of the core
# reset synchronizer. Its delay is bounded to one core cycle and its
# hold check dropped, since the synchronizer takes the metastability.
# The zero input delay only gives the timer a start for the bound.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# TAP reset
# trst_n is asynchronous and clears the TAP reset synchronizer. Its
# delay is bounded to one core cycle and its removal check dropped,
# since the synchronizer releases the reset on a TCK edge. The zero
# input delay only gives the timer a start for the bound.
set_input_delay 0 -clock tck [get_ports trst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports trst_n] -to [get_clocks tck]
set_false_path -hold -from [get_ports trst_n] -to [get_clocks tck]
