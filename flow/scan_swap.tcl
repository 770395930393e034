# ------------------------------------------------------------------
# scan_swap.tcl    Scan flip-flops in place of plain ones
# ------------------------------------------------------------------

source $::env(LAYOUT_BASE)
set out $::env(SCAN_DIR)

read_db $::env(FLOORPLAN_DIR)/floorplan.odb
set db    [ord::get_db]
set block [ord::get_db_block]

# ==================================================================
# Clock source of a register
# ==================================================================

# Walks back from the clock pin through buffers, inverters and clock
# gates to the port that drives the clock
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$cell findITerm A] getNet]
        } elseif {[regexp {^ICG} $master]} {
            set net [[$cell findITerm CLK] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# ==================================================================
# Swap
# ==================================================================

# The scan enable stays free of case analysis in the flow, so that
# shift paths get hold repair
set enable_net [[$block findBTerm $scan_enable] getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable]
    [$block findBTerm $scan_enable] connect $enable_net
}

set swapped 0
set kept    0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF} $master]} continue
    set port [clock_port $inst]
    if {$port eq $test_clock} {
        incr kept
        continue
    }
    if {$port eq ""} {
        error "register [$inst getName] has no clock from a port"
    }
    if {![regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master -> edge size vt]} {
        error "register [$inst getName] ($master, clocked by $port) has no scan twin"
    }
    set twin [$db findMaster SDF${edge}x${size}_$vt]
    if {$twin eq "NULL"} {
        error "no scan master SDF${edge}x${size}_$vt for [$inst getName]"
    }

    set name [$inst getName]
    set scan [odb::dbInst_create $block $twin ${name}__scan]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$scan findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$scan findITerm SE] connect $enable_net
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
}

puts "Scan swap: $swapped registers swapped, $kept test clock registers kept"
if {$swapped == 0} { error "no register was swapped" }

write_db $out/scan.odb
