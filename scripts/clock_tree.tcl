# ------------------------------------------------------------------
# clock_tree.tcl    Core clock insertion delay and skew
# ------------------------------------------------------------------

# Limits of the specification, slow corner with OCV, in ps
set insertion_limit 350.0
set skew_limit      80.0

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default ne ""} { return $default }
    puts "clock tree: $name is not set"
    exit 1
}

proc require_file {path} {
    if {![file exists $path]} {
        puts "clock tree: $path is missing"
        exit 1
    }
    return $path
}

set clock_name  [setting CLOCK_TREE_CLOCK clk]
set parasitics  [setting CLOCK_TREE_PARASITICS spef]

# ==================================================================
# Design
# ==================================================================

foreach lef [setting LEF_FILES] { read_lef [require_file $lef] }
foreach lib [concat [setting CLOCK_TREE_LIBS [setting SLOW_LIBS]] [setting MACRO_LIBS]] { read_liberty [require_file $lib] }

if {[info exists ::env(CLOCK_TREE_DEF)] && $::env(CLOCK_TREE_DEF) ne ""} {
    read_def [require_file $::env(CLOCK_TREE_DEF)]
    set source $::env(CLOCK_TREE_DEF)
} else {
    read_verilog [require_file [setting CLOCK_TREE_NETLIST]]
    link_design [setting DESIGN]
    set source $::env(CLOCK_TREE_NETLIST)
}

# The constraints set the derates; the tree is built, so clocks propagate
read_sdc [require_file [setting CLOCK_TREE_SDC]]
set_propagated_clock [all_clocks]

switch $parasitics {
    spef {
        source [file join [file dirname [info script]] parasitics.tcl]
        read_whole_spef [require_file [setting CLOCK_TREE_SPEF]]
        set parasitics_note "SPEF $::env(CLOCK_TREE_SPEF)"
    }
    extract {
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        set spef [file rootname [setting CLOCK_TREE_DEF]]_clock_tree.spef
        write_spef $spef
        read_spef $spef
        set parasitics_note "extracted from the routed DEF"
    }
    placement {
        source $::env(PLATFORM_DIR)/setRC.tcl
        estimate_parasitics -placement
        set parasitics_note "estimated from placement, an estimate only"
    }
    none {
        set parasitics_note "none, pin loads only"
    }
    default {
        puts "clock tree: unknown parasitics $parasitics"
        exit 1
    }
}

# ==================================================================
# Clock network
# ==================================================================

# Walks from the clock port through buffers, inverters and clock gates.
# Every other load is a sink. Each net records the net that drives it,
# which gives the common part of two sinks' paths.
set block [ord::get_db_block]
set port  [$block findBTerm $clock_name]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "clock tree: no port $clock_name"
    exit 1
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
    }
    return ""
}

set root     [[$port getNet] getName]
set parent   [dict create $root ""]
set driver   [dict create $root ""]
set sinks    {}
set others   {}
set queue    [list [$port getNet]]
while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        set output ""
        if {[regexp {^(BUF|INV|CKINV|CKBUF|HB)} $master] || ([regexp {^ICG} $master] && $pin eq "CLK")} {
            set output [output_iterm $inst]
        }
        if {$output ne ""} {
            set child [$output getNet]
            if {![dict exists $parent [$child getName]]} {
                dict set parent [$child getName] [$net getName]
                dict set driver [$child getName] $output
                lappend queue $child
            }
            continue
        }
        set sta_pin [sta::db_to_sta_pin $iterm]
        if {[get_property $sta_pin is_register_clock] || [[$inst getMaster] isBlock]} {
            lappend sinks [list $iterm $sta_pin [$net getName] $master]
        } else {
            lappend others "[$inst getName]/$pin ($master)"
        }
    }
}

if {[llength $sinks] == 0} {
    puts "clock tree: $clock_name reaches no sink"
    exit 1
}

# ==================================================================
# Arrivals
# ==================================================================

proc kind {master} {
    if {[regexp {^(SDF|DFF)} $master]} { return flip-flops }
    if {[regexp {^(DLL|DHL)} $master]} { return latches }
    if {[regexp {^ICG} $master]} { return "clock gates" }
    return "macro pins"
}

set counts [dict create]
set middles  {}
set late_by_net  [dict create]
set early_by_net [dict create]
set latest   {}
set earliest {}
foreach sink $sinks {
    lassign $sink iterm sta_pin net master
    dict incr counts [kind $master]
    set late  [get_property $sta_pin arrival_max_rise]
    set early [get_property $sta_pin arrival_min_rise]
    if {$late eq "" || $early eq "" || abs($late) > 1e6 || abs($early) > 1e6} {
        puts "clock tree: no clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        exit 1
    }
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[kind $master] in {flip-flops latches}} { lappend middles [expr {($late + $early) / 2}] }
    if {$latest eq "" || $late > [lindex $latest 0]} { set latest [list $late $name] }
    if {$earliest eq "" || $early < [lindex $earliest 0]} { set earliest [list $early $name] }

    # The latest and earliest arrival behind each net
    set key $net
    while {$key ne ""} {
        if {![dict exists $late_by_net $key] || $late > [lindex [dict get $late_by_net $key] 0]} {
            dict set late_by_net $key [list $late $name]
        }
        if {![dict exists $early_by_net $key] || $early < [lindex [dict get $early_by_net $key] 0]} {
            dict set early_by_net $key [list $early $name]
        }
        set key [dict get $parent $key]
    }
}

# ==================================================================
# Skew
# ==================================================================

# The worst pair of sinks whose paths part at a net: the latest sink
# down one branch against the earliest down another. The common path
# up to the net's driver gets back its derate (CRPR).
# Each entry of a net is one branch below it: {late late_sink early early_sink}
set branches [dict create]
foreach sink $sinks {
    lassign $sink iterm sta_pin net master
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    dict lappend branches $net [list [get_property $sta_pin arrival_max_rise] $name \
                                     [get_property $sta_pin arrival_min_rise] $name]
}
dict for {net upper} $parent {
    if {$upper ne ""} {
        dict lappend branches $upper [concat [dict get $late_by_net $net] [dict get $early_by_net $net]]
    }
}

set skew ""
dict for {net entries} $branches {
    if {[llength $entries] < 2} continue
    set credit 0.0
    set output [dict get $driver $net]
    if {$output ne ""} {
        set pin [sta::db_to_sta_pin $output]
        set credit [expr {[get_property $pin arrival_max_rise] - [get_property $pin arrival_min_rise]}]
    }
    set numbered {}
    set index 0
    foreach entry $entries { lappend numbered [linsert $entry 0 [incr index]] }
    set by_late  [lrange [lsort -real -decreasing -index 1 $numbered] 0 1]
    set by_early [lrange [lsort -real -increasing -index 3 $numbered] 0 1]
    foreach first $by_late {
        foreach second $by_early {
            if {[lindex $first 0] == [lindex $second 0]} continue
            set value [expr {[lindex $first 1] - [lindex $second 3] - $credit}]
            if {$skew eq "" || $value > [lindex $skew 0]} {
                set skew [list $value [lindex $first 2] [lindex $second 4] $credit]
            }
        }
    }
}
if {$skew eq ""} { set skew [list 0.0 - - 0.0] }

# ==================================================================
# Report
# ==================================================================

set insertion [lindex $latest 0]
puts "Clock $clock_name in $source"
puts "Parasitics: $parasitics_note"
puts -nonewline "Sinks: [llength $sinks]"
dict for {name count} $counts { puts -nonewline ", $count $name" }
puts ""
if {[llength $others] > 0} {
    puts "Loads that are not clock pins: [llength $others], first [lindex $others 0]"
}
puts [format "Earliest arrival %.1f ps at %s" {*}$earliest]

# The port budgets count from the mean arrival at the registers
if {[llength $middles] > 0} {
    puts [format "clock_mean_ps      %6.1f  over %d registers, midway between early and late" \
        [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}] [llength $middles]]
}
puts [format "clock_insertion_ps %6.1f  limit %5.1f  %s  latest sink %s" $insertion $insertion_limit \
    [expr {$insertion <= $insertion_limit ? "PASS" : "FAIL"}] [lindex $latest 1]]
puts [format "clock_skew_ps      %6.1f  limit %5.1f  %s  %s late against %s early, CRPR %.1f ps" \
    [lindex $skew 0] $skew_limit [expr {[lindex $skew 0] <= $skew_limit ? "PASS" : "FAIL"}] \
    [lindex $skew 1] [lindex $skew 2] [lindex $skew 3]]

if {$insertion > $insertion_limit || [lindex $skew 0] > $skew_limit} { exit 1 }
exit 0
