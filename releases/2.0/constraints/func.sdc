# ------------------------------------------------------------------
# func.sdc    Functional mode constraints
# ------------------------------------------------------------------

set sdc_dir [file dirname [info script]]
source $sdc_dir/clocks_func.tcl
source $sdc_dir/ports.tcl

# Mode select
# Scan mode and scan enable are held low in the functional mode.
set_case_analysis 0 $scan_controls

# Scan inputs
# The scan inputs are parked low outside the scan modes. The scan
# flip-flops ignore them while scan enable is low, but the timer still
# checks setup at their scan inputs.
set_case_analysis 0 $scan_inputs

source $sdc_dir/environment.tcl
source $sdc_dir/budgets_func.tcl
source $sdc_dir/resets_func.tcl
source $sdc_dir/crossings_func.tcl
source $sdc_dir/crossings_hold.tcl
source $sdc_dir/crossings_tap.tcl
