# ------------------------------------------------------------------
# floorplan.tcl    Outline, macros, pins, rows and taps
# ------------------------------------------------------------------

source $::env(LAYOUT_BASE)
set out $::env(FLOORPLAN_DIR)

foreach lef $::env(LEF_FILES) { read_lef $lef }
read_libraries
read_verilog $::env(SYNTH_DIR)/synth.v
link_design $::env(DESIGN)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

# ==================================================================
# Areas
# ==================================================================

# A flop is counted at the size of its scan twin, which it gets next
set db [ord::get_db]
proc master_area {master} { expr {[um [$master getWidth]] * [um [$master getHeight]]} }
proc scan_twin {name} {
    if {[regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} $name -> edge size vt]} {
        return SDF${edge}x${size}_$vt
    }
    return ""
}

set cell_area  0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        lappend macros $inst
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} { set master [$db findMaster $twin] }
    set cell_area [expr {$cell_area + [master_area $master]}]
}

# ==================================================================
# Outline
# ==================================================================

foreach lib [$db getLibs] {
    if {[set site_master [$lib findSite $site]] ne "NULL"} break
}
set row_height  [um [$site_master getHeight]]
set tap_area    [master_area [$db findMaster $tap_cell]]
lassign $outline_step step_x step_y
proc snap {value step} { expr {round($value / $step) * $step} }

# Taps come to about three a row, with the endcaps
if {[llength $frozen_die] == 2} {
    lassign $frozen_die die_width die_height
} else {
    set core_area [expr {($cell_area + $macro_area) / $utilization}]
    for {set pass 0} {$pass < 3} {incr pass} {
        set core_height [expr {sqrt($core_area * $aspect_ratio)}]
        set taps        [expr {3 * $core_height / $row_height}]
        set core_area   [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization}]
    }
    set core_width [expr {sqrt($core_area / $aspect_ratio)}]
    set die_width  [snap [expr {$core_width + 2 * $core_margin}] $step_x]
    set die_height [snap [expr {$core_width * $aspect_ratio + 2 * $core_margin}] $step_y]
}
set core_ll [list $core_margin $core_margin]
set core_ur [list [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [concat $core_ll $core_ur]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

puts [format "Die %.3f x %.3f um, core area %.1f um2, cells %.1f um2, macros %.1f um2" \
    $die_width $die_height [expr {($die_width - 2 * $core_margin) * ($die_height - 2 * $core_margin)}] \
    $cell_area $macro_area]

# ==================================================================
# Macros
# ==================================================================

set descriptors {}
set links       {}
set head        {}
set tail        {}
set by_name {}
foreach inst $macros { dict set by_name [$inst getName] $inst }
foreach name [lsort -dictionary [dict keys $by_name]] {
    set inst   [dict get $by_name $name]
    set master [[$inst getMaster] getName]
    if {$master eq $descriptor_master} {
        lappend descriptors $inst
    } elseif {$master ne $regfile_master} {
        error "macro $name of $master has no place in the floorplan"
    } elseif {[string match $head_pattern $name]} {
        lappend head $inst
    } elseif {[string match $tail_pattern $name]} {
        lappend tail $inst
    } else {
        lappend links $inst
    }
}
if {[llength $descriptors] != 2 || [llength $links] != 8 || [llength $head] != 1 || [llength $tail] != 1} {
    error "expected 2 descriptor, 8 link, 1 head and 1 tail macro, found\
           [llength $descriptors], [llength $links], [llength $head], [llength $tail]"
}

set ram_master [[lindex $descriptors 0] getMaster]
set rf_master  [[lindex $links 0] getMaster]
set ram_width  [um [$ram_master getWidth]]
set ram_height [um [$ram_master getHeight]]
set rf_width   [um [$rf_master getWidth]]
set rf_height  [um [$rf_master getHeight]]

# Columns from the east edge inwards: descriptor macros back to back,
# the pin escape channel, the link cluster, and the west band is the rest
lassign $core_ll core_x0 core_y0
lassign $core_ur core_x1 core_y1
set column_base    [expr {$core_y0 + $south_band}]
set ram_east_x     [expr {$core_x1 - $east_band - $ram_width}]
set ram_west_x     [expr {$ram_east_x - $ram_width}]
set link_east_x    [expr {$ram_west_x - $escape_channel - $rf_width}]
set link_west_x    [expr {$link_east_x - $loop_channel - $rf_width}]
set west_band      [expr {$link_west_x - $core_x0}]
set column_top     [expr {$column_base + 5 * $rf_height}]
set north_band     [expr {$core_y1 - $column_top}]
if {$west_band < $min_west_band} {
    error [format "west band %.2f um is under %.2f um: the core is too narrow for the macro columns" $west_band $min_west_band]
}
if {$north_band < $south_band} {
    error [format "north band %.2f um is under the south band: the core is too short for the macro columns" $north_band]
}

# ==================================================================
# Pin edges on the M3 track grid
# ==================================================================

# The router reaches the macros' M4 pins from M3. Where an M3 track runs
# through the 24 nm pins of a link column, the column's whole pin edge
# breaks the spacing rules, so each link column is moved by less than
# half a track pitch until the nearest M3 track stands 3 nm outside its
# pin edge. The descriptor macros stay abutted, and no M3 track may run
# through their pins either.
set pin_clearance 0.003
set pin_depth     0.024
set m3_grid  [$block findTrackGrid [$tech findLayer M3]]
lassign [$m3_grid getGridPatternX 0] track_origin track_count track_step
set track_origin [um $track_origin]
set track_step   [um $track_step]
proc nearest_track {x} {
    expr {$::track_origin + round(($x - $::track_origin) / $::track_step) * $::track_step}
}

# Pins on the east edge for MY, on the west edge for R0
proc pin_edge_shift {edge side} {
    if {$side eq "east"} {
        set target [expr {[nearest_track [expr {$edge + $::pin_clearance}]] - $::pin_clearance}]
    } else {
        set target [expr {[nearest_track [expr {$edge - $::pin_clearance}]] + $::pin_clearance}]
    }
    expr {round(($target - $edge) * $::dbu) / double($::dbu)}
}

# Distance from a pin's span to the nearest M3 track, negative inside it
proc track_clearance {x0 x1} {
    set track [nearest_track [expr {($x0 + $x1) / 2}]]
    if {$track >= $x0 && $track <= $x1} { return [expr {-min($track - $x0, $x1 - $track)}] }
    set below [expr {$track < $x0 ? $track : $track - $::track_step}]
    expr {min($x0 - $below, $below + $::track_step - $x1)}
}

set link_west_x [expr {$link_west_x + [pin_edge_shift [expr {$link_west_x + $rf_width}] east]}]
set link_east_x [expr {$link_east_x + [pin_edge_shift $link_east_x west]}]
set west_band   [expr {$link_west_x - $core_x0}]

set pin_spans [list \
    "west link column"   [expr {$link_west_x + $rf_width - $pin_depth}] [expr {$link_west_x + $rf_width}] \
    "east link column"   $link_east_x [expr {$link_east_x + $pin_depth}] \
    "descriptor macro 0" $ram_west_x  [expr {$ram_west_x + $pin_depth}] \
    "descriptor macro 1" [expr {$ram_east_x + $ram_width - $pin_depth}] [expr {$ram_east_x + $ram_width}]]
foreach {column x0 x1} $pin_spans {
    set clearance [track_clearance $x0 $x1]
    puts [format "Pins of the %s: %.3f to %.3f um, nearest M3 track %.3f um clear" $column $x0 $x1 $clearance]
    if {$clearance <= 0} { error "an M3 track runs through the pins of the $column" }
}

# West column MY and east column R0 face each other across the loop
# channel; the tail state caps the west column, the head state the east
set placements {}
for {set bank 0} {$bank < 4} {incr bank} {
    set y [expr {$column_base + $bank * $rf_height}]
    lappend placements [lindex $links $bank] $link_west_x $y MY
    lappend placements [lindex $links [expr {$bank + 4}]] $link_east_x $y R0
}
set cap_y [expr {$column_base + 4 * $rf_height}]
lappend placements $tail $link_west_x $cap_y MY
lappend placements $head $link_east_x $cap_y R0
lappend placements [lindex $descriptors 0] $ram_west_x $column_base R0
lappend placements [lindex $descriptors 1] $ram_east_x $column_base MY

foreach {inst x y orient} $placements {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# ==================================================================
# Macro legality
# ==================================================================

set boxes {}
foreach {inst x y orient} $placements {
    set box  [$inst getBBox]
    set name [$inst getName]
    lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] llx lly urx ury
    if {$llx < $core_x0 || $lly < $core_y0 || $urx > $core_x1 || $ury > $core_y1} {
        error "macro $name lies outside the core"
    }
    if {[$inst getOrient] ne $orient} {
        error "macro $name is [$inst getOrient], not $orient"
    }
    if {abs($llx - $x) > 0.5 || abs($lly - $y) > 0.5} {
        error [format "macro %s moved from %.3f %.3f to %.3f %.3f" $name $x $y $llx $lly]
    }
    foreach {other obox} $boxes {
        if {$llx < [lindex $obox 2] && [lindex $obox 0] < $urx && $lly < [lindex $obox 3] && [lindex $obox 1] < $ury} {
            error "macros $name and $other overlap"
        }
    }
    lappend boxes $name [list $llx $lly $urx $ury]
    puts [format "Macro %-40s %-20s %8.3f %8.3f %s" $name [[$inst getMaster] getName] $llx $lly $orient]
}

# ==================================================================
# Regions
# ==================================================================

# Written for placement reports and the floorplan check
set link_top [expr {$column_top}]
set regions [list \
    south       $core_x0     $core_y0     $core_x1     $column_base \
    west        $core_x0     $column_base $link_west_x $link_top \
    link        $link_west_x $column_base $ram_west_x  $link_top \
    east        $ram_west_x  $column_base $core_x1     $link_top \
    north       $core_x0     $link_top    $core_x1     $core_y1]
set file [open $out/regions.txt w]
puts $file "# region llx lly urx ury (um), written by flow/floorplan.tcl"
foreach {name llx lly urx ury} $regions {
    puts $file [format "%-6s %9.3f %9.3f %9.3f %9.3f" $name $llx $lly $urx $ury]
}
close $file
puts [format "Bands: west %.2f, south %.2f, north %.2f, east %.2f um" $west_band $south_band $north_band $east_band]

# ==================================================================
# Pins
# ==================================================================

set west_middle  [format "left:%.2f-%.2f" [expr {$die_height / 3}] [expr {2 * $die_height / 3}]]
set north_middle [format "top:%.2f-%.2f" [expr {$die_width / 3}] [expr {2 * $die_width / 3}]]
set sides [list \
    $pins_west_middle  $west_middle \
    $pins_north_middle $north_middle \
    $pins_west         left:* \
    $pins_east         right:* \
    $pins_south        bottom:*]

set sided {}
foreach {patterns region} $sides {
    set names {}
    foreach pattern $patterns {
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name] && [lsearch -exact $sided $name] < 0} {
                lappend names $name
                lappend sided $name
            }
        }
    }
    if {[llength $names] == 0} { error "no port matches $patterns" }
    set_io_pin_constraint -pin_names $names -region $region
}
foreach bterm [$block getBTerms] {
    if {[lsearch -exact $sided [$bterm getName]] < 0} {
        error "port [$bterm getName] has no side"
    }
}
lassign $pin_layers pin_horizontal pin_vertical
if {[info exists pin_file]} {
    # Every pin where a list from an earlier release puts it
    set listed {}
    set file [open $pin_file]
    foreach line [split [read $file] \n] {
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        lassign $line name layer x y width height
        if {[$block findBTerm $name] eq "NULL"} { error "pin list: no port $name" }
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
        lappend listed $name
    }
    close $file
    foreach bterm [$block getBTerms] {
        if {[lsearch -exact $listed [$bterm getName]] < 0} { error "pin list: port [$bterm getName] is not listed" }
    }
    puts "Pins: [llength $listed] placed from $pin_file"
} else {
    place_pins -hor_layers $pin_horizontal -ver_layers $pin_vertical
}

# ==================================================================
# Taps
# ==================================================================

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ==================================================================
# Spare cells
# ==================================================================

if {[info exists spare_island]} { source flow/spare_cells.tcl }

# ==================================================================
# Placement blockages
# ==================================================================

# Partial blockages over the loop and escape channels, between the halos.
# The channels lie at the die's centre of gravity, so global placement
# would fill them to its target density with scheduler and register
# logic, and leave no room for the loop's hold buffers and the tree.
set channels [list \
    loop   [expr {$link_west_x + $rf_width + $macro_halo}] [expr {$link_east_x - $macro_halo}] \
    escape [expr {$link_east_x + $rf_width + $macro_halo}] [expr {$ram_west_x - $macro_halo}]]
foreach {name x0 x1} $channels {
    set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($column_base * $dbu)}] \
                      [expr {round($x1 * $dbu)}] [expr {round($column_top * $dbu)}]]
    $blockage setMaxDensity $channel_density
    puts [format "Blockage over the %s channel: %.3f to %.3f um, %d%% of the placement density" \
        $name $x0 $x1 $channel_density]
}

# The routes between the west band and the loop channel turn round the
# top of the west link column, where the scheduler's deficit counters also
# gather, so that corner gets a partial blockage as well
set corner_x1 [expr {$link_west_x + $rf_width + $loop_channel / 2}]
set corner_y0 [expr {$column_top - $corner_below}]
set corner_y1 [expr {min($column_top + $corner_above, $core_y1)}]
set blockage [odb::dbBlockage_create $block [expr {round($core_x0 * $dbu)}] [expr {round($corner_y0 * $dbu)}] \
                  [expr {round($corner_x1 * $dbu)}] [expr {round($corner_y1 * $dbu)}]]
$blockage setMaxDensity $corner_density
puts [format "Blockage over the north-west corner: %.3f %.3f to %.3f %.3f um, %d%% of the placement density" \
    $core_x0 $corner_y0 $corner_x1 $corner_y1 $corner_density]

report_design_area
write_db  $out/floorplan.odb
write_def $out/floorplan.def
