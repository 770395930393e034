# ------------------------------------------------------------------
# chain_order.tcl    Scan chain order traced in the final database
# ------------------------------------------------------------------

source $::env(LAYOUT_BASE)
read_db $::env(FINAL_DIR)/final.odb
set block [ord::get_db_block]
set chain_file $::env(CHAIN_FILE)

proc is_port {object} { string match *dbBTerm $object }

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    error "net [$net getName] has no driver"
}

proc input_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "[$inst getName]/$pin is unconnected" }
    return $net
}

# Buffers and inverters between two chain elements, and whether they invert
proc through_buffers {net} {
    set inverted 0
    while 1 {
        set from [driver $net]
        if {[is_port $from]} { return [list $from $inverted] }
        set inst   [$from getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|CKBUF|HB)} $master]} {
            set net [input_net $inst A]
        } elseif {[regexp {^(CK)?INV} $master]} {
            set net [input_net $inst A]
            set inverted [expr {!$inverted}]
        } else {
            return [list $from $inverted]
        }
    }
}

# The port whose clock reaches a register, through the tree and its gates
proc clock_port {inst} {
    set net [input_net $inst CLK]
    for {set depth 0} {$depth < 32} {incr depth} {
        lassign [through_buffers $net] from
        if {[is_port $from]} { return [$from getName] }
        set gate [$from getInst]
        if {![regexp {^ICG} [[$gate getMaster] getName]]} {
            error "clock of [$inst getName] is driven by [$gate getName]"
        }
        set net [input_net $gate CLK]
    }
    error "clock of [$inst getName] not found"
}

# ==================================================================
# Chains, traced from each scan output back to its scan input
# ==================================================================

set scan_mode_net [[$block findBTerm $scan_mode_port] getNet]
set summary {}
set rows    {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set output "${scan_out_bus}\[$chain\]"
    lassign [through_buffers [[$block findBTerm $output] getNet]] gate inverted
    set gate [$gate getInst]

    # The output gate passes the chain while scan_mode is high
    set tail ""
    foreach pin {A B} {
        lassign [through_buffers [input_net $gate $pin]] from
        if {!([is_port $from] && [$from getName] eq $scan_mode_port)} { set tail $pin }
    }
    if {$tail eq ""} { error "$output: gate [$gate getName] has no chain input" }

    set elements {}
    set net [input_net $gate $tail]
    while 1 {
        lassign [through_buffers $net] from flipped
        set inverted [expr {$inverted ^ $flipped}]
        if {[is_port $from]} {
            set input [$from getName]
            break
        }
        set inst   [$from getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^SDF} $master] && [[$from getMTerm] getName] eq "QN"} {
            set inverted [expr {!$inverted}]
            lappend elements [list flop [clock_port $inst] [$inst getName]]
            set net [input_net $inst SI]
        } elseif {[regexp {^DLL} $master] && [[$from getMTerm] getName] eq "Q"} {
            lappend elements [list lockup [clock_port $inst] [$inst getName]]
            set net [input_net $inst D]
        } else {
            error "$output: chain passes through [$inst getName] ($master)"
        }
    }
    if {$input ne "${scan_in_bus}\[$chain\]"} { error "$output starts at $input" }

    set position  0
    set registers 0
    set latches   0
    foreach element [lreverse $elements] {
        lassign $element kind clock name
        if {$kind eq "flop"} {
            lappend rows [list $chain $position flop $clock $name]
            incr position
            incr registers
        } else {
            lappend rows [list $chain - lockup $clock $name]
            incr latches
        }
    }
    lappend summary [list $chain $input $output $registers $latches $inverted]
}

# ==================================================================
# Spare flip-flops
# ==================================================================

# A spare flip-flop joins a chain only when a change in metal takes it
# up and its record says so. Every other one stays off the chains.
set spares {}
set taken  {}
if {[info exists spare_pattern]} {
    foreach inst [$block getInsts] {
        if {[string match $spare_pattern [$inst getName]] && [regexp {^SDF} [[$inst getMaster] getName]]} {
            lappend spares [$inst getName]
        }
    }
}
if {[info exists ::env(TAKEN_SPARES)] && $::env(TAKEN_SPARES) ne ""} {
    if {![info exists spare_pattern]} { error "the settings name no spare cells" }
    source scripts/taken_spares.tcl
    set taken [read_taken_spares $::env(TAKEN_SPARES) $block]
}

set chained {}
foreach row $rows {
    lassign $row chain position kind clock name
    if {$name ni $spares} continue
    if {![dict exists $taken $name]} {
        error "spare flip-flop $name is on chain $chain, not on a record of taken spares"
    }
    lappend chained $name
}
foreach name [dict keys $taken] {
    if {$name in $spares && $name ni $chained} { error "taken spare flip-flop $name is on no chain" }
}

set file [open $chain_file w]
puts $file "# Scan chains of $::env(DESIGN) in shift order, traced in the final database"
puts $file "# chain  scan_in  scan_out  registers  lockup_latches  inverting"
foreach row $summary { puts $file "chain [join $row { }]" }
puts $file "# chain  position  kind  clock  instance"
foreach row $rows { puts $file [join $row { }] }

# Spare flip-flops left off the chains, with their scan pins tied, so
# that a later change can take them up in metal. The chain readers skip
# these lines as comments.
if {[info exists spare_pattern]} {
    puts $file "# unchained  clock  instance"
    foreach name [lsort -dictionary $spares] {
        if {$name in $chained} continue
        puts $file "# unchained [clock_port [$block findInst $name]] $name"
    }
}
close $file
puts "Scan chains: [llength $summary], [llength $rows] elements written to $chain_file"
