# ------------------------------------------------------------------
# readback_database.tcl    Reference figures of the final database
# ------------------------------------------------------------------

source $::env(LAYOUT_BASE)
set mode   $::env(READBACK_MODE)
set corner $::env(READBACK_CORNER)
set libs   [dict get [list slow $::env(SLOW_LIBS) fast $::env(FAST_LIBS)] $corner]
set facts  [open $::env(READBACK_FACTS) w]

foreach lib [concat $libs $::env(MACRO_LIBS)] { read_liberty $lib }
read_db $::env(FINAL_DIR)/final.odb

# Timed as sign-off times it: parasitics, the mode's constraints with the
# tree built, then the parasitics again for the loads that the
# constraints set
read_spef $::env(VIEWS_DIR)/$::env(DESIGN).spef
set ::clock_tree_built 1
read_sdc [file dirname $::env(FLOW_SDC)]/$mode.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(VIEWS_DIR)/$::env(DESIGN).spef

proc ps {seconds} { format %.2f [expr {$seconds * 1e12}] }

puts $facts "corner $corner"
puts $facts "mode $mode"
puts $facts "setup_slack [ps [sta::worst_slack_cmd max]]"
puts $facts "hold_slack [ps [sta::worst_slack_cmd min]]"
puts $facts "clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]"

# ==================================================================
# Layout
# ==================================================================

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
puts $facts [format "die %.3f %.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]

# Ports by edge and layer, supplies by layer
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                set side area
            } elseif {[$box xMin] <= [$die xMin]} {
                set side west
            } elseif {[$box xMax] >= [$die xMax]} {
                set side east
            } elseif {[$box yMin] <= [$die yMin]} {
                set side south
            } elseif {[$box yMax] >= [$die yMax]} {
                set side north
            } else {
                set side inside
            }
            puts $facts "pin [$bterm getName] $side $layer"
        }
    }
}

# Instances, and those that the netlist leaves out
set physical 0
set logical  0
set macros   {}
set cell_area 0.0
set footprint 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(TAPCELL|DECAP|FILLER)} [$master getName]]} {
        incr physical
        continue
    }
    incr logical
    set footprint [expr {$footprint + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + [get_property [get_lib_cells -of_objects [sta::db_inst_to_sta $inst]] area]}]
    if {[$master isBlock]} { dict incr macros [$master getName] }
}
puts $facts "instances $logical"
puts $facts "physical_instances $physical"
puts $facts "macros $macros"
puts $facts [format "cell_area %.3f %.3f" $cell_area $footprint]

# ==================================================================
# Ports of each group
# ==================================================================

# One input and one output of each group, where the group has one
set group_ports {
    enq  {enq_valid enq_ready}
    deq  {deq_credit deq_valid}
    bp   {bp_valid}
    ahb  {ahb_hsel ahb_hrdata[0]}
    tap  {tdi tdo}
    scan {scan_in[0] scan_out[0]}
}

# The time at which the outside delay of an input ends, as the report
# of its worst path gives it
proc outside_end {port side} {
    with_output_to_variable text { report_checks -from [get_ports $port] -path_delay $side -format full -digits 4 }
    if {[regexp {(-?[0-9.]+)\s+[v^]?\s*input external delay} $text -> time]} { return $time }
    return -
}

dict for {group ports} $group_ports {
    foreach name $ports {
        set port [get_ports $name]
        set direction [get_property $port direction]
        set clock -
        set sides {}
        foreach side {max min} {
            set end [lindex [find_timing_paths [expr {$direction eq "input" ? "-from" : "-to"}] $port -path_delay $side] 0]
            if {$end eq ""} {
                lappend sides $side none -
                continue
            }
            set clock  [get_name [$end target_clk]]
            set anchor [expr {$direction eq "input" ? [outside_end $name $side] : [ps [$end data_required_time]]}]
            lappend sides $side [ps [$end slack]] $anchor
        }
        set line [concat [list port $group $name $direction $clock] $sides]
        puts $facts $line
    }
}

close $facts
