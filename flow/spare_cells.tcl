# ------------------------------------------------------------------
# spare_cells.tcl    Spare cell islands, tied and fixed
# ------------------------------------------------------------------

# The floorplan sources this after the taps, because it reads the
# floorplan's regions, core box, halo and macros.

set spare_clock_net [[$block findBTerm clk] getNet]
set tie_master [$db findMaster $spare_tie]
if {$tie_master eq "NULL"} { error "no tie cell $spare_tie" }

# ==================================================================
# Island centres
# ==================================================================

set keepouts {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[um [$box xMin]] - $macro_halo}] [expr {[um [$box yMin]] - $macro_halo}] \
                           [expr {[um [$box xMax]] + $macro_halo}] [expr {[um [$box yMax]] + $macro_halo}]]
}

proc kept_out {x y margin} {
    foreach box $::keepouts {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} { return 1 }
    }
    return 0
}

# A centre on a macro moves to the nearest point beside it
set island_margin [expr {$spare_island_width / 2 + 0.5}]
proc free_point {x y} {
    if {![kept_out $x $y $::island_margin]} { return [list $x $y] }
    lassign $::core_ll cx0 cy0
    lassign $::core_ur cx1 cy1
    set best {}
    foreach box $::keepouts {
        lassign $box x0 y0 x1 y1
        foreach candidate [list [list [expr {$x0 - $::island_margin}] $y] [list [expr {$x1 + $::island_margin}] $y] \
                                [list $x [expr {$y0 - $::island_margin}]] [list $x [expr {$y1 + $::island_margin}]]] {
            lassign $candidate px py
            if {$px < $cx0 + $::island_margin || $px > $cx1 - $::island_margin
                || $py < $cy0 + 1.0 || $py > $cy1 - 1.0 || [kept_out $px $py $::island_margin]} continue
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$best eq {} || $distance < [lindex $best 2]} { set best [list $px $py $distance] }
        }
    }
    if {$best eq {}} { return {} }
    lrange $best 0 1
}

set centres {}
foreach {name x0 y0 x1 y1} $regions {
    set pitch [expr {$name in $spare_fine_regions ? $spare_pitch_fine : $spare_pitch}]
    lassign $pitch pitch_x pitch_y
    set columns [expr {max(1, round(($x1 - $x0) / $pitch_x))}]
    set rows    [expr {max(1, round(($y1 - $y0) / $pitch_y))}]
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}]
            set y [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}]
            set point [free_point $x $y]
            if {$point eq {}} { error [format "no room for a spare island near %.1f %.1f um" $x $y] }
            lappend centres [list $name {*}$point]
        }
    }
}

# ==================================================================
# Rows and the cells already in them
# ==================================================================

set site_width [um [$site_master getWidth]]
set rows_by_y {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_by_y [$box yMin] [list [um [$box xMin]] [um [$box xMax]] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $rows_by_y]]

set occupied {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [um [$box xMin]] [um [$box xMax]]]
}

# Leftmost free x at or after x in the row at y for a cell of this width
proc free_x {y x width} {
    set y_dbu [expr {round($y * $::dbu)}]
    if {![dict exists $::rows_by_y $y_dbu]} { return "" }
    foreach segment [dict get $::rows_by_y $y_dbu] {
        lassign $segment sx0 sx1
        set x [expr {max($x, $sx0)}]
        set x [expr {$sx0 + ceil(($x - $sx0) / $::site_width - 1e-6) * $::site_width}]
        if {$x + $width > $sx1 + 1e-6} continue
        set cells [expr {[dict exists $::occupied $y_dbu] ? [dict get $::occupied $y_dbu] : {}}]
        set moved 1
        while {$moved} {
            set moved 0
            foreach cell $cells {
                lassign $cell ox0 ox1
                if {$x < $ox1 - 1e-6 && $x + $width > $ox0 + 1e-6} {
                    set x [expr {$sx0 + ceil(($ox1 - $sx0) / $::site_width - 1e-6) * $::site_width}]
                    set moved 1
                }
            }
        }
        if {$x + $width <= $sx1 + 1e-6} { return [list $x [lindex $segment 2]] }
    }
    return ""
}

# ==================================================================
# Islands
# ==================================================================

set kinds {}
foreach {name count} $spare_island {
    set master [$db findMaster $name]
    if {$master eq "NULL"} { error "no spare master $name" }
    for {set i 0} {$i < $count} {incr i} { lappend kinds $master }
}

set list_rows {}
set island 0
foreach centre $centres {
    lassign $centre region cx cy
    set row_index [lsearch -sorted -integer -bisect $row_ys [expr {round($cy * $dbu)}]]
    set order {}
    for {set step 0} {$step < 40} {incr step} {
        lappend order [expr {$row_index + ($step % 2 ? ($step + 1) / 2 : -$step / 2)}]
    }
    set left  [expr {$cx - $spare_island_width / 2}]
    set right [expr {$cx + $spare_island_width / 2}]
    set pending $kinds
    set index 0
    foreach row $order {
        if {$row < 0 || $row >= [llength $row_ys] || [llength $pending] == 0} continue
        set y [um [lindex $row_ys $row]]
        set x $left
        while {[llength $pending] > 0} {
            set master [lindex $pending 0]
            set width [expr {[um [$master getWidth]] + [um [$tie_master getWidth]]}]
            set spot [free_x $y $x $width]
            if {$spot eq "" || [lindex $spot 0] + $width > $right} break
            lassign $spot x orient
            set pending [lrange $pending 1 end]

            set name  spare_${island}_$index
            set cell  [odb::dbInst_create $block $master $name]
            set tie   [odb::dbInst_create $block $tie_master ${name}_tie]
            set net   [odb::dbNet_create $block ${name}_tied]
            [$tie findITerm L] connect $net
            foreach iterm [$cell getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[[$iterm getMTerm] getName] eq "CLK" && $spare_clock eq "leaf"} {
                    $iterm connect $spare_clock_net
                } else {
                    $iterm connect $net
                }
            }
            $tie  setOrient $orient
            $tie  setLocation [expr {round($x * $dbu)}] [lindex $row_ys $row]
            $cell setOrient $orient
            $cell setLocation [expr {round(($x + [um [$tie_master getWidth]]) * $dbu)}] [lindex $row_ys $row]
            $tie  setPlacementStatus LOCKED
            $cell setPlacementStatus LOCKED
            $net  setDoNotTouch 1
            $tie  setDoNotTouch 1
            # The tree builder stops on a dont-touch flip-flop, so only
            # the logic and the ties are held
            if {![regexp {^SDF} [$master getName]]} { $cell setDoNotTouch 1 }

            dict lappend occupied [lindex $row_ys $row] [list $x [expr {$x + $width}]]
            lappend list_rows [list $name [$master getName] [expr {$x + [um [$tie_master getWidth]]}] $y $island $region]
            set x [expr {$x + $width}]
            incr index
        }
    }
    if {[llength $pending] > 0} {
        error [format "spare island %d at %.1f %.1f um left %d cells unplaced" $island $cx $cy [llength $pending]]
    }
    incr island
}

set file [open $out/spare_cells.txt w]
puts $file "# Spare cells of $::env(DESIGN), written by flow/spare_cells.tcl"
puts $file "# instance  master  x_um  y_um  island  region"
foreach row $list_rows { puts $file [format "%-16s %-22s %8.3f %8.3f %3d %s" {*}$row] }
close $file
puts "Spare cells: [llength $list_rows] in $island islands, each with its tie cell"
