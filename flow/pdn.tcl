# ------------------------------------------------------------------
# pdn.tcl    Power grid from the rails to the bump straps
# ------------------------------------------------------------------

source $::env(LAYOUT_BASE)
set out $::env(PDN_DIR)

read_db $::env(SCAN_DIR)/scan.odb
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ==================================================================
# Supply nets
# ==================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ==================================================================
# Core grid
# ==================================================================

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6 M7 $strap_m7] {
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
        -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] \
        -offset [dict get $strap offset]
}

# M8 and M9 straps of the two rails alternate. A VDD strap stands half
# a pair before each bump row or column and a VSS strap half a pair
# after it, so that a pad of either rail covers the same number of its
# straps. Offsets count from the core origin.
set core      [$block getCoreArea]
set core_x0   [expr {double([$core xMin]) / $dbu}]
set core_y0   [expr {double([$core yMin]) / $dbu}]
set top_pitch [dict get $strap_top pitch]
set pair_half [expr {([dict get $strap_top width] + [dict get $strap_top spacing]) / 2}]
foreach {layer origin} [list M8 $core_y0 M9 $core_x0] {
    set offset [expr {fmod($bump_offset - $pair_half - $origin + 10 * $top_pitch, $top_pitch)}]
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap_top width] \
        -spacing [dict get $strap_top spacing] -pitch $top_pitch -offset $offset -starts_with POWER
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's own via arrays here break the V6 cut spacing at sign-off
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8m9

# ==================================================================
# Macro grid
# ==================================================================

# Macro supply pins are M4 bars across the macro, 0.768 um apart for
# each rail. The link macros draw most of the power, so M5 straps cross
# the bars at a short pitch and join the core grid's M6 straps.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo $macro_halo
add_pdn_stripe -grid macros -layer M5 -width [dict get $macro_m5 width] \
    -spacing [dict get $macro_m5 spacing] -pitch [dict get $macro_m5 pitch] \
    -offset [dict get $macro_m5 offset] -starts_with POWER
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen -failed_via_report $out/failed_vias.rpt

# ==================================================================
# Checks
# ==================================================================

foreach {layer resistance} $top_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance
}

set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            incr open
        }
    }
}
if {$open > 0} { error "$open supply pins are unconnected" }

check_power_grid -net VDD -floorplanning -error_file $out/VDD.rpt
check_power_grid -net VSS -floorplanning -error_file $out/VSS.rpt

write_db $out/pdn.odb
