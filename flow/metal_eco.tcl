# ------------------------------------------------------------------
# metal_eco.tcl    Metal-only ECO on spare cells of a routed release
# ------------------------------------------------------------------

source $::env(LAYOUT_BASE)
set out $::env(ECO_LAYOUT_DIR)
file mkdir $out

define_corners slow fast
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] { read_liberty -corner slow $lib }
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] { read_liberty -corner fast $lib }
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(ROUTE_THREADS)

# Hold buffers are spare buffers, put in series with a new data pin
# until it meets the margin
set spare_hold_buffer BUFx2_ASAP7_75t_L
set hold_margin       10.0
set hold_rounds       4

set db    [ord::get_db]
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

read_spef -corner slow $::env(ECO_START_SPEF)
read_spef -corner fast $::env(ECO_START_SPEF)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ==================================================================
# Start state
# ==================================================================

proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set nets_before {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set nets_before [$net getName] [net_pins $net]
}

global_route -start_incremental

# ==================================================================
# Edits
# ==================================================================

proc find_object {kind name} {
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set object [$::block find$kind $candidate]
        if {$object ne "NULL"} { return $object }
    }
    error "ECO: no [string tolower $kind] $name in the database"
}

proc eco_net {name} {
    if {[$::block findNet $name] ne "NULL"} { error "ECO: net $name exists already" }
    odb::dbNet_create $::block $name
}

proc eco_connect {name pin net_name} {
    set inst [find_object Inst $name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "ECO: $name has no pin $pin" }
    set net [find_object Net $net_name]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

# The taken spares, from the mapping's record
set taken {}
set file [open $::env(ECO_TAKEN)]
foreach line [split [read $file] \n] {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    dict set taken [lindex $line 0] [lrange $line 1 end]
}
close $file

# Spares and their tie nets are held from repair; a taken spare is
# released for good, its tie net only while it is cut
proc release_spare {name} {
    set inst [find_object Inst $name]
    $inst setDoNotTouch 0
    set tie_net [$::block findNet ${name}_tied]
    if {$tie_net eq "NULL"} { error "ECO: spare $name has no tie net" }
    $tie_net setDoNotTouch 0
    return $tie_net
}

set tie_nets {}
foreach name [dict keys $taken] { lappend tie_nets [release_spare $name] }
source $::env(ECO_EDITS)
foreach net $tie_nets { $net setDoNotTouch 1 }
puts "ECO edits: [dict size $taken] spares taken up"

# ==================================================================
# Hold
# ==================================================================

# Hold is judged on estimates from the global route for every net. The
# release's parasitics can't serve: a net that gained or lost a pin no
# longer matches them, and the timer then joins its new loads to the
# driver without a wire.
proc changed_nets {} {
    set result {}
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $::nets_before $name] || [dict get $::nets_before $name] ne [net_pins $net]} {
            lappend result $net
        }
    }
    return $result
}

proc route_changed {} {
    foreach net [changed_nets] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental -congestion_report_file $::out/congestion.rpt
    estimate_parasitics -global_routing
}

# Data pins that the change drives: the loads of its new nets
proc eco_endpoints {} {
    set pins {}
    foreach net [$::block getNets] {
        if {![string match eco2_* [$net getName]]} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {![$iterm isInputSignal]} continue
            if {[regexp {^(SDF|DFF)} [$master getName]] && [[$iterm getMTerm] getName] in {D SI}} {
                lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return [lsort -unique $pins]
}

# Free spare buffers by place
set spare_buffers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $spare_pattern $name] || [dict exists $taken $name]} continue
    if {[[$inst getMaster] getName] ne $spare_hold_buffer} continue
    lappend spare_buffers $inst
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc nearest_buffer {inst} {
    lassign [centre $inst] x y
    set best ""
    set best_distance 0
    foreach buffer $::spare_buffers {
        lassign [centre $buffer] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $buffer
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "ECO: no free spare buffer left for hold" }
    set ::spare_buffers [lsearch -all -inline -not -exact $::spare_buffers $best]
    return $best
}

# A spare buffer goes in series at each endpoint short of the margin,
# and the nets are routed again, until none is short
set hold_count 0
route_changed
for {set round 1} {$round <= $hold_rounds} {incr round} {
    set short {}
    foreach pin_name [eco_endpoints] {
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} { error "ECO: no timing pin $pin_name" }
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < $hold_margin} { lappend short [list $pin_name $slack] }
    }
    puts "ECO hold round $round: [llength $short] endpoints under $hold_margin ps"
    if {[llength $short] == 0} break
    if {$round == $hold_rounds} { error "ECO: hold still short at [llength $short] endpoints" }
    global_route -start_incremental
    foreach item $short {
        lassign $item pin_name slack
        lassign [split $pin_name /] inst_name pin
        set inst [find_object Inst $inst_name]
        set buffer [nearest_buffer $inst]
        set tie_net [release_spare [$buffer getName]]
        set iterm [$inst findITerm $pin]
        set feed [$iterm getNet]
        set name eco2_hold[incr hold_count]
        set net [odb::dbNet_create $block $name]
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        $tie_net setDoNotTouch 1
        $iterm disconnect
        $iterm connect $net
        dict set taken [$buffer getName] [list [[$buffer getMaster] getName] \
            [lindex [split [$buffer getName] _] 1] hold]
        puts [format "ECO hold: %s before %s (%.1f ps)" [$buffer getName] $pin_name $slack]
    }
    route_changed
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ==================================================================
# Detailed route
# ==================================================================

lassign [split $signal_layers -] bottom_layer top_layer
proc route_violations {report} {
    if {![file exists $report]} { error "the router wrote no report $report" }
    set file [open $report]
    set count [llength [lsearch -all [split [read $file] \n] "*violation type:*"]]
    close $file
    return $count
}
for {set call 1} {$call <= 3} {incr call} {
    file delete $out/eco_drc.rpt
    detailed_route -output_drc $out/eco_drc.rpt \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
    set violations [route_violations $out/eco_drc.rpt]
    puts "Detailed route call $call: $violations violations"
    if {$violations == 0} break
}

# ==================================================================
# What changed against the start database
# ==================================================================

set added 0
set resized 0
set moved 0
set present {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $cells_before $name]} {
        incr added
        continue
    }
    lassign [dict get $cells_before $name] master location orient
    if {$master ne [[$inst getMaster] getName]} { incr resized }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} { incr moved }
}
set removed 0
foreach name [dict keys $cells_before] {
    if {![dict exists $present $name]} { incr removed }
}
set rerouted [llength [changed_nets]]

set file [open $out/eco_changes.txt w]
puts $file "cells_added $added"
puts $file "cells_removed $removed"
puts $file "cells_resized $resized"
puts $file "cells_moved $moved"
puts $file "nets_with_new_pins $rerouted"
puts $file "hold_buffers $hold_count"
puts $file "routing_violations $violations"
close $file

set file [open $out/taken_spares.txt w]
puts $file "# Spare cells taken up by ECO 2, written by flow/metal_eco.tcl from the mapping's record and the hold buffers"
puts $file "# instance  master  island  use"
foreach name [lsort -dictionary [dict keys $taken]] {
    lassign [dict get $taken $name] master island use
    puts $file [format "%-14s %-22s %3d %s" $name $master $island $use]
}
close $file
puts "ECO: $added cells added, $removed removed, $resized resized, $moved moved, $hold_count hold buffers"

write_db  $out/final.odb
write_def $out/final.def
set fill_cells {}
foreach vt {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
write_verilog -remove_cells [list $tap_cell {*}$fill_cells] $out/final.v
if {$violations > 0} { error "$violations routing violations, listed in $out/eco_drc.rpt" }
if {$added + $removed + $resized + $moved > 0} { error "start cells changed: see $out/eco_changes.txt" }
