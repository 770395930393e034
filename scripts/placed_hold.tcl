# ------------------------------------------------------------------
# placed_hold.tcl    Hold at the fast corner on the placed design
# ------------------------------------------------------------------

source $::env(LAYOUT_BASE)
set out $::env(PLACE_DIR)

read_db $out/placed.odb
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] { read_liberty $lib }
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Clocks are still ideal, so these figures leave out skew
set block [ord::get_db_block]
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend macro_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
}

# Hold slack at every macro input, in ps, in bins of 10 ps
set bins {}
set timed 0
set failing 0
set shortfall 0.0
set worst ""
foreach pin $macro_pins {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack eq "INF"} continue
    set slack [expr {$slack}]
    incr timed
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    dict incr bins [expr {int(floor($slack / 10.0)) * 10}]
    if {$slack < 0} {
        incr failing
        set shortfall [expr {$shortfall - $slack}]
    }
}

set summary [format "Macro inputs: %d, timed: %d, failing hold: %d, worst %.1f ps, shortfall %.0f ps in all" \
    [llength $macro_pins] $timed $failing $worst $shortfall]
set file [open $out/hold_fast.rpt w]
puts $file $summary
puts $file [format "%-12s %8s" slack_ps pins]
foreach low [lsort -integer [dict keys $bins]] {
    puts $file [format "%4d to %4d %8d" $low [expr {$low + 10}] [dict get $bins $low]]
}
close $file

report_checks -path_delay min -group_path_count 5 -digits 1 -fields {capacitance slew} >> $out/hold_fast.rpt
report_checks -path_delay min -to $macro_pins -digits 1 -fields {capacitance slew} >> $out/hold_fast.rpt
report_worst_slack -min -digits 1
report_tns -min -digits 1
puts $summary
