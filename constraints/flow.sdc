# ------------------------------------------------------------------
# flow.sdc    Constraints for synthesis, placement and routing
# ------------------------------------------------------------------

set sdc_dir [file dirname [info script]]
source $sdc_dir/clocks_func.tcl
source $sdc_dir/ports.tcl
source $sdc_dir/environment.tcl
source $sdc_dir/budgets_func.tcl

# Scan ports at the core clock
# Scan mode and scan enable stay free here, so that shift paths get
# hold repair. The scan ports are timed against the core clock with no
# outside delay, which is tighter than the tester's 4 ns at 100 MHz.
set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -max 0 [concat $scan_inputs $scan_controls]
set_input_delay  {*}$outside -min 0 [concat $scan_inputs $scan_controls]
set_output_delay {*}$outside -max 0 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# Reset ports
# rst_n and trst_n keep the bounds of the functional modes, but their
# minimum input delays are those of the scan modes, where the tester
# drives both synchronously, and their hold and removal checks stay,
# so that hold repair covers the scan modes too.
set_input_delay  {*}[at_mean_arrival clk] -max 0 [get_ports rst_n]
set_input_delay  {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_input_delay  {*}[at_mean_arrival tck] -max 0 [get_ports trst_n]
set_input_delay  {*}[at_mean_arrival tck] -min 0 [get_ports trst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports trst_n] -to [get_clocks tck]

source $sdc_dir/crossings_func.tcl
source $sdc_dir/crossings_tap.tcl

# Hold margin between the core and fabric clocks
# The scan modes time clk and hclk as one synchronous pair, but the chip
# delivers them through separate trees that may differ by 60 ps. Hold
# repair therefore sees 60 ps more uncertainty on the paths between the
# two, so that capture holds with either clock late.
set_clock_uncertainty -hold 70 -from [get_clocks clk]  -to [get_clocks hclk]
set_clock_uncertainty -hold 70 -from [get_clocks hclk] -to [get_clocks clk]
