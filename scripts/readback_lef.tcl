# ------------------------------------------------------------------
# readback_lef.tcl    Abstract LEF against the final database
# ------------------------------------------------------------------

set design $::env(DESIGN)
set record [open $::env(READBACK_RECORD) w]

set facts {}
set file [open $::env(READBACK_FACTS)]
foreach line [split [read $file] \n] {
    if {$line ne ""} { dict lappend facts [lindex $line 0] [lrange $line 1 end] }
}
close $file

# The technology LEF alone, then the view
read_lef [lindex $::env(LEF_FILES) 0]
read_lef $::env(READBACK_LEF)
set master ""
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findMaster $design]
    if {$found ne "NULL"} { set master $found }
}
if {$master eq ""} { error "$::env(READBACK_LEF) has no macro $design" }

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width  [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
lassign [lindex [dict get $facts die] 0] die_width die_height
set failures 0
puts $record [format "%-18s %s" "lef:" $::env(READBACK_LEF)]

set size_agrees [expr {abs($width - $die_width) < 0.001 && abs($height - $die_height) < 0.001}]
if {!$size_agrees} { incr failures }
puts $record [format "%-18s %s, size %.3f x %.3f um, die %.3f x %.3f um  %s" "lef:" [$master getType] \
    $width $height $die_width $die_height [expr {$size_agrees ? "agrees" : "differs"}]]

# ==================================================================
# Pins
# ==================================================================

# Each pin shape by edge and layer, as the database's facts give them
set view_pins {}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            if {[$mterm getSigType] in {POWER GROUND}} {
                set side area
            } elseif {[$box xMin] <= 0} {
                set side west
            } elseif {[$box xMax] >= [$master getWidth]} {
                set side east
            } elseif {[$box yMin] <= 0} {
                set side south
            } elseif {[$box yMax] >= [$master getHeight]} {
                set side north
            } else {
                set side inside
            }
            lappend view_pins [list [$mterm getName] $side $layer]
        }
    }
}
set view_pins     [lsort $view_pins]
set database_pins [lsort [dict get $facts pin]]

# Signal pins by edge and layer, named by bus and by prefix where three
# or more buses share one; supplies by layer
set summary {}
set buses {}
foreach pin $view_pins {
    lassign $pin name side layer
    dict incr summary "$side $layer"
    regsub {\[[0-9]+\]$} $name {} bus
    if {![dict exists $buses "$side $layer"] || $bus ni [dict get $buses "$side $layer"]} {
        dict lappend buses "$side $layer" $bus
    }
}
dict for {key count} $summary {
    set prefixes {}
    foreach bus [dict get $buses $key] { dict lappend prefixes [lindex [split $bus _] 0] $bus }
    set names {}
    dict for {prefix members} $prefixes {
        if {[llength $members] >= 3} { lappend names ${prefix}_* } else { lappend names {*}$members }
    }
    lassign $key side layer
    puts $record [format "%-18s %-6s %-4s %4d %s" "lef pins:" $side $layer $count [join $names {, }]]
}

set signals [llength [lsearch -all -inline -not -index 1 $view_pins area]]
set missing [llength [lmap pin $database_pins { expr {$pin in $view_pins ? [continue] : $pin} }]]
set extra   [llength [lmap pin $view_pins { expr {$pin in $database_pins ? [continue] : $pin} }]]
if {$missing || $extra} { incr failures }
puts $record [format "%-18s %d signal pins and %d supply shapes; %d of the database's missing, %d not in it  %s" \
    "lef pins:" $signals [expr {[llength $view_pins] - $signals}] $missing $extra \
    [expr {$missing || $extra ? "differs" : "agrees"}]]

# ==================================================================
# Obstructions
# ==================================================================

set obstructed {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {$layer ni $obstructed} { lappend obstructed $layer }
}
if {[llength $obstructed] == 0} { incr failures }
puts $record [format "%-18s %s" "lef obstructions:" [join $obstructed ,]]

puts $record "lef: [expr {$failures ? "failed" : "passed"}]"
close $record
if {$failures} { exit 1 }
