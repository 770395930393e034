=====================
Boarfish-VOQ floorplan
=====================

The floorplan follows the data flow from west to east: enqueue logic in
the west band, the link cluster with its one-cycle link-follow loop in
the centre, the two descriptor macros back to back east of centre, and
the dequeue and backpressure registers in the east band. The scheduler
and the register banks fill a north band above the macro columns, and
the test logic a narrow south band below them. The flow scripts compute
every coordinate below from the netlist, the macro sizes and the values
of ``flow/settings.tcl``; this section gives the derivation and the
figures of the first placement at ``MEMBERS`` = 16, which are estimates
until the sizing parameter is set and the outline frozen.

1. Outline
==========

The core is sized so that standard cells, taps and macros fill 54% of
it, with a height twice the width. Flip-flops are counted at the size of
their scan twin, because every core and fabric flip-flop is swapped
after the floorplan. The die is rounded to 0.432 um in x and 2.16 um in
y, the common steps of the sites, the rows and the M4 and M5 tracks, and
the core lies 2.16 um inside it.

The outline of the netlist at 16 members is derived as follows.

=====================================  ==============
Figure                                 Value
=====================================  ==============
Standard cells, scan size              9,621.5 um2
Macros (2 x 3,386.9 + 10 x 280.9)      9,582.9 um2
Core area at 54%                       35,753 um2
Core (width x height)                  133.488 x 267.840 um
Die (width x height)                   137.808 x 272.160 um
Utilization after taps, placed         55.1%
=====================================  ==============

Once frozen, the die goes into ``frozen_die`` and is never enlarged.

2. Columns and bands
====================

The widths are fixed from the east edge inwards, and the west band takes
what is left. The backpressure inputs leave 530 ps to their first
register, so the east band is kept narrow and these registers sit at the
edge. The descriptor macros have their pins on the facing outer sides,
so they stand back to back with no channel between them.

The columns across the core are these, from west to east.

=====================  =============  ==================================================
Column                 Width (um)     Reason
=====================  =============  ==================================================
West band              rest (35.07)   Enqueue, admission, limits and pending counts
West link column       8.36           Links 0 to 3 and tail state, MY, pins east
Loop channel           16.20          Lane and bank select, bypass, hold buffers
East link column       8.36           Links 4 to 7 and head state, R0, pins west
Pin escape channel     8.64           Escape of the western descriptor macro's 92 pins
Descriptor macros      2 x 20.33      RAM 0 R0 (pins west), RAM 1 MY (pins east)
East band              16.20          SEC-DED decoder, dequeue, credit and backpressure
=====================  =============  ==================================================

The loop channel holds the 8:1 bank select, the 4:1 lane select, the
hazard bypass and room for about five hold buffers on each macro input.
Its cells fill 63% of the free area of the link cluster after placement,
over the 60% limit, and a channel four sites wider filled up alike
(runs 001 and 002), so the limit there is to be held by a partial
placement blockage rather than by width.

Vertically, the macro columns stand on a south band of 10.80 um, which
holds the TAP, the BIST controller and the scan ports with the 2.16 um
halo. Each link column is five 33.60 um macros abutted (168.00 um), and
the descriptor macros (166.60 um) start at the same base. The north band
takes the rest, 89.04 um at 16 members.

3. Macros
=========

Macros are found by master and instance name and placed by script. The
placements at 16 members, lower left corner in um, are listed below.

======================================  ===================  =======  =======  ======
Instance (under ``u_queue_engine``)     Master               x        y        Orient
======================================  ===================  =======  =======  ======
``u_link_memory.g_bank[0..3]``          fakeregfile_128x64   37.228   12.960   MY
``u_tail_state``                        fakeregfile_128x64   37.228   147.360  MY
``u_link_memory.g_bank[4..7]``          fakeregfile_128x64   61.788   12.960   R0
``u_head_state``                        fakeregfile_128x64   61.788   147.360  R0
``g_descriptor[0]``                     fakeram7_2048x39     78.788   12.960   R0
``g_descriptor[1]``                     fakeram7_2048x39     99.118   12.960   MY
======================================  ===================  =======  =======  ======

Banks stack upwards in steps of 33.60 um (bank 0 and bank 4 lowest).

4. Regions
==========

Each region is held after placement to at most about 60% of its free
area, that is its area less the macros and their 2.16 um halos. The
scheduler region is the north band, whose cells get one free site on
each side in detailed placement.

====================  ==========================================  ==================
Region                Extent                                      Density, run 1
====================  ==========================================  ==================
South band            full width, below the macro columns         3.4%
West band             west edge to the west link column           44.7%
Link cluster          both link columns and both channels         63.1%
East band             descriptor macros to the east edge          50.6%
North band            full width, above the macro columns         45.2%
====================  ==========================================  ==================

5. Pins
=======

Pins lie on M4 on the west and east edges and on M5 on the north and
south edges, by port name as listed below.

=========  =======================================  ====================
Edge       Ports                                    Stretch
=========  =======================================  ====================
West       ``clk``, ``rst_n``                       middle third
West       ``enq_*``                                whole edge
East       ``deq_*``, ``bp_*``                      whole edge
North      ``ahb_*``, ``hclk``                      middle third
South      ``tck``, ``trst_n``, ``tms``, ``tdi``,   whole edge
           ``tdo``, ``scan_*``
=========  =======================================  ====================

6. Rows and taps
================

Rows are of the site ``asap7sc7p5t`` (0.054 x 0.270 um) and are cut
2.16 um around every macro. ``TAPCELL_ASAP7_75t_L`` serves as tap and
as endcap, with taps every 25 um, within the kit's 30 um rule.

7. Power grid
=============

The grid carries the supply from bumps on a 50 um pitch in both
directions, VDD and VSS alternating, down to the M1 and M2 rails. Its
layers are listed below.

=======  ==========  ===========  ============  ====================================
Layer    Direction   Width (um)   Pitch (um)    Use
=======  ==========  ===========  ============  ====================================
M1, M2   horizontal  0.018        0.54          Rails along the rows
M5       vertical    0.120        5.40          Straps, also over the macros' M4 bars
M6       horizontal  0.288        5.40          Straps
M7       vertical    0.544        10.80         Straps
M8       horizontal  1.600        50.00         VDD and VSS pair under each bump row
M9       vertical    1.600        50.00         VDD and VSS pair under each bump column
=======  ==========  ===========  ============  ====================================

Bumps stand at (25 + 50 i, 25 + 50 j) um from the die origin, VDD where
i + j is even and VSS where it is odd; each M8 and M9 pair is centred on
its bump row or column, with 4.80 um between the two straps. Vias from
M6 to M7 use a cut pitch of 0.34 x 0.08 um and from M8 to M9 of 0.114 um,
to keep the cut spacing. At 16 members the die holds three bump columns
and five bump rows.
