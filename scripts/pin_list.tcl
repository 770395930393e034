# ------------------------------------------------------------------
# pin_list.tcl    Pin shapes of a placed database
# ------------------------------------------------------------------

foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(PIN_DEF)
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set lines {}
foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] \
                [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
                [expr {([$box xMax] - [$box xMin]) / double($dbu)}] [expr {([$box yMax] - [$box yMin]) / double($dbu)}]]
        }
    }
    if {[llength $shapes] != 1} { error "port [$bterm getName] has [llength $shapes] pin shapes, one expected" }
    lassign [lindex $shapes 0] layer x y width height
    lappend lines [format "%-20s %-4s %10.4f %10.4f %7.4f %7.4f" [$bterm getName] $layer $x $y $width $height]
}

set file [open $::env(PIN_LIST) w]
puts $file "# Pins of $::env(PIN_SOURCE): port, layer, centre x and y, width and height (um)"
puts $file "# Written by scripts/pin_list.tcl from $::env(PIN_DEF) (make pin-list)"
puts $file [join [lsort $lines] \n]
close $file
puts "pin list: [llength $lines] ports written to $::env(PIN_LIST)"
