# ------------------------------------------------------------------
# bp_class_enable_points.txt    ECO 2 edit points on release 2.0
# ------------------------------------------------------------------

# ==================================================================
# Island groups
# ==================================================================

# The register handshake, address and decode sit in the north band and
# the write data and most read registers of the control words in the
# west band below it, so the register logic takes the islands of both.
# The class gates go by the backpressure message registers in the
# north-east corner, the IDCODE bits by the TAP.
group north   4 5 6 7 14 15 16 18 19 20 22 23 24
group east    17 21 25
group south   0 1 2 3

# Three islands hold six AOI21 cells, so two of the eight class gates
# are built from NAND2 cells and inverters in the same islands
group east_nand  17 21 25  kinds INVx2_ASAP7_75t_L BUFx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L

# ==================================================================
# Release signals that the edits read
# ==================================================================

signal handshake    3  register u_registers.handshake
signal address     10  register u_registers.core_address
signal write        1  register u_registers.core_write
signal wdata        8  register u_registers.core_wdata
signal reset        1  register u_reset_sync.core_reset
signal state_in     8  pin      u_backpressure.message_state[*] D
signal tap_state    4  register u_tap.state
signal instruction  4  register u_tap.instruction

# ==================================================================
# New registers
# ==================================================================

register enable 8 u_registers.bp_class_enable north

# ==================================================================
# Edit points
# ==================================================================

# Word 24 of the control region (0x660) in the decode cycle of the
# register handshake
define north decode24 = (handshake == 3'd2) && (address[6:0] == 7'd24)
define north write24  = decode24 && write && (address[9:7] == 3'd3)

# Next state of each enable bit, set by the core reset
point north u_registers.bp_class_enable[*] D 8 = reset || (write24 ? wdata[*] : enable[*])

# Read-back: the control word's read register ORs in the enable bit
point north u_registers.control_read[*] D 8 = old || (decode24 && enable[*])

# Class gate on the message select: a disabled class takes XON only
point east      u_backpressure.message_select[*] D 0:6 = old && (enable[*] || !state_in[*])
point east_nand u_backpressure.message_select[*] D 6:8 = old && (enable[*] || !state_in[*])

# IDCODE version 2: bit 28 captures 0 and bit 29 captures 1
define south capture_idcode = (tap_state == 4'h6) && (instruction == 4'b0001)
point south u_tap.data_shift[28] D 1 = old && !capture_idcode
point south u_tap.data_shift[29] D 1 = old || capture_idcode
