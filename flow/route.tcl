# ------------------------------------------------------------------
# route.tcl    Global route, then detailed route
# ------------------------------------------------------------------

source $::env(LAYOUT_BASE)
set out $::env(ROUTE_DIR)
file mkdir $out

define_corners slow fast
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] { read_liberty -corner slow $lib }
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] { read_liberty -corner fast $lib }
read_db $::env(CTS_DIR)/cts.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(ROUTE_THREADS)

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
set_dont_use [concat $::env(DONT_USE_CELLS) {DFFHQx4_* DFFLQx4_* SDF* ICG* DLL* DHL*}]

# ==================================================================
# Global route
# ==================================================================

# Detailed routing starts only from a global route without overflow
if {[catch {global_route -congestion_report_file $out/congestion.rpt} message]} {
    puts "Global route: $message"
    error "global route overflows, map in $out/congestion.rpt"
}

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair on global-route wires, then route the changed nets again
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $out/congestion_repaired.rpt

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -digits 1 > $out/grt_worst_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/grt_hold_paths.rpt
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area

write_db $out/grt.odb

# ==================================================================
# Detailed route
# ==================================================================

lassign [split $signal_layers -] bottom_layer top_layer

# The router can stop with a few knots left, and a further call goes on
# from its wires
proc route_violations {report} {
    if {![file exists $report]} { error "the router wrote no report $report" }
    set file [open $report]
    set count [llength [lsearch -all [split [read $file] \n] "*violation type:*"]]
    close $file
    return $count
}

set route_calls 3
for {set call 1} {$call <= $route_calls} {incr call} {
    file delete $out/route_drc.rpt
    detailed_route -output_drc $out/route_drc.rpt \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
    set violations [route_violations $out/route_drc.rpt]
    puts "Detailed route call $call: $violations violations"
    if {$violations == 0} break
}
puts "Routing violations: $violations"

write_db  $out/route.odb
write_def $out/route.def
if {$violations > 0} { error "$violations routing violations, listed in $out/route_drc.rpt" }
