# ------------------------------------------------------------------
# path_figures.tcl    Setup slack of the watched internal paths
# ------------------------------------------------------------------

foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] { read_liberty $lib }
foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(PATH_DEF)
source [file join [file dirname [info script]] parasitics.tcl]

# Parasitics before the constraints, whose port budgets read clock
# arrivals, and again after their port loads
read_spef $::env(PATH_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATH_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_whole_spef $::env(PATH_SPEF)

# Name, launching registers, capturing registers. Admission starts at the
# registers that feed the enqueue candidate, with or without a skid count.
set watched {
    admission        {u_queue_engine.fifo_count* u_queue_engine.skid_* u_queue_engine.port_*}
                                                                 u_queue_engine.free_count*
    grant_to_refill  u_scheduler.held_*                          u_scheduler.u_deficit.refill_positive*
    member_arbiters  *                                           u_scheduler.g_member*.u_member_arbiter.*
    class_arbiter    *                                           u_scheduler.u_class_arbiter.*
}

puts [format "%-16s %10s  %s" path setup_ps "start and end"]
set worst ""
foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] {
    if {$worst eq "" || [$path slack] < [$worst slack]} { set worst $path }
}
puts [format "%-16s %10.1f  %s to %s" worst [expr {[$worst slack] * 1e12}] \
    [get_full_name [[$worst startpoint] instance]] [get_full_name [[$worst endpoint] instance]]]

foreach {name from to} $watched {
    set ends [get_cells -quiet $to]
    if {[llength $ends] == 0} { error "$name: no register matches $to" }
    if {$from eq "*"} {
        set path [lindex [find_timing_paths -to $ends -path_delay max] 0]
    } else {
        set starts [get_cells -quiet $from]
        if {[llength $starts] == 0} { error "$name: no register matches $from" }
        set path [lindex [find_timing_paths -from $starts -to $ends -path_delay max] 0]
    }
    if {$path eq ""} { error "$name: no timed path" }
    puts [format "%-16s %10.1f  %s to %s" $name [expr {[$path slack] * 1e12}] \
        [get_full_name [[$path startpoint] instance]] [get_full_name [[$path endpoint] instance]]]
}
