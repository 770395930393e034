# ------------------------------------------------------------------
# spare_list.tcl    Spare cells of the final database for hand-off
# ------------------------------------------------------------------

source $::env(LAYOUT_BASE)
if {![info exists spare_pattern]} { error "the settings name no spare cells" }
read_db $::env(FINAL_DIR)/final.odb
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# Islands are numbered in the instance names (spare_ISLAND_INDEX)
set rows {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $spare_pattern $name] || [[$inst getMaster] getName] eq $spare_tie} continue
    if {![regexp {_([0-9]+)_[0-9]+$} $name -> island]} { error "spare $name has no island number" }
    if {[$inst getPlacementStatus] ne "LOCKED"} { error "spare $name is [$inst getPlacementStatus], not fixed" }
    lassign [$inst getLocation] x y
    lappend rows [list $name [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
        [$inst getOrient] $island]
}
if {[llength $rows] == 0} { error "no spare cell matches $spare_pattern" }

# Spares taken up by a change in metal, from the change's record
set taken_file [expr {[info exists ::env(TAKEN_SPARES)] ? $::env(TAKEN_SPARES) : ""}]
if {$taken_file ne ""} {
    source scripts/taken_spares.tcl
    set taken [read_taken_spares $taken_file $block]
}

# The list, with a use column only where a change takes spares up
set file [open $::env(SPARE_FILE) w]
puts $file "# Spare cells of $::env(DESIGN) in the final database, written by scripts/spare_list.tcl"
if {$taken_file eq ""} {
    puts $file "# Each input but a flip-flop's clock is tied low by a tie cell of the spare's own (its name with _tie)."
    puts $file "# Every output is open."
    puts $file "# instance  master  x_um  y_um  orientation  island"
} else {
    puts $file "# Each input but a flip-flop's clock of a free spare is tied low by a tie cell of the spare's own"
    puts $file "# (its name with _tie), and every output is open. A used spare is wired by a change in metal,"
    puts $file "# as [file tail $taken_file] records."
    puts $file "# instance  master  x_um  y_um  orientation  island  use"
}
foreach row [lsort -dictionary -index 0 $rows] {
    set line [format "%-16s %-22s %8.3f %8.3f %-3s %3d" {*}$row]
    if {$taken_file ne ""} {
        append line [expr {[dict exists $taken [lindex $row 0]] ? "  used" : "  free"}]
    }
    puts $file $line
}
close $file
puts "Spare cells: [llength $rows] written to $::env(SPARE_FILE)"
if {$taken_file ne ""} { puts "Spare cells: [dict size $taken] used, from $taken_file" }
