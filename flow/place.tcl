# ------------------------------------------------------------------
# place.tcl    Global and detailed placement, congestion map
# ------------------------------------------------------------------

source $::env(LAYOUT_BASE)
set out $::env(PLACE_DIR)
file mkdir $out

read_db $::env(PDN_DIR)/pdn.odb
read_libraries
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(THREADS)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
set_dont_use [concat $::env(DONT_USE_CELLS) {DFFHQx4_* DFFLQx4_* SDF* ICG* DLL* DHL*}]

# Regions of the floorplan
set regions {}
set file [open $::env(FLOORPLAN_DIR)/regions.txt]
foreach line [split [read $file] \n] {
    if {[string match #* $line] || [llength $line] != 5} continue
    dict set regions [lindex $line 0] [lrange $line 1 4]
}
close $file

# ==================================================================
# Global placement
# ==================================================================

buffer_ports

# Port buffering passes trst_n by, so it gets its buffer here
set port_buffer BUFx4_ASAP7_75t_L
insert_buffer -buffer_cell $port_buffer -net [[[$block findBTerm trst_n] getNet] getName] \
    -buffer_name trst_n_buffer -net_name trst_n_buffered

# Repair can take a port's buffer into the logic behind it. Where the
# settings ask, a net that joins a signal port to one buffer alone is
# kept as it is, but for the ports that the settings leave free.
if {[info exists keep_port_nets] && $keep_port_nets} {
    foreach term [$block getBTerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set free 0
        foreach pattern $free_ports { if {[string match $pattern [$term getName]]} { set free 1 } }
        if {$free} continue
        set pins [$net getITerms]
        if {[llength $pins] != 1} continue
        set master [[[lindex $pins 0] getInst] getMaster]
        if {![string match BUF* [$master getName]]} continue
        $net setDoNotTouch 1
    }
}

# Regions of the north band, where the settings ask. Each spans a share
# of the band's width and takes the registers that its patterns name and
# the logic that drives them alone. The placer keeps every other cell
# out of a region, so logic shared with other registers stays outside.
proc drives_only {inst members} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
        if {[llength [$net getBTerms]] > 0} { return 0 }
        foreach load [$net getITerms] {
            if {$load ne $iterm && ![dict exists $members [[$load getInst] getName]]} { return 0 }
        }
    }
    return 1
}

if {[info exists place_regions]} {
    lassign [dict get $regions north] north_x0 north_y0 north_x1 north_y1
    set north_width [expr {$north_x1 - $north_x0}]
    foreach {name left right patterns} $place_regions {
        set members {}
        foreach pattern $patterns {
            foreach cell [get_cells -quiet $pattern] { dict set members [[sta::sta_to_db_inst $cell] getName] 1 }
        }
        if {[dict size $members] == 0} { error "region $name: no cell matches $patterns" }
        set registers [dict size $members]

        set work [dict keys $members]
        while {[llength $work] > 0} {
            set work [lassign $work member]
            foreach iterm [[$block findInst $member] getITerms] {
                if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
                foreach driver [$net getITerms] {
                    if {![$driver isOutputSignal]} continue
                    set inst [$driver getInst]
                    set master [$inst getMaster]
                    if {[dict exists $members [$inst getName]] || [$inst isFixed] || [$master isBlock]
                        || [$master isSequential]} continue
                    if {[drives_only $inst $members]} {
                        dict set members [$inst getName] 1
                        lappend work [$inst getName]
                    }
                }
            }
        }

        set region [odb::dbRegion_create $block $name]
        set x0 [expr {round(($north_x0 + $left * $north_width) * $dbu)}]
        set x1 [expr {round(($north_x0 + $right * $north_width) * $dbu)}]
        odb::dbBox_create $region $x0 [expr {round($north_y0 * $dbu)}] $x1 [expr {round($north_y1 * $dbu)}]
        foreach member [dict keys $members] { $region addInst [$block findInst $member] }
        puts [format "Region %s: %.2f to %.2f um of the north band, %d registers and %d cells of their logic" \
            $name [um $x0] [um $x1] $registers [expr {[dict size $members] - $registers}]]
    }
}

# Port registers in a strip along their edge, where the settings ask:
# the register that an output's kept buffer reads, and every register
# that an input's kept buffer drives, each through one inverter or
# buffer at most, since the flip-flops have inverted outputs alone
proc is_repeater {inst} {
    regexp {^(INV|BUF)} [[$inst getMaster] getName]
}

proc neighbours {inst direction} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [set net [$iterm getNet]] eq "NULL"} continue
        if {($direction eq "back" && ![$iterm isInputSignal]) || ($direction eq "ahead" && ![$iterm isOutputSignal])} continue
        foreach pin [$net getITerms] {
            if {[$pin getInst] eq $inst} continue
            if {($direction eq "back" && [$pin isOutputSignal]) || ($direction eq "ahead" && [$pin isInputSignal])} {
                lappend found [$pin getInst]
            }
        }
    }
    return $found
}

proc port_registers {pattern} {
    set registers {}
    foreach term [$::block getBTerms] {
        if {![string match $pattern [$term getName]] || [set net [$term getNet]] eq "NULL"} continue
        if {![$net isDoNotTouch]} continue
        set direction [expr {[$term getIoType] eq "INPUT" ? "ahead" : "back"}]
        set buffer [[lindex [$net getITerms] 0] getInst]
        foreach inst [neighbours $buffer $direction] {
            if {[is_repeater $inst]} {
                set next [neighbours $inst $direction]
            } else {
                set next [list $inst]
            }
            foreach candidate $next {
                if {[[$candidate getMaster] isSequential]} {
                    lappend registers $candidate
                } elseif {$direction eq "ahead" && [info exists ::edge_register_gates] && $::edge_register_gates} {
                    # An input's register often sits behind one gate (its
                    # synchronous reset), which the strip must take too
                    foreach sink [neighbours $candidate ahead] {
                        if {[[$sink getMaster] isSequential]} { lappend registers $sink }
                    }
                }
            }
        }
    }
    lsort -unique $registers
}

set edge_regions {}
if {[info exists edge_registers]} {
    set core [$block getCoreArea]
    foreach {side width patterns} $edge_registers {
        set registers {}
        foreach pattern $patterns { lappend registers {*}[port_registers $pattern] }
        if {[llength $registers] == 0} { error "edge registers: no register behind $patterns" }
        set strip [expr {round($width * $dbu)}]
        if {$side eq "east"} {
            set x0 [expr {[$core xMax] - $strip}]
            set x1 [$core xMax]
        } else {
            set x0 [$core xMin]
            set x1 [expr {[$core xMin] + $strip}]
        }
        set region [odb::dbRegion_create $block ${side}_ports]
        odb::dbBox_create $region $x0 [$core yMin] $x1 [$core yMax]
        foreach inst $registers { $region addInst $inst }
        puts [format "Region %s_ports: %d registers within %.2f um of the %s edge" $side [llength $registers] $width $side]
        lappend edge_regions $region
    }
}

global_placement -timing_driven -density $place_density -random_seed $place_seed

# The scheduler's region leaves a seam of crowded routes along its edge,
# so a second pass without it goes on from these places and lets cells
# cross the edge
if {[info exists place_regions]} {
    foreach {name left right patterns} $place_regions { odb::dbRegion_destroy [$block findRegion $name] }
    global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed
}

# Global placement draws a kept port buffer toward its logic, leaving a
# long wire at the port that its timing view doesn't see. Each such
# buffer goes back to the core's edge beside its pin, and detailed
# placement finds it a legal site there.
if {[info exists keep_port_nets] && $keep_port_nets} {
    set core [$block getCoreArea]
    foreach term [$block getBTerms] {
        set net [$term getNet]
        if {$net eq "NULL" || ![$net isDoNotTouch]} continue
        set buffer [[lindex [$net getITerms] 0] getInst]
        lassign [$term getFirstPinLocation] found pin_x pin_y
        if {!$found} continue
        set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
        set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
        $buffer setLocation $x $y
    }
}

# The detailed placer takes a partial blockage for a full one and would
# empty the channels, so the blockages end with global placement
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] < 100} { odb::dbBlockage_destroy $blockage }
}

# ==================================================================
# Repair and detailed placement
# ==================================================================

# Cells that land in the scheduler region keep free sites beside them
lassign [dict get $regions north] north_x0 north_y0
set crowded {}
foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
    if {[um [lindex [$inst getLocation] 1]] >= $north_y0} { lappend crowded $cell }
}
if {$scheduler_padding > 0 && [llength $crowded] > 0} {
    set_placement_padding -instances $crowded -left $scheduler_padding -right $scheduler_padding
}

estimate_parasitics -placement
repair_design

# Setup repair, sizing and threshold swaps included, where the settings ask
if {[info exists place_repair_setup] && $place_repair_setup} {
    repair_timing -setup
}

detailed_placement
check_placement

# The edge strips end with placement, so the later stages and the DEF
# see the cells alone
foreach region $edge_regions { odb::dbRegion_destroy $region }

# ==================================================================
# Reports
# ==================================================================

estimate_parasitics -placement

report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout capacitance slew} \
    -digits 1 > $out/worst_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/hold_paths.rpt

# Link-follow loop: link read data back to the link read address
set link_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $regfile_master
        && ![string match $head_pattern [$inst getName]] && ![string match $tail_pattern [$inst getName]]} {
        lappend link_macros [$inst getName]
    }
}
set link_from {}
set link_to   {}
foreach name $link_macros {
    lappend link_from {*}[get_pins -of_objects [get_cells $name] -filter "name =~ rdata_out*"]
    lappend link_to   {*}[get_pins -of_objects [get_cells $name] -filter "name =~ raddr_in*"]
}
# The loop closes in a register or in the macro's own address latch,
# so both the paths from the read data and those into the address count
report_checks -from $link_from -path_delay max -fields {fanout capacitance} -digits 1 > $out/link_loop.rpt
report_checks -to $link_to -path_delay max -fields {fanout capacitance} -digits 1 >> $out/link_loop.rpt

# Density by region: cell area over the free area. Halos of abutted
# macros overlap, so the keep-out is the union of the boxes, not their sum.
proc union_area {boxes} {
    set edges {}
    foreach box $boxes { lappend edges [lindex $box 0] [lindex $box 2] }
    set edges [lsort -real -unique $edges]
    set area 0.0
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        set spans {}
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x0 <= $left && $x1 >= $right} { lappend spans [list $y0 $y1] }
        }
        set covered 0.0
        set reach   ""
        foreach span [lsort -real -index 0 $spans] {
            lassign $span low high
            if {$reach eq "" || $low > $reach} {
                set covered [expr {$covered + $high - $low}]
                set reach $high
            } elseif {$high > $reach} {
                set covered [expr {$covered + $high - $reach}]
                set reach $high
            }
        }
        set area [expr {$area + $covered * ($right - $left)}]
    }
    return $area
}

set keepouts {}
set cells    {}
foreach inst [$block getInsts] {
    set ibox [$inst getBBox]
    lassign [list [um [$ibox xMin]] [um [$ibox yMin]] [um [$ibox xMax]] [um [$ibox yMax]]] llx lly urx ury
    if {[[$inst getMaster] isBlock]} {
        lappend keepouts [list [expr {$llx - $macro_halo}] [expr {$lly - $macro_halo}] \
                               [expr {$urx + $macro_halo}] [expr {$ury + $macro_halo}]]
    } else {
        lappend cells [list [expr {($llx + $urx) / 2}] [expr {($lly + $ury) / 2}] [expr {($urx - $llx) * ($ury - $lly)}]]
    }
}

set file [open $out/density.rpt w]
puts $file [format "%-8s %10s %10s %8s" region free_um2 cells_um2 density]
dict for {name box} $regions {
    lassign $box x0 y0 x1 y1
    set clipped {}
    foreach keepout $keepouts {
        lassign $keepout kx0 ky0 kx1 ky1
        set kx0 [expr {max($x0, $kx0)}]
        set ky0 [expr {max($y0, $ky0)}]
        set kx1 [expr {min($x1, $kx1)}]
        set ky1 [expr {min($y1, $ky1)}]
        if {$kx0 < $kx1 && $ky0 < $ky1} { lappend clipped [list $kx0 $ky0 $kx1 $ky1] }
    }
    set free [expr {($x1 - $x0) * ($y1 - $y0) - [union_area $clipped]}]
    set used 0.0
    foreach cell $cells {
        lassign $cell cx cy area
        if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} { set used [expr {$used + $area}] }
    }
    puts $file [format "%-8s %10.1f %10.1f %7.1f%%" $name $free $used [expr {100 * $used / $free}]]
}
close $file

# Congestion at global route
global_route -allow_congestion -congestion_report_file $out/congestion.rpt

# Usage and capacity of every gcell on each signal layer, for the map
set tech [ord::get_db_tech]
lassign [split $signal_layers -] low_layer high_layer
set low_level  [[$tech findLayer $low_layer] getRoutingLevel]
set high_level [[$tech findLayer $high_layer] getRoutingLevel]
set map_layers {}
foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {[$layer getType] eq "ROUTING" && $level >= $low_level && $level <= $high_level} { lappend map_layers $layer }
}
set grid   [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set file [open $out/congestion_map.txt w]
puts $file "# gcell usage and capacity by layer after global routing, written by flow/place.tcl"
puts $file "x [lmap value $grid_x { um $value }]"
puts $file "y [lmap value $grid_y { um $value }]"
puts $file "layers [lmap layer $map_layers { $layer getName }]"
puts $file "directions [lmap layer $map_layers { $layer getDirection }]"
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set ibox [$inst getBBox]
    puts $file "macro [um [$ibox xMin]] [um [$ibox yMin]] [um [$ibox xMax]] [um [$ibox yMax]]"
}
for {set column 0} {$column < [llength $grid_x]} {incr column} {
    for {set row 0} {$row < [llength $grid_y]} {incr row} {
        set line "$column $row"
        foreach layer $map_layers {
            append line " [$grid getUsage $layer $column $row] [$grid getCapacity $layer $column $row]"
        }
        puts $file $line
    }
}
close $file

set placed 0
set taps   0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[[$inst getMaster] getName] eq $tap_cell} { incr taps } else { incr placed }
}
puts "Placed cells: $placed, taps: $taps"
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

write_db  $out/placed.odb
write_def $out/placed.def
write_verilog -remove_cells {TAPCELL*} $out/placed.v

