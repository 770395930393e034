# ------------------------------------------------------------------
# finish.tcl    Fill, supply connections and the final database
# ------------------------------------------------------------------

source $::env(LAYOUT_BASE)
set out $::env(FINAL_DIR)
file mkdir $out

foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] { read_liberty $lib }
read_db $::env(ECO_DIR)/eco.odb
set block [ord::get_db_block]

proc count_taps {} {
    llength [lsearch -all [lmap inst [$::block getInsts] { [$inst getMaster] getName }] $::tap_cell]
}
set taps [count_taps]

# ==================================================================
# Fill
# ==================================================================

# Decap first, plain fillers close the gaps that are left. Each gap
# takes the threshold voltage of its neighbours, so both kinds are named.
set fill_cells {}
foreach vt {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill_cells
check_placement

if {[count_taps] != $taps} { error "fill changed the tap count from $taps to [count_taps]" }

# ==================================================================
# Supplies
# ==================================================================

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

# ==================================================================
# Final database and netlist
# ==================================================================

write_db  $out/final.odb
write_def $out/final.def
write_verilog -remove_cells [list $tap_cell {*}$fill_cells] $out/final.v
file copy -force $::env(STITCH_DIR)/scan_chains.txt $out/scan_chains.txt
