# ------------------------------------------------------------------
# port_figures.tcl    Worst slack of each port group
# ------------------------------------------------------------------

set corner $::env(PORT_CORNER)
set libs   [dict get [list slow $::env(SLOW_LIBS) fast $::env(FAST_LIBS)] $corner]

foreach lib [concat $libs $::env(MACRO_LIBS)] { read_liberty $lib }
foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(PORT_DEF)

# Timed as sign-off times it, the parasitics read again for the loads
read_spef $::env(PORT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(PORT_SPEF)

# Worst slack over the ports, and how many of them have a timed path
proc worst {ports side} {
    set slacks {}
    foreach port $ports {
        set from_or_to [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        set end [lindex [find_timing_paths $from_or_to $port -path_delay $side] 0]
        if {$end ne ""} { lappend slacks [expr {[$end slack] * 1e12}] }
    }
    if {[llength $slacks] == 0} { return [list - 0] }
    list [format %.1f [tcl::mathfunc::min {*}$slacks]] [llength $slacks]
}

# The groups of the constraints, by edge
set groups {
    west  enq_inputs  west  enq_outputs
    east  deq_inputs  east  deq_outputs  east  bp_inputs
    north ahb_inputs  north ahb_outputs
    south tap_inputs  south tap_outputs
}
puts [format "%-6s %-6s %-12s %5s %5s %10s %9s" corner edge group ports timed setup_ps hold_ps]
foreach {edge group} $groups {
    set ports [set ::$group]
    lassign [worst $ports max] setup timed
    lassign [worst $ports min] hold
    if {$setup eq "-" || $hold eq "-"} { error "$group has no timed path" }
    puts [format "%-6s %-6s %-12s %5d %5d %10s %9s" $corner $edge $group [llength $ports] $timed $setup $hold]
}
