# ------------------------------------------------------------------
# functional_eco.tcl    Functional ECO on the released routed database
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

set db    [ord::get_db]
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
set_dont_use [concat $::env(DONT_USE_CELLS) {DFFHQx4_* DFFLQx4_* SDF* ICG* DLL* DHL*}]

# The released parasitics serve every net that the ECO leaves alone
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

set fill_pattern {^(DECAP|FILLER)}
set cells_before {}
foreach inst [$block getInsts] {
    if {[regexp $fill_pattern [[$inst getMaster] getName]]} continue
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set nets_before {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set nets_before [$net getName] [net_pins $net]
}

# Fill goes back once the new cells are placed
remove_fillers
global_route -start_incremental

# ==================================================================
# Edits
# ==================================================================

# Names from the netlists; a name that the database keeps with escaped
# brackets is tried both ways
proc find_object {kind name} {
    foreach candidate [list $name [string map {\\[ [ \\] ]} $name]] {
        set object [$::block find$kind $candidate]
        if {$object ne "NULL"} { return $object }
    }
    error "ECO: no [string tolower $kind] $name in the database"
}

set new_registers {}
set new_cells {}
set removed_cells 0

proc eco_net {name} {
    if {[$::block findNet $name] ne "NULL"} { error "ECO: net $name exists already" }
    odb::dbNet_create $::block $name
}

# New registers become scan flip-flops at once, as the scan swap does
proc eco_cell {kind name master} {
    if {$kind eq "register"} {
        if {![regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master -> edge size vt]} {
            error "ECO: register $name ($master) has no scan twin"
        }
        set master SDF${edge}x${size}_$vt
    }
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} { error "ECO: no master $master" }
    set inst [odb::dbInst_create $::block $cell $name]
    if {$inst eq "NULL"} { error "ECO: cell $name could not be created" }
    lappend ::new_cells $inst
    if {$kind eq "register"} { lappend ::new_registers $inst }
}

proc eco_connect {name pin net_name} {
    set inst [find_object Inst $name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "ECO: $name has no pin $pin" }
    set net [find_object Net $net_name]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

proc eco_remove {name} {
    odb::dbInst_destroy [find_object Inst $name]
    incr ::removed_cells
}

source $::env(ECO_EDITS)
puts "ECO edits: [llength $new_cells] cells added, of them [llength $new_registers] registers, $removed_cells removed"

# Nets that the removed cells leave without pins
set empty 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] > 0 || [llength [$net getBTerms]] > 0} continue
    odb::dbNet_destroy $net
    incr empty
}
puts "ECO: $empty nets without pins removed"

# ==================================================================
# Placement of the new cells
# ==================================================================

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each new cell goes to the mean place of the placed cells on its nets,
# leaving out wide nets. A second pass takes the first pass's places.
foreach pass {1 2} {
    foreach inst $new_cells {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
                lassign [centre $neighbour] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs] == 0} continue
        set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
        set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}
foreach inst $new_cells {
    if {![$inst isPlaced]} { error "ECO: [$inst getName] has no placed neighbour" }
}

# Start cells are locked, so that only new cells move
set placed_start {}
foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        lappend placed_start $inst
    }
}
proc lock_start_cells {status} {
    foreach inst $::placed_start { $inst setPlacementStatus $status }
}
lock_start_cells LOCKED
detailed_placement
lock_start_cells PLACED
check_placement

# ==================================================================
# Clock and scan enable of the new registers
# ==================================================================

# Each new register joins the leaf of the core clock tree, and the scan
# enable branch, of the nearest register on an ungated leaf
set leaf_pattern {^clknet_leaf_[0-9]+_clk$}
set leaf_registers {}
foreach inst [$block getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]] || [lsearch -exact $new_registers $inst] >= 0} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock ne "NULL" && [regexp $leaf_pattern [$clock getName]]} { lappend leaf_registers $inst }
}

proc nearest {inst candidates} {
    lassign [centre $inst] x y
    set best ""
    set best_distance 0
    foreach other $candidates {
        lassign [centre $other] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    return $best
}

foreach inst $new_registers {
    set neighbour [nearest $inst $leaf_registers]
    [$inst findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
    [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
    puts "ECO clock: [$inst getName] on [[[$neighbour findITerm CLK] getNet] getName]"
}

# ==================================================================
# Scan chains
# ==================================================================

# The release's chain order, kept as text, since instance names hold
# escaped brackets
set file [open $::env(ECO_START_CHAINS)]
set chain_lines [split [string trimright [read $file] \n] \n]
close $file

set summary {}
set elements {}
foreach line $chain_lines {
    if {[string match "#*" $line] || $line eq ""} continue
    if {[regexp {^chain (\d+) (\S+) (\S+) (\d+) (\d+) (\d+)$} $line -> chain scan_in scan_out registers latches inverting]} {
        dict set summary $chain [list $scan_in $scan_out $registers $latches $inverting]
    } elseif {[regexp {^(\d+) (\S+) (\S+) (\S+) (\S+)$} $line -> chain position kind clock name]} {
        dict lappend elements $chain [list $position $kind $clock $name]
    } else {
        error "ECO: unreadable chain line: $line"
    }
}

# Each new register goes after the nearest core register whose successor
# is a core register, at most two to a chain, so that the chains stay
# within three registers of each other. The nearest pair of register and
# place is taken first.
set places {}
foreach inst $new_registers {
    lassign [centre $inst] x y
    dict for {chain list} $elements {
        set best ""
        for {set index 0} {$index < [llength $list] - 1} {incr index} {
            lassign [lindex $list $index] position kind clock name
            lassign [lindex $list [expr {$index + 1}]] next_position next_kind next_clock next_name
            if {$kind ne "flop" || $next_kind ne "flop" || $clock ne "clk" || $next_clock ne "clk"} continue
            set next [$block findInst $next_name]
            if {$next eq "NULL"} { error "ECO: chain register $next_name is not in the database" }
            lassign [centre $next] nx ny
            set distance [expr {abs($nx - $x) + abs($ny - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $inst $chain $next_name]
            }
        }
        if {$best ne ""} { lappend places $best }
    }
}

set per_chain {}
set placed_registers {}
foreach place [lsort -integer -index 0 $places] {
    lassign $place distance inst chain next_name
    if {$inst in $placed_registers} continue
    if {[dict exists $per_chain $chain] && [dict get $per_chain $chain] >= 2} continue
    dict incr per_chain $chain
    lappend placed_registers $inst

    # The successor's scan input now comes through the new register
    set next [$block findInst $next_name]
    set scan_net [[$next findITerm SI] getNet]
    [$next findITerm SI] disconnect
    [$inst findITerm SI] connect $scan_net
    [$next findITerm SI] connect [[$inst findITerm QN] getNet]

    set list [dict get $elements $chain]
    set index [lsearch -exact -index 3 $list $next_name]
    set list [linsert $list $index [list - flop clk [$inst getName]]]
    set numbered {}
    set position 0
    foreach element $list {
        if {[lindex $element 1] eq "flop"} {
            lset element 0 $position
            incr position
        }
        lappend numbered $element
    }
    dict set elements $chain $numbered
    lassign [dict get $summary $chain] scan_in scan_out registers latches inverting
    dict set summary $chain [list $scan_in $scan_out [expr {$registers + 1}] $latches [expr {1 - $inverting}]]
    puts [format "ECO scan: %s into chain %d, %.1f um from its successor" [$inst getName] $chain [expr {$distance / 1000.0}]]
}
if {[llength $placed_registers] != [llength $new_registers]} { error "ECO: a new register found no chain place" }

set file [open $out/scan_chains.txt w]
puts $file "# Scan chains of $::env(DESIGN) in shift order, written by flow/functional_eco.tcl"
puts $file "# chain  scan_in  scan_out  registers  lockup_latches  inverting"
foreach chain [lsort -integer [dict keys $summary]] {
    puts $file "chain $chain [join [dict get $summary $chain] { }]"
}
puts $file "# chain  position  kind  clock  instance"
foreach chain [lsort -integer [dict keys $elements]] {
    foreach element [dict get $elements $chain] {
        puts $file "$chain [join $element { }]"
    }
}
close $file

# ==================================================================
# Repair of the touched paths
# ==================================================================

# Start cells may not be resized or removed, so repair works on the new
# cells and on buffers of its own. The setup margin is the one that the
# release's repair after the tree took.
foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]]} { set_dont_touch $inst }
}
estimate_parasitics -placement
read_spef -corner slow $::env(ECO_START_SPEF)
read_spef -corner fast $::env(ECO_START_SPEF)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_design
repair_timing -setup -setup_margin 100
repair_timing -hold -hold_margin 5
lock_start_cells LOCKED
detailed_placement
lock_start_cells PLACED
check_placement
foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]]} { unset_dont_touch $inst }
}

# ==================================================================
# Incremental route
# ==================================================================

set touched {}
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
    if {$changed} {
        lappend touched $name
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
}
global_route -end_incremental -congestion_report_file $out/congestion.rpt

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
# Fill, supplies and the ECO database
# ==================================================================

set fill_cells {}
foreach vt {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill_cells
check_placement

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open }
    }
}
if {$open > 0} { error "$open supply pins are unconnected" }

# What changed against the start database
set added 0
set resized 0
set moved 0
set present {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp $fill_pattern [[$inst getMaster] getName]]} continue
    dict set present $name 1
    if {![dict exists $cells_before $name]} {
        incr added
        continue
    }
    lassign [dict get $cells_before $name] master location
    if {$master ne [[$inst getMaster] getName]} { incr resized }
    if {$location ne [$inst getLocation]} { incr moved }
}
set removed 0
foreach name [dict keys $cells_before] {
    if {![dict exists $present $name]} { incr removed }
}
set file [open $out/eco_changes.txt w]
puts $file "cells_added $added"
puts $file "cells_removed $removed"
puts $file "cells_resized $resized"
puts $file "cells_moved $moved"
puts $file "nets_routed_again [llength $touched]"
puts $file "routing_violations $violations"
close $file
puts "ECO: $added cells added, $removed removed, $resized resized, $moved moved, [llength $touched] nets routed again"

write_db  $out/final.odb
write_def $out/final.def
write_verilog -remove_cells [list $tap_cell {*}$fill_cells] $out/final.v
if {$violations > 0} { error "$violations routing violations, listed in $out/eco_drc.rpt" }
if {$moved > 0} { error "$moved start cells moved" }
