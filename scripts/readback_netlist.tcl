# ------------------------------------------------------------------
# readback_netlist.tcl    Netlist, parasitics and one mode's SDC
# ------------------------------------------------------------------

set mode   $::env(READBACK_MODE)
set record [open $::env(READBACK_RECORD) w]

# Every mode reads the netlist and the parasitics, the one that also
# checks the chain order records them
set full [info exists ::env(READBACK_CHAINS)]

# Worst slacks within this many ps are taken as agreement
set tolerance 0.5

set facts {}
set file [open $::env(READBACK_FACTS)]
foreach line [split [read $file] \n] {
    if {$line ne ""} { dict set facts [lindex $line 0] [lrange $line 1 end] }
}
close $file

proc ps {seconds} { format %.2f [expr {$seconds * 1e12}] }

# A line of the netlist and the parasitics, in the full record or where it fails
proc note {label text agrees} {
    if {!$agrees} { incr ::failures }
    if {$::full || !$agrees} {
        puts $::record [format "%-18s %s  %s" $label $text [expr {$agrees ? "agrees" : "differs"}]]
    }
}

# ==================================================================
# Netlist
# ==================================================================

foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] { read_liberty $lib }
read_verilog $::env(READBACK_NETLIST)
link_design $::env(DESIGN)

set failures 0
if {$full} { puts $record [format "%-18s %s" "netlist:" $::env(READBACK_NETLIST)] }
set instances [llength [get_cells *]]
set expected  [dict get $facts instances]
note "netlist:" [format "%d instances, database %d without %d taps and fill cells" \
    $instances $expected [dict get $facts physical_instances]] [expr {$instances == $expected}]

# Every register and latch of the chain order, as a scan flip-flop or latch
if {$full} {
    set file [open $::env(READBACK_CHAINS)]
    set elements 0
    set wrong {}
    foreach line [split [read $file] \n] {
        if {[llength $line] != 5 || [string index $line 0] eq "#"} continue
        lassign [split $line] chain position kind clock name
        incr elements
        set cell [get_cells -quiet $name]
        set master [expr {$cell eq "" ? "" : [get_property [get_lib_cells -of_objects $cell] name]}]
        if {![regexp [expr {$kind eq "flop" ? {^SDF} : {^DLL}}] $master]} { lappend wrong $name }
    }
    close $file
    note "netlist chains:" [format "%d chain elements, %d not found as a scan flip-flop or latch%s" $elements \
        [llength $wrong] [expr {[llength $wrong] ? ", first [lindex $wrong 0]" : ""}]] \
        [expr {[llength $wrong] == 0 && $elements > 0}]
}

# ==================================================================
# Parasitics
# ==================================================================

read_spef $::env(READBACK_SPEF)
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "report_parasitic_annotation gave no counts"
}

# A driver without a load has no wire and so no parasitics
set loaded 0
foreach line [split $annotation \n] {
    if {![regexp {^\s*(\S+/\S+)\s*$} $line -> name]} continue
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ne "" && [llength [get_pins -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net]] > 0} {
        incr loaded
    }
}
if {$full} { puts $record [format "%-18s %s" "spef:" $::env(READBACK_SPEF)] }
note "spef:" [format "%d drivers unannotated, %d of them with a load, %d partially" $unannotated $loaded $partial] \
    [expr {$loaded + $partial == 0}]

# ==================================================================
# Constraints
# ==================================================================

# The flat file names its reference pins and sets its clocks propagated
read_sdc $::env(READBACK_SDC_DIR)/$mode.sdc
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(READBACK_SPEF)

set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
set setup  [ps [sta::worst_slack_cmd max]]
set hold   [ps [sta::worst_slack_cmd min]]
set database_setup [dict get $facts setup_slack]
set database_hold  [dict get $facts hold_slack]
set agrees [expr {$clocks eq [dict get $facts clocks] && abs($setup - $database_setup) <= $tolerance
                  && abs($hold - $database_hold) <= $tolerance}]
if {!$agrees} { incr failures }
puts $record [format "%-18s %s" "sdc $mode:" $::env(READBACK_SDC_DIR)/$mode.sdc]
puts $record [format "%-18s read, clocks %s, setup %+.2f ps, hold %+.2f ps; source constraints on the database %+.2f ps, %+.2f ps  %s" \
    "" [join $clocks ,] $setup $hold $database_setup $database_hold [expr {$agrees ? "agrees" : "differs"}]]

puts $record "netlist $mode: [expr {$failures ? "failed" : "passed"}]"
close $record
if {$failures} { exit 1 }
