# ------------------------------------------------------------------
# readback_liberty.tcl    Liberty view timed against the database
# ------------------------------------------------------------------

set corner $::env(READBACK_CORNER)
set design $::env(DESIGN)
set view   $::env(READBACK_LIBERTY)
set record [open $::env(READBACK_RECORD) w]

# Slack differences up to this many ps are taken as agreement. A view
# that is more pessimistic than the database is safe at the chip, so it
# passes up to the larger bound and is marked as such.
set tolerance   5.0
set pessimistic 20.0

set facts {}
set file [open $::env(READBACK_FACTS)]
foreach line [split [read $file] \n] {
    if {$line ne ""} { dict lappend facts [lindex $line 0] [lrange $line 1 end] }
}
close $file

# ==================================================================
# View
# ==================================================================

# Only the view and the cells that the constraints name for port drivers
# and derates are read, so nothing of the database can stand in for it
read_liberty $view
foreach lib [concat [dict get [list slow $::env(SLOW_LIBS) fast $::env(FAST_LIBS)] $corner] $::env(MACRO_LIBS)] {
    if {[regexp {INVBUF_RVT|fake} $lib]} { read_liberty $lib }
}
set cell [get_lib_cells ${design}_$corner/$design]
if {[llength $cell] != 1} { error "$view holds no cell $design" }

# Ports, with the bits of each bus counted
set directions {}
set widths {}
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
    set port [$iterator next]
    set direction [sta::liberty_port_direction $port]
    set bits [list [get_name $port]]
    if {[$port is_bus]} {
        set bits {}
        set members [$port member_iterator]
        while {[$members has_next]} { lappend bits [get_name [$members next]] }
        $members finish
    }
    foreach bit $bits {
        set base $bit
        set width 0
        if {[regexp {^(.*)\[([0-9]+)\]$} $bit -> base index]} { set width [expr {$index + 1}] }
        dict set directions $base $direction
        if {![dict exists $widths $base] || [dict get $widths $base] < $width} { dict set widths $base $width }
    }
}
$iterator finish

set signal_bits 0
set supplies {}
dict for {name direction} $directions {
    if {$direction in {power ground}} {
        lappend supplies $name
    } else {
        incr signal_bits [expr {max(1, [dict get $widths $name])}]
    }
}
set database_pins [llength [lsearch -all -inline -not -index 1 [dict get $facts pin] area]]
puts $record [format "%-18s %s" "liberty $corner:" $view]
puts $record [format "%-18s %s" "" "timed with the block's clocks, drivers, loads and 5% derates, against the database's worst path at each port"]

set failures 0
set pins_agree [expr {$signal_bits == $database_pins}]
if {!$pins_agree} { incr failures }
puts $record [format "%-18s %d signal pins, supplies %s; database %d  %s" "liberty pins:" \
    $signal_bits [join $supplies ,] $database_pins [expr {$pins_agree ? "agrees" : "differs"}]]

# The view's area is the sum of its cells' Liberty areas, not its outline
set area [get_property $cell area]
lassign [lindex [dict get $facts cell_area] 0] cell_area footprint
lassign [lindex [dict get $facts die] 0] width height
set area_agrees [expr {abs($area - $cell_area) <= 0.001 * $cell_area}]
if {!$area_agrees} { incr failures }
puts $record [format "%-18s %.1f um2; Liberty areas of the database's cells %.1f um2 (footprints %.1f um2, die %.1f um2)  %s" \
    "liberty area:" $area $cell_area $footprint [expr {$width * $height}] [expr {$area_agrees ? "agrees" : "differs"}]]

# ==================================================================
# Timing
# ==================================================================

# The block as one instance of the view, in a top of the same ports
set top $::env(READBACK_DIR)/${design}_${corner}_model.v
set file [open $top w]
set signals [lmap name [dict keys $directions] { expr {[dict get $directions $name] in {input output} ? $name : [continue]} }]
puts $file "module ${design}_model ([join $signals {, }]);"
dict for {name direction} $directions {
    if {$direction ni {input output}} continue
    set width [dict get $widths $name]
    puts $file "  $direction [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$name;"
}
puts $file "  $design u_block ("
puts $file [join [lmap name $signals { string cat "    ." $name " (" $name ")" }] ",\n"]
puts $file "  );"
puts $file "endmodule"
close $file
read_verilog $top
link_design ${design}_model

# The block's own clocks, ports, drivers, loads and derates; the port
# delays follow below from the database
set sdc_dir [file dirname $::env(FLOW_SDC)]
source $sdc_dir/clocks_func.tcl
source $sdc_dir/ports.tcl
source $sdc_dir/environment.tcl
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

proc ps {seconds} { format %.2f [expr {$seconds * 1e12}] }

# An input's outside delay ends when the database's does, and an
# output's required time is the database's. Both come from the
# database's worst path at each port, at the register nearest the mean
# clock arrival, so only the view's arcs are compared.
set compared {}
foreach entry [dict get $facts port] {
    set sides [lassign $entry group name direction clock]
    set port [get_ports $name]
    foreach {side slack anchor} $sides {
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        set from_or_to [expr {$direction eq "input" ? "-from" : "-to"}]

        # A port that the mode holds constant has no path in the database
        # and must have no arc in the view
        if {$slack eq "none"} {
            if {$direction eq "input"} {
                set_input_delay -clock clk -$side 0 $port
            } else {
                set_output_delay -clock clk -$side 0 $port
            }
            set paths [llength [find_timing_paths $from_or_to $port -path_delay $side]]
            set verdict [expr {$paths ? "differs" : "agrees"}]
            if {$paths} { incr failures }
            lappend compared [list text [format "%-18s %-5s no path in the database, %s in the view  %s" \
                "$group $name" $check [expr {$paths ? "an arc" : "no arc"}] $verdict]]
            continue
        }

        set clock_object [get_clocks $clock]
        if {$direction eq "input"} {
            set_input_delay -clock $clock_object -$side $anchor $port
        } else {
            set_output_delay -clock $clock_object -$side 0 $port
            set end [lindex [find_timing_paths -to $port -path_delay $side] 0]
            if {$end ne ""} {
                set_output_delay -clock $clock_object -$side [expr {[ps [$end data_required_time]] - $anchor}] $port
            }
        }
        set end [lindex [find_timing_paths $from_or_to $port -path_delay $side] 0]
        if {$end eq ""} {
            lappend compared [list text [format "%-18s %-5s no arc in the view, database slack %.2f ps  missing" \
                "$group $name" $check $slack]]
            incr failures
            continue
        }
        lappend compared [list arc "$group $name" $check $from_or_to $port $side [ps [$end slack]] $slack]
    }
}

# The view's delay arcs are nominal and its check arcs hold the derates,
# so its slacks are taken again without the derates to show their share
set_timing_derate -early 1.0
set_timing_derate -late  1.0
set arcs 0
foreach entry $compared {
    if {[lindex $entry 0] eq "text"} {
        puts $record [lindex $entry 1]
        continue
    }
    lassign $entry kind label check from_or_to port side model slack
    incr arcs
    set nominal [ps [[lindex [find_timing_paths $from_or_to $port -path_delay $side] 0] slack]]
    set difference [expr {$model - $slack}]
    if {abs($difference) <= $tolerance} {
        set verdict agrees
    } elseif {$difference < 0 && -$difference <= $pessimistic} {
        set verdict safer
    } else {
        set verdict differs
        incr failures
    }
    puts $record [format "%-18s %-5s view %9.2f ps  database %9.2f ps  difference %+6.2f ps  %-7s  without derates %+6.2f ps" \
        $label $check $model $slack $difference $verdict [expr {$nominal - $slack}]]
}

puts $record "liberty $corner: [expr {$failures ? "failed" : "passed"}] ($arcs arcs compared, $failures differ or are missing)"
close $record
if {$failures} { exit 1 }
