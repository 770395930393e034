# ------------------------------------------------------------------
# synth.tcl    Synthesis for the slow corner, registers as written
# ------------------------------------------------------------------

set out $::env(SYNTH_DIR)
file mkdir $out

# ==================================================================
# Libraries
# ==================================================================

# Cells first, since the first library sets the units. Plain flops
# without a scan twin (Q output) are barred so that every core and
# fabric flop can be swapped after the floorplan, and scan flops and
# clock gates come only from the RTL and the swap.
read_liberty {*}$::env(SYNTH_LIBS)
read_liberty {*}$::env(MACRO_LIBS)
set_dont_use [concat $::env(DONT_USE_CELLS) {DFFHQx4_* DFFLQx4_* SDF* ICG*}]
read_lef {*}$::env(LEF_FILES)

set_thread_count $::env(THREADS)

# ==================================================================
# Design
# ==================================================================

# Registers keep the names and values of the RTL, so that sign-off and
# the equivalence check pair them, and constant or equal registers stay.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $::env(DESIGN) -define MEMBERS=$::env(MEMBERS) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(FLOW_SDC)

# ==================================================================
# Synthesis and reports
# ==================================================================

synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate > $out/estimate.txt
report_check_types > $out/limits.txt
write_netlist $out/synth.v
