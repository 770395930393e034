# ------------------------------------------------------------------
# 1g.tcl    Layout settings of the 1 GHz speed grade
# ------------------------------------------------------------------

# ==================================================================
# Pins
# ==================================================================

# Release 2.0's pins, so that the part drops into its place in the chip
set pin_file flow/release2_pins.txt

# ==================================================================
# Spare cells
# ==================================================================

# Release 2.0's islands with six more buffers each, since a change in
# metal runs short of buffers first (specification, section 10.3)
set spare_island {
    SDFHx1_ASAP7_75t_L    2
    BUFx2_ASAP7_75t_L    16
    INVx2_ASAP7_75t_L     4
    NAND2x1_ASAP7_75t_L   3
    NOR2x1_ASAP7_75t_L    3
    AOI21x1_ASAP7_75t_L   2
    AOI22x1_ASAP7_75t_L   2
    OAI21x1_ASAP7_75t_L   2
    OAI22x1_ASAP7_75t_L   2
    XOR2x1_ASAP7_75t_L    1
    AO22x1_ASAP7_75t_L    2
}

# ==================================================================
# Placement
# ==================================================================

# Setup repair after global placement
set place_repair_setup 1

# Region of the scheduler in the north band, as shares of the band's
# width from its west end. Global placement first keeps the deficits and
# their quanta, the flags, the ready bits, the arbiters and the grant in
# it, with the logic that drives them alone, and then goes on without it.
# The pending counts and limits of admission take the rest of the band.
# The share follows the two sides' register area (1,803 and 1,249 um2).
set place_regions {
    scheduler  0.00 0.58 {u_scheduler.u_deficit.* u_scheduler.ready* u_scheduler.held_* u_scheduler.grant_*
                          u_scheduler.g_member*.* u_scheduler.u_class_arbiter.* u_registers.g_queue*.quantum*
                          u_registers.g_queue*.u_quantum_gate.*}
}

# Registers of the dequeue and backpressure ports in a strip along the
# east edge, since their budgets leave 345 and 290 ps inside the block
set edge_registers     {east 6.0 {deq_* bp_*}}
set edge_register_gates 1


# ==================================================================
# Clock tree on the routed database
# ==================================================================

# Routed tree nets give their buffer loads edges of 30 to 90 ps. One net
# routed round the west link column gave 107 to 112 ps at its nine loads
# in the channel, and their sinks came 40 ps after the rest (run 034).
set clock_split_slew 100
