# ------------------------------------------------------------------
# path_groups.tcl    Setup slack by path group
# ------------------------------------------------------------------

source $::env(LAYOUT_BASE)
set mode $::env(GROUP_MODE)
set out  $::env(GROUP_DIR)

# Placed database with estimated parasitics and ideal clocks, or a
# routed one with its extracted parasitics and the built tree
read_db $::env(GROUP_DB)
read_libraries
if {[info exists ::env(GROUP_SPEF)] && $::env(GROUP_SPEF) ne ""} {
    source [file join [file dirname [info script]] parasitics.tcl]

    # Parasitics before the constraints, whose port budgets read clock
    # arrivals, and again after their port loads
    read_spef $::env(GROUP_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(GROUP_SDC)
    set_propagated_clock [all_clocks]
    read_whole_spef $::env(GROUP_SPEF)
} else {
    read_sdc $::env(GROUP_SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

set block [ord::get_db_block]

# ==================================================================
# Endpoints of the groups
# ==================================================================

proc macro_pins {pattern} {
    set pins {}
    foreach inst [$::block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ne $::regfile_master} continue
        set name [$inst getName]
        if {[string match $::head_pattern $name] || [string match $::tail_pattern $name]} continue
        lappend pins {*}[get_pins -of_objects [get_cells $name] -filter "name =~ $pattern"]
    }
    return $pins
}

proc macro_signals {direction} {
    set pins {}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
            if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
                lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $pins
}

proc ports {pattern direction} {
    get_ports -quiet -filter "direction == $direction" $pattern
}

# Name, then -from, -through or -to with their objects. The scheduler's
# groups are named by their registers as in the flow's path figures.
set groups {}
if {$mode eq "func"} {
    set scheduler u_scheduler
    set candidate [get_cells -quiet {u_queue_engine.fifo_count* u_queue_engine.skid_* u_queue_engine.port_*}]
    lappend groups \
        link_read        [list -from [macro_pins rdata_out*]] \
        link_address     [list -to [macro_pins raddr_in*]] \
        grant_to_refill  [list -from [get_cells $scheduler.held_*] -to [get_cells $scheduler.u_deficit.refill_positive*]] \
        deficits         [list -to [get_cells $scheduler.u_deficit.*]] \
        admission        [list -from $candidate -to [get_cells u_queue_engine.free_count*]] \
        admission_ready  [list -from $candidate -to [get_cells $scheduler.ready*]] \
        class_arbiter    [list -to [get_cells $scheduler.u_class_arbiter.*]] \
        member_arbiters  [list -to [get_cells $scheduler.g_member*.u_member_arbiter.*]] \
        grant            [list -to [get_cells $scheduler.grant_*]] \
        enq_in           [list -from [ports enq_* input]] \
        enq_out          [list -to [ports enq_* output]] \
        deq_in           [list -from [ports deq_* input]] \
        deq_out          [list -to [ports deq_* output]] \
        bp_in            [list -from [ports bp_* input]] \
        ahb_in           [list -from [ports ahb_* input]] \
        ahb_out          [list -to [ports ahb_* output]]
} else {
    lappend groups \
        collar_to_macro  [list -to [macro_signals input]] \
        macro_to_collar  [list -from [macro_signals output] -to [get_cells *.u_collar.*]] \
        collar           [list -from [get_cells *.u_collar.*] -to [get_cells *.u_collar.*]] \
        bist_controller  [list -to [get_cells u_bist_controller.*]]
}

# ==================================================================
# Worst path of each group
# ==================================================================

# Cells on the path and the wire between each driver and its load,
# as the Manhattan distance of the two pins in um
proc path_shape {path_end} {
    set cells   0
    set wire    0.0
    set longest 0.0
    set next    ""
    set start   [$path_end startpoint]
    foreach pin [[$path_end path] pins] {
        lassign [sta::pin_location $pin] x y
        if {[$pin is_driver]} {
            incr cells
            if {$next ne ""} {
                set length [expr {1e6 * (abs($x - [lindex $next 0]) + abs($y - [lindex $next 1]))}]
                set wire    [expr {$wire + $length}]
                set longest [expr {max($longest, $length)}]
            }
        } else {
            set next [list $x $y]
        }

        # The pins run from the end back, and a propagated clock's
        # tree follows the start
        if {$pin eq $start} break
    }
    list [expr {$cells - 1}] $wire $longest
}

set table [open $out/path_groups_$mode.rpt w]
puts $table [format "%-6s %-16s %9s %6s %8s %8s  %s" mode group setup_ps levels wire_um longest start_and_end]
set paths $out/path_groups_${mode}_paths.rpt
close [open $paths w]
foreach {name selection} $groups {
    foreach {option objects} $selection {
        if {[llength $objects] == 0} { error "$name: $option matches nothing" }
    }
    set path [lindex [find_timing_paths -path_delay max -sort_by_slack {*}$selection] 0]
    if {$path eq ""} { error "$name: no timed path" }
    lassign [path_shape $path] levels wire longest
    set line [format "%-6s %-16s %9.1f %6d %8.1f %8.1f  %s to %s" $mode $name [expr {[$path slack] * 1e12}] \
        $levels $wire $longest [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
    puts $table $line
    puts $line

    set file [open $paths a]
    puts $file "== $name"
    close $file
    report_checks -path_delay max {*}$selection -fields {fanout capacitance slew} -digits 1 >> $paths
}
close $table
