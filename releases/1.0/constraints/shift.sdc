# ------------------------------------------------------------------
# shift.sdc    Scan shift mode constraints
# ------------------------------------------------------------------

set sdc_dir [file dirname [info script]]
source $sdc_dir/clocks_scan.tcl
source $sdc_dir/ports.tcl

# Mode select
# Scan mode and scan enable are held high while the chains shift.
set_case_analysis 1 $scan_controls

source $sdc_dir/environment.tcl
source $sdc_dir/budgets_scan.tcl
source $sdc_dir/crossings_tap.tcl
