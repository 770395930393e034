# ------------------------------------------------------------------
# cts.tcl    Clock trees, then setup and hold repair
# ------------------------------------------------------------------

source $::env(LAYOUT_BASE)
set out $::env(CTS_DIR)
file mkdir $out

# Setup at the slow corner, hold at both
define_corners slow fast
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] { read_liberty -corner slow $lib }
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] { read_liberty -corner fast $lib }
read_db $::env(STITCH_DIR)/stitched.odb
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(THREADS)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [concat $::env(DONT_USE_CELLS) {DFFHQx4_* DFFLQx4_* SDF* ICG* DLL* DHL*}]

# The platform prices clock wires at about 51 ohm/um; M5 has 19
set_wire_rc -clock -layer M5

# ==================================================================
# Sinks hung on the tree afterwards
# ==================================================================

# The tree builder would give the macros a tree of their own, clocked
# well ahead of the registers, so they join the register tree after it.
# So do the lockup latches, which stitching put on the clock root.
set hung {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter {is_clock==1}] {
            lappend hung [$inst findITerm [get_property $pin lib_pin_name]]
        }
    } elseif {[$master getName] eq $lockup_latch} {
        lappend hung [$inst findITerm CLK]
    }
}
set hung_nets {}
foreach iterm $hung {
    lappend hung_nets [$iterm getNet]
    $iterm disconnect
}
puts "Clock pins taken off the tree: [llength $hung]"

# ==================================================================
# Clock trees
# ==================================================================

set clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set root_buffer   BUFx12_ASAP7_75t_L
set tree_skew     40

clock_tree_synthesis -root_buf $root_buffer -buf_list $clock_buffers \
    -max_skew $tree_skew -apply_ndr none

# Trunk nets, those that reach no register, get double width and spacing
create_ndr -name clock_trunk -width {M5:M6 *2} -spacing {M5:M6 *2}
set trunks 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
            set leaf 1
            break
        }
    }
    if {!$leaf && [llength [$net getITerms]] > 1} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunks
    }
}
puts "Clock trunk nets with the wide rule: $trunks"

# ==================================================================
# Macros and latches on the register tree
# ==================================================================

# A leaf net is driven by a tree buffer and clocks registers; those
# behind a clock gate are left out
proc clock_source {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

proc leaf_nets {port} {
    set leaves {}
    foreach net [$::block getNets] {
        set driver ""
        set registers 0
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            } elseif {[[$pin getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$pin getInst] getMaster] getName]]} {
                incr registers
            }
        }
        if {$registers == 0 || $driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
        if {[clock_source $net] ne $port} continue
        lappend leaves [list $net $driver {*}[$driver getLocation]]
    }
    return $leaves
}

proc nearest {candidates x y} {
    set best {}
    foreach candidate $candidates {
        lassign $candidate net driver cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq {} || $distance < [lindex $best end]} { set best [list {*}$candidate $distance] }
    }
    return $best
}

# A latch takes the nearest leaf. A macro's clock pin loads a leaf like
# dozens of registers, so each pin gets a buffer of its own beside the
# leaf buffers, driven from their parent net. One buffer for both pins
# of a 1R1W macro carries twice a leaf's load and clocks the macro after
# the latest registers.
set leaves {}
set macro_buffer [[ord::get_db] findMaster [lindex $clock_buffers 0]]
set macro_pins {}
foreach iterm $hung net $hung_nets {
    set port [clock_source $net]
    set inst [$iterm getInst]
    if {$port eq ""} { error "[$inst getName]/[[$iterm getMTerm] getName] has no clock port" }
    if {![dict exists $leaves $port]} { dict set leaves $port [leaf_nets $port] }
    if {[[$inst getMaster] isBlock]} {
        lappend macro_pins $iterm $port
        continue
    }
    lassign [nearest [dict get $leaves $port] {*}[$inst getLocation]] leaf driver
    $iterm connect $leaf
    puts "Latch [$inst getName] on [$leaf getName]"
}

set index 0
foreach {iterm port} $macro_pins {
    set box [$iterm getBBox]
    set x [$box xMin]
    set y [$box yMin]
    lassign [nearest [dict get $leaves $port] $x $y] leaf driver
    set parent [[$driver findITerm A] getNet]
    set buffer [odb::dbInst_create $block $macro_buffer clock_macro_$index]
    incr index
    set net [odb::dbNet_create $block [$buffer getName]_clk]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "Macro pin %s/%s on %s from %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [$buffer getName] [$parent getName]]
}
detailed_placement

# ==================================================================
# Fabric tree balanced with the core tree
# ==================================================================

# The scan modes time clk and hclk as one synchronous pair, and the
# fabric tree is far shorter. Buffers at its root bring its mean arrival
# at the slow corner up to the core tree's, or its registers' hold into
# the core domain fails in shift and capture.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# mean_clock_arrival comes with the constraints' port budget helper
set balance_clocks {clk hclk}
set balance_buffer [lindex $clock_buffers end]
lassign $balance_clocks reference balanced
set target [mean_clock_arrival $reference slow]
set root_net [[$block findBTerm $balanced] getNet]
for {set count 0} {[set arrival [mean_clock_arrival $balanced slow]] < $target && $count < 32} {incr count} {
    insert_buffer -buffer_cell $balance_buffer -net [$root_net getName] \
        -buffer_name ${balanced}_balance -net_name ${balanced}_balance
    estimate_parasitics -placement
}
puts [format "Mean arrival at the slow corner: %s %.1f ps, %s %.1f ps after %d root buffers" \
    $reference $target $balanced $arrival $count]
detailed_placement

# ==================================================================
# Timing and hold repair
# ==================================================================

# Port budgets now count from the tree's mean arrival
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# The placement estimate after the tree reads about 40 ps below the
# sign-off slack, so a margin of 100 ps here keeps about 130 ps there
set setup_margin 100
set hold_margin  5

estimate_parasitics -placement
report_clock_latency -clock clk -corner slow -digits 1
report_clock_skew -clock clk -corner slow -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# ==================================================================
# Reports
# ==================================================================

estimate_parasitics -placement
report_clock_latency -digits 1 > $out/clock_latency.rpt
foreach corner {slow fast} {
    report_clock_latency -clock clk -corner $corner -digits 1
    report_clock_skew -corner $corner -digits 1 > $out/clock_skew_$corner.rpt
}
report_checks -path_delay max -group_path_count 10 -corner slow -digits 1 > $out/worst_paths.rpt
report_checks -path_delay min -group_path_count 10 -corner fast -digits 1 > $out/hold_paths.rpt
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area

# Threshold voltage share, and the area of the hold buffers that
# repair names hold<N>
set cells 0
set slvt  0
set area  0.0
set hold_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $tap_cell} continue
    set cell_area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
    if {[regexp {^hold[0-9]+$} [$inst getName]]} { set hold_area [expr {$hold_area + $cell_area}] }
    set area [expr {$area + $cell_area}]
}
puts [format "Cells: %d, SLVT %d (%.1f%%), area %.1f um2, hold buffers %.1f um2 (%.1f%%)" \
    $cells $slvt [expr {100.0 * $slvt / $cells}] $area $hold_area [expr {100.0 * $hold_area / $area}]]

write_db  $out/cts.odb
write_def $out/cts.def
