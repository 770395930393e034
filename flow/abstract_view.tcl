# ------------------------------------------------------------------
# abstract_view.tcl    Abstract LEF and netlist of the block
# ------------------------------------------------------------------

source $::env(LAYOUT_BASE)
set out $::env(VIEWS_DIR)
file mkdir $out

read_db $::env(FINAL_DIR)/final.odb

# Every routing layer that holds a shape is obstructed over the whole
# block, so the chip routes over it on none of them. The supply pins are
# the M9 straps, where the bumps land.
write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN).lef

# Taps and fill have no function and are left out, as in the final netlist
set physical_cells [list $tap_cell]
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DECAP|FILLER)} $master] && $master ni $physical_cells} { lappend physical_cells $master }
}
write_verilog -remove_cells $physical_cells $out/$::env(DESIGN).v
