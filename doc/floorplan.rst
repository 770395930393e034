======================
Boarfish-VOQ floorplan
======================

The floorplan follows the data flow from west to east: enqueue logic in
the west band, the link cluster with its link-follow path in
the centre, the two descriptor macros back to back east of centre, and
the dequeue and backpressure registers in the east band. The scheduler
and the register banks fill a north band above the macro columns, and
the test logic a narrow south band below them. The flow scripts compute
every coordinate below from the netlist, the macro sizes and the values
of ``flow/settings.tcl``. The figures are those of ``MEMBERS`` = 13,
the setting chosen from the placed cell count, and stand until the
outline is frozen.

.. figure:: images/placement.png
   :width: 300

   The placed design at 13 members, drawn by
   ``scripts/placement_picture.tcl`` from the placed DEF. North is up.

1. Outline
==========

The core is sized so that standard cells, taps and macros fill 54% of
it, with a height twice the width. Flip-flops are counted at the size of
their scan twin, because every core and fabric flip-flop is swapped
after the floorplan. The die is rounded to 0.432 um in x and 2.16 um in
y, the common steps of the sites, the rows and the M4 and M5 tracks, and
the core lies 2.16 um inside it.

The outline of the netlist at 13 members is derived as follows.

=====================================  ======================
Figure                                 Value
=====================================  ======================
Standard cells, scan size              7,261.9 um2
Macros (2 x 3,386.9 + 10 x 280.9)      9,582.9 um2
Taps (about three a row)               about 80 um2
Core area at 54%                       31,390.2 um2
Core (width x height)                  125.280 x 250.560 um
Die (width x height)                   129.600 x 254.880 um
Utilization after taps, placed         55.2%
=====================================  ======================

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
West band              rest (26.85)   Enqueue, admission, limits and pending counts
West link column       8.36           Links 0 to 3 and tail state, MY, pins east
Loop channel           16.20          Lane and bank select, bypass, hold buffers
East link column       8.36           Links 4 to 7 and head state, R0, pins west
Pin escape channel     8.64           Escape of the western descriptor macro's 92 pins
Descriptor macros      2 x 20.33      RAM 0 R0 (pins west), RAM 1 MY (pins east)
East band              16.20          SEC-DED decoder, dequeue, credit and backpressure
=====================  =============  ==================================================

The loop channel holds the 8:1 bank select, the 4:1 lane select, the
hazard bypass and room for about five hold buffers on each macro input.
Every pin of the ten link and state macros faces it.

Vertically, the macro columns stand on a south band of 10.80 um, which
holds the TAP, the BIST controller and the scan ports with the 2.16 um
halo. Each link column is five 33.60 um macros abutted (168.00 um), and
the descriptor macros (166.60 um) start at the same base. The north band
takes the rest, 71.76 um at 13 members. In the first sizing, 8 members
gave a die 123.6 um wide with a west band of 19.7 um, so the columns fit
at the low end of the range too.

3. Macros
=========

Macros are found by master and instance name and placed by script. The
placements at 13 members, lower left corner in um, are listed below.

======================================  ===================  =======  =======  ======
Instance (under ``u_queue_engine``)     Master               x        y        Orient
======================================  ===================  =======  =======  ======
``u_link_memory.g_bank[0..3]``          fakeregfile_128x64   29.014   12.960   MY
``u_tail_state``                        fakeregfile_128x64   29.014   147.360  MY
``u_link_memory.g_bank[4..7]``          fakeregfile_128x64   53.580   12.960   R0
``u_head_state``                        fakeregfile_128x64   53.580   147.360  R0
``g_descriptor[0]``                     fakeram7_2048x39     70.580   12.960   R0
``g_descriptor[1]``                     fakeram7_2048x39     90.910   12.960   MY
======================================  ===================  =======  =======  ======

Banks stack upwards in steps of 33.60 um (bank 0 and bank 4 lowest).

Every macro pin is a 24 nm M4 stub at the macro's pin edge, which the
router reaches from M3, whose tracks run at 0.009 + 0.036 k um. Where an
M3 track passes through the stubs, the whole pin edge breaks the spacing
rules (436 router violations, 400 of them along the west link column,
whose pin edge at 37.380 um took the track at 37.377 um). Each link
column is therefore moved by less than half a track pitch until the
nearest M3 track stands 3 nm outside its pin edge. The floorplan reads
the track grid from the database for this, and the west link column
moves by -0.006 um to 29.014 um. The descriptor macros stay abutted, and
the floorplan stops if an M3 track passes through their pins. The
clearances at 13 members are listed below.

====================  ==================  ================  ==============
Column                Pin stubs (um)      Nearest M3 track  Clearance (nm)
====================  ==================  ================  ==============
West link column      37.350 to 37.374    37.377            3
East link column      53.580 to 53.604    53.577            3
Descriptor macro 0    70.580 to 70.604    70.605            1
Descriptor macro 1    111.216 to 111.240  111.213           3
====================  ==================  ================  ==============

4. Placement blockages
======================

The loop channel lies at the die's centre of gravity, so global
placement would fill it to its target density of 60% with the nearest
logic, scheduler deficit counters and queue registers among it, and
leave no room for the loop's hold buffers and the clock tree. The
corner above the west link column carries the routes that turn round
the column top between the west band and the loop channel, and the
deficit counters gather there too. Both get partial placement
blockages, listed below with the share of the placement density that
global placement may fill.

=====================  ============================================  =======
Blockage               Extent (um)                                   Density
=====================  ============================================  =======
Loop channel           x 39.534 to 51.420, y 12.960 to 180.960       75%
Escape channel         x 64.100 to 68.420, y 12.960 to 180.960       75%
North-west corner      x 2.160 to 45.474, y 130.960 to 215.960       70%
=====================  ============================================  =======

The channel blockages lie between the halos. The corner blockage runs
from the west edge of the core to the middle of the loop channel, and
from 50 um below to 35 um above the top of the link columns. The
detailed placer takes a partial blockage for a full one, so the place
stage removes all three once global placement is done, and later
stages never see them.

5. Regions
==========

Each region is held after placement to at most 60% of its free area,
that is its area less the macros and their 2.16 um halos. The halos of
abutted macros overlap, so the union of the halos is taken off, once.
The scheduler region is the north band, whose cells get one free site
on each side in detailed placement. The regions and their densities
after placement at 13 members are listed below.

=============  ============================================  ========  =======
Region         Extent (um)                                   Free um2  Density
=============  ============================================  ========  =======
South band     x 2.160 to 127.440, y 2.160 to 12.960          1,201.1     2.1%
West band      x 2.160 to 29.014, y 12.960 to 180.960         4,148.6    34.7%
Link cluster   x 29.014 to 70.580, y 12.960 to 180.960        2,722.6    40.5%
East band      x 70.580 to 127.440, y 12.960 to 180.960       2,358.7    49.9%
North band     x 2.160 to 127.440, y 180.960 to 252.720       8,901.1    45.3%
=============  ============================================  ========  =======

Without the blockages the link cluster stood at 53.6%. The clock tree
and repair added about 200 um2 (7 points) to it in a first trial, which
the 19 points left below the limit cover.

6. Congestion
=============

The place stage routes the placed design globally and writes the usage
and capacity of every gcell on M2 to M7. The map gives each gcell the
usage over the capacity of all its layers in the busier direction,
counting the tracks that the power grid, the macros and the layer
adjustment of 0.25 take, so 1.00 means no free track. It is drawn by
``scripts/congestion_map.py``, from dark blue (free) through green
(0.75) and yellow (0.90) to red (1.00), with the macros outlined.

.. figure:: images/congestion.png
   :width: 300

   Global-route congestion at 13 members, drawn by
   ``scripts/congestion_map.py`` from the placement stage's gcell map.

The share of gcells at each level, by region, is listed below.

=============  =======  =====  =====  ==========  ==========  ==========
Region         Gcells   Mean   Max    0.75 up     0.90 up     1.00 up
=============  =======  =====  =====  ==========  ==========  ==========
South band     4,180    0.41   0.81    0.38%       0.00%       0.00%
West band      13,818   0.61   1.03   24.21%       8.37%       2.28%
Link cluster   21,462   0.60   1.00   24.92%       2.53%       0.22%
East band      29,400   0.55   1.03   16.15%       4.96%       1.08%
North band     27,720   0.66   1.03   32.55%       7.90%       1.09%
Die            101,469  0.58   1.03   22.19%       5.27%       0.97%
=============  =======  =====  =====  ==========  ==========  ==========

The fullest gcells lie along the west edge of the west link column,
where horizontal routes meet the column, and beside the top of the
eastern descriptor macro, whose pins face the east band. The
scheduler's core in the north band is clear. The router found a free
track in every gcell edge.

7. Pins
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

At 13 members the middle third of the west edge runs from 84.96 to
169.92 um, and that of the north edge from 43.20 to 86.40 um.

8. Rows and taps
================

Rows are of the site ``asap7sc7p5t`` (0.054 x 0.270 um) and are cut
2.16 um around every macro. ``TAPCELL_ASAP7_75t_L`` serves as tap and
as endcap, with taps every 25 um, within the kit's 30 um rule.

9. Power grid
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
to keep the cut spacing. At 13 members the die holds three bump columns
and five bump rows.
