# ------------------------------------------------------------------
# capture.sdc    Scan capture mode constraints
# ------------------------------------------------------------------

set sdc_dir [file dirname [info script]]
source $sdc_dir/clocks_scan.tcl
source $sdc_dir/ports.tcl

# Mode select
# Scan mode is held high and scan enable low for the capture cycle.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source $sdc_dir/environment.tcl
source $sdc_dir/budgets_scan.tcl
source $sdc_dir/crossings_tap.tcl
