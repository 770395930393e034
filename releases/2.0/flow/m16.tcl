# ------------------------------------------------------------------
# m16.tcl    Layout settings of the 16-member derivative
# ------------------------------------------------------------------

# ==================================================================
# Floorplan
# ==================================================================

# Set from 54% utilization: the placed cells with spares and taps,
# raised by release 1.0's growth from placement to its final database
# (6%), and the macros, 19,404.4 um2 in all, height twice the width
set frozen_die     {138.240 272.160}

# ==================================================================
# Spare cells
# ==================================================================

# Island grid pitch in um, x then y. The fine pitch serves the bands
# where the scheduler, the registers and admission sit.
set spare_pitch          {60.0 60.0}
set spare_pitch_fine     {30.0 30.0}
set spare_fine_regions   {north west}
set spare_island_width   6.0

# Cells of one island at the primary threshold voltage. ASAP7 has no
# multiplexer cell, so AO22 with a spare inverter on its select serves.
set spare_island {
    SDFHx1_ASAP7_75t_L    2
    BUFx2_ASAP7_75t_L    10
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
set spare_tie        TIELOx1_ASAP7_75t_L
set spare_pattern    spare_*
set spare_clock      leaf

# ==================================================================
# Placement
# ==================================================================

# Nets between the signal ports and their buffers are left to neither
# repair nor restructuring, so every port keeps a buffer. The clock
# ports get their trees, and the scan stitching connects the scan ports.
set keep_port_nets 1
set free_ports     {clk hclk tck scan_*}
