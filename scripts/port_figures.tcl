# ------------------------------------------------------------------
# port_figures.tcl    Worst slack of each port group
# ------------------------------------------------------------------

set corner $::env(PORT_CORNER)
set libs   [dict get [list slow $::env(SLOW_LIBS) fast $::env(FAST_LIBS)] $corner]

foreach lib [concat $libs $::env(MACRO_LIBS)] { read_liberty $lib }
foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(PORT_DEF)
source [file join [file dirname [info script]] parasitics.tcl]

# Parasitics before the constraints, whose port budgets read clock
# arrivals, and again after their port loads
read_spef $::env(PORT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_whole_spef $::env(PORT_SPEF)

# Worst slack over the ports or pins, and how many of them have a timed
# path: from an input, to an output or a macro input, through a macro output
proc worst {pins side} {
    set slacks {}
    foreach pin $pins {
        if {[get_property $pin is_port]} {
            set option [expr {[get_property $pin direction] eq "input" ? "-from" : "-to"}]
        } else {
            set option [expr {[get_property $pin direction] eq "output" ? "-through" : "-to"}]
        }
        set end [lindex [find_timing_paths $option $pin -path_delay $side] 0]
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
# The macros' data pins, whose timing rests on typical views
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [sta::db_inst_to_sta $inst] }
}
set macro_outputs [get_pins -of_objects $macros -filter "direction == output"]
set macro_inputs  [lmap pin [get_pins -of_objects $macros -filter "direction == input"] {
    expr {[get_property $pin is_clock] ? [continue] : $pin}
}]
lappend groups inside macro_outputs inside macro_inputs

puts [format "%-6s %-6s %-13s %5s %5s %10s %9s" corner edge group pins timed setup_ps hold_ps]
foreach {edge group} $groups {
    set ports [set ::$group]
    lassign [worst $ports max] setup timed
    lassign [worst $ports min] hold
    if {$setup eq "-" || $hold eq "-"} { error "$group has no timed path" }
    puts [format "%-6s %-6s %-13s %5d %5d %10s %9s" $corner $edge $group [llength $ports] $timed $setup $hold]
}

# ==================================================================
# Clock arrival at the port registers
# ==================================================================

# The registers behind each port of the core clock, with the earliest
# and latest arrival of the clock at their pins and the spread between
# them, early against late
proc port_register_clocks {ports} {
    set clock_pins {}
    foreach port $ports {
        if {[get_property $port direction] eq "input"} {
            set ends [get_fanout -from $port -endpoints_only -flat]
        } else {
            set ends [get_fanin -to $port -startpoints_only -flat]
        }
        foreach pin $ends {
            if {[get_property $pin is_port]} continue
            foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock == 1"] {
                lappend clock_pins [get_full_name $clock_pin]
            }
        }
    }
    lsort -unique $clock_pins
}

puts [format "%-7s %-6s %-6s %-13s %9s %11s %9s %9s" arrival corner edge group registers earliest_ps latest_ps spread_ps]
foreach {edge group} {west enq_inputs west enq_outputs east deq_inputs east deq_outputs east bp_inputs} {
    set names [port_register_clocks [set ::$group]]
    if {[llength $names] == 0} { error "$group: no register behind its ports" }
    set early {}
    set late {}
    foreach name $names {
        set pin [get_pins $name]
        lappend early [get_property $pin arrival_min_rise]
        lappend late  [get_property $pin arrival_max_rise]
    }
    set earliest [tcl::mathfunc::min {*}$early]
    set latest   [tcl::mathfunc::max {*}$late]
    puts [format "%-7s %-6s %-6s %-13s %9d %11.1f %9.1f %9.1f" arrival $corner $edge $group [llength $names] \
        $earliest $latest [expr {$latest - $earliest}]]
}
