# ------------------------------------------------------------------
# scan_stitch.tcl    Scan chains stitched by placement
# ------------------------------------------------------------------

source $::env(LAYOUT_BASE)
set out $::env(STITCH_DIR)
file mkdir $out

read_db $::env(PLACE_DIR)/placed.odb
read_libraries
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(THREADS)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

set port_buffer    BUFx4_ASAP7_75t_L
set enable_buffer  BUFx4_ASAP7_75t_L
set enable_fanout  20

# ==================================================================
# Clock domain of a register
# ==================================================================

# Walks back through buffers, inverters and clock gates to the port
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [list [$bterm getName] $net] }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver $pin }
        }
        if {$driver eq ""} break
        set cell [$driver getInst]
        set input [expr {[regexp {^ICG} [[$cell getMaster] getName]] ? "CLK" : "A"}]
        if {[set pin [$cell findITerm $input]] eq "NULL"} break
        set net [$pin getNet]
    }
    return {}
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

# A point in the core beside a port's pin
proc beside_port {name} {
    set pin  [[$::block findBTerm $name] getBBox]
    set core [$::block getCoreArea]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax])}]
    list $x $y
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ==================================================================
# Scan flip-flops
# ==================================================================

set flops {}
set domains {}
foreach inst [$block getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
    # Spare flip-flops stay off the chains, with their scan pins tied
    if {[info exists spare_pattern] && [string match $spare_pattern [$inst getName]]} continue
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
        error "[$inst getName] already has a scan input: the placed database holds chains"
    }
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq {}} { error "scan register [$inst getName] has no clock port" }
    lassign $root port net
    if {[lsearch -exact $domains $port] < 0} {
        lappend domains $port
        set root_net($port) $net
    }
    lappend flops [list $inst $port {*}[centre $inst]]
}
set count [llength $flops]
if {$count < 50 * $scan_chains} { error "only $count scan registers for $scan_chains chains" }

# Core clock first, so that the chains cross between the clocks once
set domains [lsort -command {apply {{a b} {
    expr {($a ne "clk") - ($b ne "clk")}
}}} $domains]
puts "Scan registers: $count, clocks [join $domains {, }]"

# ==================================================================
# Placement order
# ==================================================================

# One serpentine over horizontal bands, south to north for the first
# clock and back north to south for the next, then cut into equal chains
set core  [$block getCoreArea]
set band  [expr {int(sqrt(2.0 * [$core dx] * [$core dy] / $count))}]
set order {}
set turn  0
set upward 1
foreach port $domains {
    set rows {}
    foreach flop $flops {
        if {[lindex $flop 1] ne $port} continue
        dict lappend rows [expr {([lindex $flop 3] - [$core yMin]) / $band}] $flop
    }
    set bands [lsort -integer [dict keys $rows]]
    if {!$upward} { set bands [lreverse $bands] }
    foreach row $bands {
        set members [lsort -integer -index 2 [dict get $rows $row]]
        if {$turn % 2} { set members [lreverse $members] }
        lappend order {*}$members
        incr turn
    }
    set upward [expr {!$upward}]
}

set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length  [expr {$count / $scan_chains + ($chain < $count % $scan_chains)}]
    set members [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length

    # A synchronizer's first stage never drives the scan output or a
    # lockup latch, so it trades places with an earlier register of its
    # clock where its clock's run in the chain ends
    for {set position 0} {$position < $length} {incr position} {
        lassign [lindex $members $position] inst port
        if {![string match $sync_first [$inst getName]]} continue
        set next [lindex $members [expr {$position + 1}]]
        if {$next ne {} && [lindex $next 1] eq $port} continue
        for {set other [expr {$position - 1}]} {$other >= 0} {incr other -1} {
            lassign [lindex $members $other] candidate candidate_port
            if {$candidate_port eq $port && ![string match $sync_first [$candidate getName]]} break
        }
        if {$other < 0} { error "no register of [$inst getName]'s clock to trade places with in chain $chain" }
        set swapped [lindex $members $other]
        set members [lreplace $members $other $other [lindex $members $position]]
        set members [lreplace $members $position $position $swapped]
    }
    lappend chains $members
}

# ==================================================================
# Stitching
# ==================================================================

# The scan output wrapper ANDs scan_mode with a tie cell, which the
# chain's last register replaces. Port buffers may stand between.
proc tail_pin {port} {
    set net [port_net $port]
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        foreach input [$driver getITerms] {
            if {![$input isInputSignal] || [set source [$input getNet]] eq "NULL"} continue
            foreach pin [$source getITerms] {
                if {[$pin isOutputSignal] && [regexp {^TIELO} [[[$pin getInst] getMaster] getName]]} {
                    return [list $input [$pin getInst]]
                }
            }
        }
        if {![regexp {^BUF} [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
    }
    error "scan output $port has no gate with a tied input"
}

set latch_master [$db findMaster $lockup_latch]
set buffer_master [$db findMaster $port_buffer]
set latches 0
set summary {}
set rows    {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lindex $chains $chain]

    set input  "${scan_in_bus}\[$chain\]"
    set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
    [$buffer findITerm A] connect [port_net $input]
    set previous [odb::dbNet_create $block scan_in_buffered_$chain]
    [$buffer findITerm Y] connect $previous
    $buffer setLocation {*}[beside_port $input]
    $buffer setPlacementStatus PLACED

    set last_port ""
    set chain_latches 0
    set position 0
    foreach member $members {
        lassign $member inst port
        # Lockup latch on the launching clock, open while it is low
        if {$last_port ne "" && $port ne $last_port} {
            set latch [odb::dbInst_create $block $latch_master scan_lockup_${chain}_$chain_latches]
            [$latch findITerm D] connect $previous
            [$latch findITerm CLK] connect $root_net($last_port)
            set previous [odb::dbNet_create $block scan_lockup_${chain}_${chain_latches}_q]
            [$latch findITerm Q] connect $previous
            $latch setLocation {*}[$inst getLocation]
            $latch setPlacementStatus PLACED
            lappend rows [list $chain - lockup $last_port [$latch getName]]
            incr chain_latches
        }
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[set previous [$output getNet]] eq "NULL"} {
            set previous [odb::dbNet_create $block [$inst getName]_scan_q]
            $output connect $previous
        }
        lappend rows [list $chain $position flop $port [$inst getName]]
        set last_port $port
        incr position
    }

    set output "${scan_out_bus}\[$chain\]"
    lassign [tail_pin $output] tail tie
    set tie_net [$tail getNet]
    $tail disconnect
    $tail connect $previous
    if {[llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }

    # The output was constant until now, so port buffering passed it by
    set port [port_net $output]
    foreach iterm [$port getITerms] {
        set driver [$iterm getInst]
        if {![$iterm isOutputSignal] || [regexp {^BUF} [[$driver getMaster] getName]]} continue
        set inner [odb::dbNet_create $block scan_out_unbuffered_$chain]
        $iterm disconnect
        $iterm connect $inner
        set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $port
        $buffer setLocation {*}[beside_port $output]
        $buffer setPlacementStatus PLACED
    }

    # Every register inverts (QN only), the output gate does not
    set length [llength $members]
    lappend summary [list $chain $input $output $length $chain_latches [expr {$length % 2}]]
    incr latches $chain_latches
}

# ==================================================================
# Scan enable tree
# ==================================================================

# Buffers and inverter pairs from earlier repair are taken out and the
# tree is built anew, its leaves cut from the serpentine order of their loads
set enable_net [port_net $scan_enable]
set sinks {}
set pending [list $enable_net 0]
set old_cells {}
while {[llength $pending] > 0} {
    set pending [lassign $pending net inverted]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV|CKINV)} $master -> kind]} {
            lappend old_cells $inst
            lappend pending [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match *INV $kind]}]
        } elseif {$inverted} {
            error "[$inst getName] takes the scan enable inverted"
        } else {
            lappend sinks [list $iterm {*}[centre $inst]]
        }
    }
}
foreach inst $old_cells {
    set net [[$inst findITerm Y] getNet]
    foreach iterm [$net getITerms] { $iterm disconnect }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
foreach iterm [$enable_net getITerms] { $iterm disconnect }

proc serpentine {items band} {
    set rows {}
    foreach item $items { dict lappend rows [expr {[lindex $item 2] / $band}] $item }
    set result {}
    set turn 0
    foreach row [lsort -integer [dict keys $rows]] {
        set members [lsort -integer -index 1 [dict get $rows $row]]
        if {$turn % 2} { set members [lreverse $members] }
        lappend result {*}$members
        incr turn
    }
    return $result
}

set enable_master [$db findMaster $enable_buffer]
set tree  {}
set level 0
set loads $sinks
while {[llength $loads] > 1} {
    set groups [expr {([llength $loads] + $enable_fanout - 1) / $enable_fanout}]
    set spread [expr {int(sqrt(double([$core dx]) * [$core dy] / $groups))}]
    set loads  [serpentine $loads $spread]
    set size   [expr {([llength $loads] + $groups - 1) / $groups}]
    set next {}
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        if {[llength $members] == 0} continue
        set name scan_enable_${level}_$group
        set buffer [odb::dbInst_create $block $enable_master $name]
        set net [odb::dbNet_create $block ${name}_y]
        [$buffer findITerm Y] connect $net
        set x 0
        set y 0
        foreach member $members {
            [lindex $member 0] connect $net
            incr x [lindex $member 1]
            incr y [lindex $member 2]
        }
        set x [expr {$x / [llength $members]}]
        set y [expr {$y / [llength $members]}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend tree $buffer
        lappend next [list [$buffer findITerm A] $x $y]
    }
    set loads $next
    incr level
}
[lindex $loads 0 0] connect $enable_net
puts "Scan enable: [llength $sinks] loads, [llength $tree] buffers in $level levels"

# Timing repair would otherwise take the tree apart for slack elsewhere
foreach buffer $tree { $buffer setDoNotTouch 1 }

# ==================================================================
# Repair and detailed placement
# ==================================================================

estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# ==================================================================
# Chain order and reports
# ==================================================================

set lengths [lmap row $summary { lindex $row 3 }]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
puts [format "Scan chains: %d, lengths %d to %d (%.2f%%), %d lockup latches" \
    $scan_chains $shortest $longest [expr {100.0 * ($longest - $shortest) / $shortest}] $latches]

set file [open $out/scan_chains.txt w]
puts $file "# Scan chains of $::env(DESIGN) in shift order, written by flow/scan_stitch.tcl"
puts $file "# chain  scan_in  scan_out  registers  lockup_latches  inverting"
foreach row $summary { puts $file "chain [join $row { }]" }
puts $file "# chain  position  kind  clock  instance"
foreach row $rows { puts $file [join $row { }] }
close $file

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area

# With the chains in, every endpoint must be constrained
check_setup -verbose -unconstrained_endpoints > $out/unconstrained.rpt
set file [open $out/unconstrained.rpt]
set unconstrained [llength [lsearch -all -regexp [split [read $file] \n] {^  }]]
close $file
puts "Unconstrained endpoints: $unconstrained"

write_db  $out/stitched.odb
write_def $out/stitched.def
write_verilog -remove_cells [list $tap_cell] $out/stitched.v
if {$unconstrained > 0} { error "$unconstrained endpoints are unconstrained, listed in $out/unconstrained.rpt" }
