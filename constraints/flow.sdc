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

source $sdc_dir/crossings_func.tcl
source $sdc_dir/crossings_tap.tcl
