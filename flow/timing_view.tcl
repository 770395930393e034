# ------------------------------------------------------------------
# timing_view.tcl    Liberty view of the routed block, one corner
# ------------------------------------------------------------------

source $::env(LAYOUT_BASE)
set out    $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set libs   [dict get [list slow $::env(SLOW_LIBS) fast $::env(FAST_LIBS)] $corner]

foreach lib [concat $libs $::env(MACRO_LIBS)] { read_liberty $lib }
read_db $::env(FINAL_DIR)/final.odb

# The view is written from a copy of the functional constraints without
# port drivers, which would otherwise add their delay to every arc
set constraints $out/constraints_$corner
file delete -force $constraints
file copy -force [file dirname $::env(HANDOFF_SDC)] $constraints
set file [open $constraints/environment.tcl]
set lines [lsearch -all -inline -not -glob [split [read $file] \n] {set_driving_cell *}]
close $file
set file [open $constraints/environment.tcl w]
puts $file [join $lines \n]
close $file

set ::clock_tree_built 1
read_sdc $constraints/[file tail $::env(HANDOFF_SDC)]
set_propagated_clock [all_clocks]
read_spef $out/$::env(DESIGN).spef

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_latency -digits 1
write_timing_model -library_name $::env(DESIGN)_$corner $out/$::env(DESIGN)_$corner.lib
