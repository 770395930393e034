# ------------------------------------------------------------------
# capture_skew.tcl    Capture hold margin between clk and hclk
# ------------------------------------------------------------------

# The capture mode times clk and hclk as one synchronous pair, which
# assumes the chip delivers both ports together. This measures, at the
# fast corner, the hold slack of the paths between the two clocks as
# timed, and again with either clock delivered later than the other by
# the chip-level skew below. Exit 1 when a path fails hold under that
# skew, which the integration rule of one clock per capture cycle must
# then cover.

set chip_skew_ps 60.0

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "capture skew: $name is not set"
        exit 1
    }
    return $::env($name)
}

proc require_file {path} {
    if {![file exists $path]} {
        puts "capture skew: $path is missing"
        exit 1
    }
    return $path
}

# ==================================================================
# Design at the fast corner
# ==================================================================

foreach lef [setting LEF_FILES] { read_lef [require_file $lef] }
foreach lib [concat [setting FAST_LIBS] [setting MACRO_LIBS]] { read_liberty [require_file $lib] }
read_def [require_file [setting CAPTURE_DEF]]
source [file join [file dirname [info script]] parasitics.tcl]
read_whole_spef [require_file [setting CAPTURE_SPEF]]

# Port budgets count from the mean clock arrival, as in the flow and
# at sign-off, which needs the tree marked as built before the SDC
set ::clock_tree_built 1
read_sdc [require_file [setting CAPTURE_SDC]]
set_propagated_clock [all_clocks]

# ==================================================================
# Hold between the two clocks
# ==================================================================

proc worst_hold {from to} {
    set paths [find_timing_paths -path_delay min -from [get_clocks $from] -to [get_clocks $to] \
                 -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} { return "" }
    return [get_property [lindex $paths 0] slack]
}

proc failing_endpoints {from to} {
    set paths [find_timing_paths -path_delay min -from [get_clocks $from] -to [get_clocks $to] \
                 -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
    return [llength $paths]
}

set status 0
foreach {from to} {hclk clk clk hclk} {
    set timed [worst_hold $from $to]
    if {$timed eq ""} {
        puts "capture skew: no path from $from to $to, nothing to judge"
        exit 1
    }

    # The capturing clock arrives later by the chip-level skew
    set_clock_latency -source $chip_skew_ps [get_clocks $to]
    set skewed [worst_hold $from $to]
    set failing [failing_endpoints $from $to]
    set_clock_latency -source 0.0 [get_clocks $to]

    puts [format "capture_hold_%s_to_%s_ps %.1f timed, %.1f with %s %.0f ps late, %d endpoints failing" \
            $from $to $timed $skewed $to $chip_skew_ps $failing]
    if {$failing > 0} { set status 1 }
}

if {$status} {
    puts "capture_skew: FAIL, hold between clk and hclk depends on chip-level skew"
} else {
    puts "capture_skew: PASS"
}
exit $status
