# ------------------------------------------------------------------
# taken_spares.tcl    Spare cells taken up by a change in metal
# ------------------------------------------------------------------

# One spare a line: instance, master, island and use. Each must be a
# spare of the database with that master and island, listed once.
proc read_taken_spares {path block} {
    set taken {}
    set file [open $path]
    foreach line [split [read $file] \n] {
        set fields [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
        if {[llength $fields] == 0} continue
        if {[llength $fields] != 4} { error "$path: unparsed line: $line" }
        lassign $fields name master island use

        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![string match $::spare_pattern $name]
            || [[$inst getMaster] getName] eq $::spare_tie} {
            error "$path: $name is not a spare cell of the database"
        }
        set actual [[$inst getMaster] getName]
        if {$actual ne $master} { error "$path: $name is $actual in the database, $master on the record" }
        if {![regexp {_([0-9]+)_[0-9]+$} $name -> number] || ![string is integer -strict $island]
            || $number != $island} {
            error "$path: $name is not in island $island"
        }
        if {[dict exists $taken $name]} { error "$path: $name is listed twice" }
        dict set taken $name $use
    }
    close $file
    return $taken
}
