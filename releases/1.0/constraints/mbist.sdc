# ------------------------------------------------------------------
# mbist.sdc    Memory BIST mode constraints
# ------------------------------------------------------------------

set sdc_dir [file dirname [info script]]
source $sdc_dir/clocks_func.tcl
source $sdc_dir/ports.tcl

# Mode select
# Scan mode and scan enable are held low while BIST runs.
set_case_analysis 0 $scan_controls

# Scan inputs
# The scan inputs are parked low outside the scan modes. The scan
# flip-flops ignore them while scan enable is low, but the timer still
# checks setup at their scan inputs.
set_case_analysis 0 $scan_inputs

# Collar select
# The BIST mode register of the controller selects the collars, which
# then drive every macro. Its inverted output is held low, which is
# the register holding 1, so only the collars' paths into the macros
# are timed.
set_case_analysis 0 [get_pins {u_bist_controller.bist_mode$*/QN}]

source $sdc_dir/environment.tcl
source $sdc_dir/budgets_func.tcl
source $sdc_dir/resets_func.tcl
source $sdc_dir/crossings_func.tcl
source $sdc_dir/crossings_hold.tcl
source $sdc_dir/crossings_tap.tcl
