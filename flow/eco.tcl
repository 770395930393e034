# ------------------------------------------------------------------
# eco.tcl    Last setup and hold repair on the routed database
# ------------------------------------------------------------------

source $::env(LAYOUT_BASE)
set out $::env(ECO_DIR)
file mkdir $out

define_corners slow fast
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] { read_liberty -corner slow $lib }
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] { read_liberty -corner fast $lib }
read_db $::env(ROUTE_DIR)/route.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(ROUTE_THREADS)

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
set_dont_use [concat $::env(DONT_USE_CELLS) {DFFHQx4_* DFFLQx4_* SDF* ICG* DLL* DHL*}]

# Extracted in a session of its own, one rule set for both corners
read_spef -corner slow $out/route.spef
read_spef -corner fast $out/route.spef

report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ==================================================================
# Repair
# ==================================================================

# Each cell's master and place, and each net's pins, before the repair
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set nets_before {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set nets_before [$net getName] [net_pins $net]
}

global_route -start_incremental

# ==================================================================
# Tree nets with slow far loads
# ==================================================================

# A tree net routed round a macro column can reach its far loads with an
# edge so slow that the leaves behind them come tens of ps after the rest
# of the tree. Loads of a tree buffer slower than clock_split_slew move to
# a buffer of their own among them, fed from the tree buffer's input.
proc split_slow_clock_loads {limit} {
    set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
    set count 0
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} continue

        set slow {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} continue
            set slew [get_property [sta::db_to_sta_pin $iterm] slew_max_rise]
            if {$slew > $limit} { lappend slow $iterm }
        }
        if {[llength $slow] == 0} continue

        set x 0
        set y 0
        foreach iterm $slow {
            lassign [[$iterm getInst] getLocation] load_x load_y
            incr x $load_x
            incr y $load_y
        }
        set buffer [odb::dbInst_create $::block $master clock_split_$count]
        set split_net [odb::dbNet_create $::block clock_split_${count}_clk]
        $split_net setSigType CLOCK
        [$buffer findITerm A] connect [[$driver findITerm A] getNet]
        [$buffer findITerm Y] connect $split_net
        foreach iterm $slow {
            $iterm disconnect
            $iterm connect $split_net
        }
        $buffer setLocation [expr {$x / [llength $slow]}] [expr {$y / [llength $slow]}]
        $buffer setPlacementStatus PLACED
        puts "Clock split: [llength $slow] loads of [$net getName] over $limit ps on [$buffer getName]"
        incr count
    }
}

if {[info exists clock_split_slew]} {
    split_slow_clock_loads $clock_split_slew
}

repair_design
repair_timing -setup
repair_timing -hold -hold_margin 5

# Cells that are unchanged keep their places, so only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# Nets whose pins changed or moved lose their wires and are routed again
set touched 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set cell [$inst getName]
            if {![dict exists $cells_before $cell] || [dict get $cells_before $cell] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
                set changed 1
                break
            }
        }
    }
    if {$changed && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr touched
    }
}
puts "ECO: [expr {[llength [$block getInsts]] - [dict size $cells_before]}] cells more, $touched nets routed again"

global_route -end_incremental -congestion_report_file $out/congestion.rpt

# ==================================================================
# Detailed route
# ==================================================================

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $out/eco_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

set violations 0
if {[file exists $out/eco_drc.rpt]} {
    set file [open $out/eco_drc.rpt]
    set violations [llength [lsearch -all [split [read $file] \n] "*violation type:*"]]
    close $file
}
puts "Routing violations: $violations"

write_db  $out/eco.odb
write_def $out/eco.def
if {$violations > 0} { error "$violations routing violations, listed in $out/eco_drc.rpt" }
