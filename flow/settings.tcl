# ------------------------------------------------------------------
# settings.tcl    Layout settings by stage
# ------------------------------------------------------------------

# ==================================================================
# Every stage
# ==================================================================

set site          asap7sc7p5t
set signal_layers M2-M7
set clock_layers  M4-M7

# Slow corner only until the clock tree, where hold starts to count
proc read_libraries {} {
    foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] { read_liberty $lib }
}

# ==================================================================
# Floorplan
# ==================================================================

# Standard cells (scan flops counted at their scan size), taps and
# macros over the core. The frozen die, once set, overrides both.
# Frozen at RTL freeze: 54% of the final area of the first sign-off
# run (17,818.6 um2 of cells, taps and macros), height twice the width.
set utilization    0.54
set aspect_ratio   2.0
set frozen_die     {132.624 261.360}
set core_margin    2.16
set outline_step   {0.432 2.16}

# Macros by master and instance name
set descriptor_master  fakeram7_2048x39
set regfile_master     fakeregfile_128x64
set head_pattern       *head*
set tail_pattern       *tail*

# Bands and channels in um; the west band takes what is left
set macro_halo       2.16
set south_band      10.80
set loop_channel    16.20
set escape_channel   8.64
set east_band       16.20
set min_west_band   10.80

# Partial blockages over the loop and escape channels, in percent: global
# placement fills them to about this share of its target density
set channel_density  75

# The same over the north-west corner, from the west edge to the middle of
# the loop channel, this far below and above the top of the link columns
set corner_density   70
set corner_below     50.0
set corner_above     35.0

# Pin sides by port name; the middle groups take a third of the edge
set pins_west          {enq_*}
set pins_west_middle   {clk rst_n}
set pins_east          {deq_* bp_*}
set pins_north_middle  {ahb_* hclk}
set pins_south         {tck trst_n tms tdi tdo tdo_en scan_*}
set pin_layers         {M4 M5}

set tap_cell      TAPCELL_ASAP7_75t_L
set tap_distance  25

# ==================================================================
# Scan
# ==================================================================

set scan_enable     scan_en
set scan_mode_port  scan_mode
set scan_in_bus     scan_in
set scan_out_bus    scan_out
set scan_chains     16
set test_clock      tck
set lockup_latch    DLLx1_ASAP7_75t_L
set sync_first      *stage1*

# ==================================================================
# Power grid
# ==================================================================

# Rails and M5 and M6 straps as the platform's grid. M7 straps come
# twice as dense, and M8 and M9 form a full mesh at the widest strap
# that keeps the 1 um spacing of wide metal, so that each bump pad
# covers three straps of its rail. Over the macros, M5 straps meet the
# M4 supply bars at a short pitch. The floorplan document derives them.
set rail_width     0.018
set rail_pitch     0.54
set strap_m5       {width 0.120 spacing 0.072 pitch 5.40 offset 0.300}
set strap_m6       {width 0.288 spacing 0.096 pitch 5.40 offset 0.513}
set strap_m7       {width 0.544 spacing 2.156 pitch 5.40 offset 1.080}
set strap_top      {width 1.500 spacing 1.000 pitch 5.00}
set macro_m5       {width 0.120 spacing 0.420 pitch 1.08 offset 0.300}

# Bumps sit on a 50 um grid, VDD and VSS alternating
set bump_pitch     50.0
set bump_offset    25.0
set cut_pitch_m6m7 {0.34 0.08}
set cut_pitch_m8m9 0.114

# The platform gives M8 and M9 no resistance; values of the extraction rules
set top_layer_rc   {M8 8.4e-3 M9 8.9e-3}

# ==================================================================
# Placement
# ==================================================================

# Target density of global placement, which the partial blockages scale
# down. Cells that land in the north band (the scheduler region) keep a
# free site on each side in detailed placement.
set place_density      0.60
set scheduler_padding  1
set place_seed         1

# ==================================================================
# Overlays of derived layouts
# ==================================================================

# The overlays are read in their order, each over the ones before
if {[info exists ::env(LAYOUT_OVERLAY)]} {
    foreach overlay $::env(LAYOUT_OVERLAY) { source $overlay }
}
