# ------------------------------------------------------------------
# constraints_view.tcl    Flat constraints of one mode
# ------------------------------------------------------------------

source $::env(LAYOUT_BASE)
set out  $::env(VIEWS_DIR)/sdc
set mode $::env(VIEW_MODE)
file mkdir $out

foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] { read_liberty $lib }
read_db $::env(FINAL_DIR)/final.odb
read_spef $::env(VIEWS_DIR)/$::env(DESIGN).spef

# Port budgets count from the register nearest the mean clock arrival,
# which the file then names as the reference pin of each port delay.
# The parasitics are read again because a load set after them is not
# timed until they are.
set ::clock_tree_built 1
read_sdc [file dirname $::env(FLOW_SDC)]/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_DIR)/$::env(DESIGN).spef

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_sdc -no_timestamp $out/$mode.sdc
