# ------------------------------------------------------------------
# parasitics.tcl    SPEF reading for the own timing sessions
# ------------------------------------------------------------------

# The timer keeps pin loads alone on a net that the SPEF lacks, so a
# SPEF of another database still gives figures, optimistic ones. This
# stops unless every driver with a load is annotated whole.
proc read_whole_spef {spef} {
    read_spef $spef
    with_output_to_variable report {report_parasitic_annotation -report_unannotated}

    set section ""
    set missing {}
    set partial 0
    set unloaded 0
    foreach line [split $report \n] {
        set name [string trim $line]
        if {[regexp {^Found ([0-9]+) (partially )?unannotated} $name -> count part]} {
            set section [expr {$part eq "" ? "none" : "partial"}]
            if {$part ne ""} { set partial $count }
            continue
        }
        if {$name eq "" || $section ne "none"} continue
        if {[driver_loaded [string map {\\ ""} $name]]} {
            lappend missing $name
        } else {
            incr unloaded
        }
    }

    if {[llength $missing] > 0} {
        error "parasitics: [llength $missing] drivers with a load lack parasitics in $spef, first [lindex $missing 0]"
    }
    if {$partial > 0} {
        error "parasitics: $partial drivers are annotated in part only in $spef"
    }
    puts "parasitics: $spef, every driver with a load annotated, $unloaded unloaded drivers without"
}

# A name that the timer cannot find again counts as loaded
proc driver_loaded {name} {
    set pattern [string map {[ \\[ ] \\] * \\* ? \\?} $name]
    set pin [get_pins -quiet $pattern]
    if {$pin eq ""} { set pin [get_ports -quiet $pattern] }
    if {[llength $pin] != 1} { return 1 }

    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { return 0 }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    expr {[llength $loads] + [llength $outputs] > 0}
}
