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
of ``flow/settings.tcl``. The figures are those of the frozen outline
at ``MEMBERS`` = 13, the setting chosen from the placed cell count.

.. figure:: images/placement.png
   :width: 300

   The placed design in the frozen outline, drawn by
   ``scripts/placement_picture.tcl`` from the placed DEF. North is up.

1. Outline
==========

The core is sized so that standard cells, taps and macros fill 54% of
it, with a height twice the width. Flip-flops are counted at the size of
their scan twin, because every core and fabric flip-flop is swapped
after the floorplan. The die is rounded to 0.432 um in x and 2.16 um in
y, the common steps of the sites, the rows and the M4 and M5 tracks, and
the core lies 2.16 um inside it.

The outline was first derived from the netlist at 13 members as
follows.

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

The clock tree, timing repair and hold buffers then added 787 um2 (11%)
of standard cells, and the first sign-off run ended at 56.8% of that
core. At RTL
freeze the outline was therefore set again from 54% of that run's
final area, and it is held in ``frozen_die``, which overrides the
derivation above. The frozen die is never enlarged. Its derivation is
listed below.

=====================================  ======================
Figure                                 Value
=====================================  ======================
Standard cells, final                  8,048.5 um2
Taps                                   187.2 um2
Macros                                 9,582.9 um2
Total                                  17,818.6 um2
Core area at 54%                       32,997.3 um2
Core (width x height)                  128.304 x 257.040 um
Core area, rounded                     32,979.3 um2
Die (width x height)                   132.624 x 261.360 um
Die area                               34,662.6 um2
=====================================  ======================

The placed design now stands below 54%, because repair and the clock
tree come later, so the floorplan check holds the die to the frozen
size and the placed utilization only to its ceiling.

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
West band              rest (29.88)   Enqueue, admission, limits and pending counts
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
takes the rest, 78.24 um in the frozen outline. In the first sizing, 8 members
gave a die 123.6 um wide with a west band of 19.7 um, so the columns fit
at the low end of the range too.

3. Macros
=========

Macros are found by master and instance name and placed by script. The
placements in the frozen outline, lower left corner in um, are listed below.

======================================  ===================  =======  =======  ======
Instance (under ``u_queue_engine``)     Master               x        y        Orient
======================================  ===================  =======  =======  ======
``u_link_memory.g_bank[0..3]``          fakeregfile_128x64   32.038   12.960   MY
``u_tail_state``                        fakeregfile_128x64   32.038   147.360  MY
``u_link_memory.g_bank[4..7]``          fakeregfile_128x64   56.604   12.960   R0
``u_head_state``                        fakeregfile_128x64   56.604   147.360  R0
``g_descriptor[0]``                     fakeram7_2048x39     73.604   12.960   R0
``g_descriptor[1]``                     fakeram7_2048x39     93.934   12.960   MY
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
moves by -0.006 um to 32.038 um. The descriptor macros stay abutted, and
the floorplan stops if an M3 track passes through their pins. The
clearances in the frozen outline are listed below.

====================  ==================  ================  ==============
Column                Pin stubs (um)      Nearest M3 track  Clearance (nm)
====================  ==================  ================  ==============
West link column      40.374 to 40.398    40.401            3
East link column      56.604 to 56.628    56.601            3
Descriptor macro 0    73.604 to 73.628    73.629            1
Descriptor macro 1    114.240 to 114.264  114.237           3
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
Loop channel           x 42.558 to 54.444, y 12.960 to 180.960       75%
Escape channel         x 67.124 to 71.444, y 12.960 to 180.960       75%
North-west corner      x 2.160 to 48.498, y 130.960 to 215.960       70%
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
after placement in the frozen outline are listed below.

=============  ============================================  ========  =======
Region         Extent (um)                                   Free um2  Density
=============  ============================================  ========  =======
South band     x 2.160 to 130.464, y 2.160 to 12.960          1,233.7     2.3%
West band      x 2.160 to 32.038, y 12.960 to 180.960         4,656.6    28.5%
Link cluster   x 32.038 to 73.604, y 12.960 to 180.960        2,722.6    39.2%
East band      x 73.604 to 130.464, y 12.960 to 180.960       2,358.7    40.5%
North band     x 2.160 to 130.464, y 180.960 to 259.200       9,949.5    44.2%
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

   Global-route congestion in the frozen outline, drawn by
   ``scripts/congestion_map.py`` from the placement stage's gcell map.

The share of gcells at each level, by region, is listed below.

=============  =======  =====  =====  ==========  ==========  ==========
Region         Gcells   Mean   Max    0.75 up     0.90 up     1.00 up
=============  =======  =====  =====  ==========  ==========  ==========
South band     4,275    0.41   0.92    1.31%       0.14%       0.00%
West band      15,288   0.55   1.00   13.97%       2.22%       0.95%
Link cluster   21,462   0.64   1.00   33.55%       2.68%       0.16%
East band      29,400   0.60   0.95   19.44%       0.09%       0.00%
North band     31,050   0.66   1.06   36.37%      10.53%       1.73%
Die            106,256  0.60   1.06   24.85%       3.97%       0.67%
=============  =======  =====  =====  ==========  ==========  ==========

The fullest gcells lie in the north-west corner, 20 to 30 um above the
link columns and west of the loop channel, where horizontal routes
between the west band and the scheduler cross. The 44 gcell edges over
the adjusted capacity still have free tracks.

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
           ``tdo``, ``tdo_en``, ``scan_*``
=========  =======================================  ====================

In the frozen outline the middle third of the west edge runs from 87.12
to 174.24 um, and that of the north edge from 44.21 to 88.42 um.

8. Rows and taps
================

Rows are of the site ``asap7sc7p5t`` (0.054 x 0.270 um) and are cut
2.16 um around every macro. ``TAPCELL_ASAP7_75t_L`` serves as tap and
as endcap, with taps every 25 um, within the kit's 30 um rule.

9. Power grid
=============

The grid carries the supply from bumps on a 50 um pitch in both
directions, VDD and VSS alternating, down to the M1 and M2 rails. The
static drop must stay within the specification's 3% of each rail at
1.25 times the workload's power, that is 2.4% (16.8 mV) at the
workload's own 86.5 mW.

The load is far from uniform. The ten 128x64 macros draw 59.3 mW
(5.9 mW each, 4.4 mW from their Liberty view at the workload and the
specification's 1.5 mW), the two descriptor macros 14.6 mW and the
standard cells 12.5 mW. Two link columns of 8.36 x 168 um therefore
draw 68% of the current, about 42 mA each on each rail, and they reach
the grid only through their M4 supply bars. Each rail has a bump every
70.7 um along the diagonal, about 15.5 mA a bump on average.

The layers are listed below. Pitch is that of one rail, and the sheet
resistance is that of one rail's share of the layer, from the kit's
values in sign-off (0.40 ohm/sq on M7 to M9).

=======  ==========  ===========  ==========  ========  ==============================
Layer    Direction   Width (um)   Pitch (um)  Ohm/sq    Use
=======  ==========  ===========  ==========  ========  ==============================
M1, M2   horizontal  0.018        0.54        --        Rails along the rows
M5       vertical    0.120        5.40        20.8      Straps over the standard cells
M5       vertical    0.120        1.08        4.2       Straps over the macros' M4 bars
M6       horizontal  0.288        5.40        7.1       Straps
M7       vertical    0.544        5.40        4.0       Straps
M8       horizontal  1.500        5.00        1.3       Mesh under the bumps
M9       vertical    1.500        5.00        1.3       Mesh under the bumps
=======  ==========  ===========  ==========  ========  ==============================

The widths and pitches are derived as follows.

- M8 and M9 carry power alone, so they take as much metal as their
  rules allow. Their straps may be at most 2.0 um wide, and a strap of
  1 um or more needs 1.0 um of spacing. Straps of 1.5 um with 1.0 um
  spacing make a pair of 5.0 um, which divides the bump pitch, so every
  pad meets the same pattern and a 16 um pad covers three whole straps
  of its rail. They also stay below the 1.805 um width above which the
  layer wants two cuts a via. Each rail gets 30% of each layer, against
  one 1.6 um strap every 50 um before (12.5 ohm/sq).
- M7's width table stops at 0.544 um, so its straps come twice as
  dense instead, 5.4 um apart for each rail. They take about 23% of
  the M7 tracks, against 11% before.
- The macros' supply bars are 0.096 um tall and 0.768 um apart for each
  rail. M5 straps of 0.12 um at 1.08 um put seven or eight straps of
  each rail across a link macro, with a cut at every crossing of a bar
  of their rail, about 330 cuts a rail for each macro against 44 to 88
  from the 5.4 um straps. They take about 31% of the M5 tracks over the
  macros and join the core grid's M6 straps.
- M5 and M6 elsewhere keep the platform's 5.4 um straps, which reach
  every row's rails within 2.7 um.

Each M8 and M9 VDD strap stands 1.25 um before a bump row or column and
each VSS strap 1.25 um after it. A bump feeds its rail's three M9
straps under its pad at their crossings with its rail's three M8
straps, nine points a bump, which the sign-off configuration lists. The
VSS straps east of the last bump column would lie outside the core, so
those two pads feed two straps each. Vias from M6 to M7 use a cut
pitch of 0.34 x 0.08 um and from M8 to M9 of 0.114 um, to keep the cut
spacing.

The drop was estimated with the power grid analysis of the layout tool
on run 006's routed database, with its grid rebuilt and each instance's
power from the sign-off power analysis. On the grid of run 006 the
estimate gave the sign-off figures exactly. The results are listed
below.

================================  ==========  ==========  ===================
Grid                              VDD drop    VSS drop    Source
================================  ==========  ==========  ===================
Run 006 (one M8 and M9 pair a     6.58%       6.14%       sign-off
bump pitch, M7 at 10.8 um)
This grid, run 006 placement      1.41%       1.46%       estimate
This grid, frozen outline         1.38%       1.47%       sign-off
================================  ==========  ==========  ===================

10 Derivative at 16 members
===========================

The derivative ``boarfish_voq_m16`` builds the full stack of 16 members
(128 queues) with the same macros, macro arrangement, bands, channels,
pins and grid as release 1.x. Its layout is the release flow with the
overlay ``flow/m16.tcl``, which the flow sources after
``flow/settings.tcl`` when ``LAYOUT_OVERLAY`` names it. The overlay sets
only what differs: the frozen outline and the spare cells. Without the
overlay every stage runs exactly as for release 1.x. The figures below
come from the run records *015 Sizing at 16 members* and *016 Floorplan
and spare cells at 16 members*.

.. figure:: images/m16_placement.png
   :width: 300

   The derivative placed in its frozen outline (run 016), drawn by
   ``scripts/placement_picture.tcl`` from the placed DEF. North is up.

10.1 Outline
------------

The outline is set from 54% utilization, counting standard cells with
the spare cells, taps and macros over the core, with a height twice the
width. It is derived from a placed design, because synthesis leaves out
the port and repair buffers, the taps and the spares. The clock tree and
hold buffers come later still, so the placed cell area is raised by the
growth that release 1.0 showed from its placed to its final database,
7,766.3 to 8,231.6 um2 of cells and taps (6.0%). The derivation from the
first placement of run 016, in an outline derived from the netlist
(133.920 x 263.520 um), is listed below.

=========================================  ======================
Figure                                     Value
=========================================  ======================
Placed cells with spares, and taps         9,265.6 um2
Growth to the final database (6.0%)        555.9 um2
Macros                                     9,582.9 um2
Total                                      19,404.4 um2
Core area at 54%                           35,934.1 um2
Core (width x height)                      133.920 x 267.840 um
Core area, rounded                         35,869.1 um2
Die (width x height)                       138.240 x 272.160 um
Die area                                   37,623.4 um2
Utilization placed in this outline         52.4%
=========================================  ======================

The die is rounded as in section 1 and is held in ``frozen_die`` of the
overlay. It is never enlarged. The extra height against release 1.x
(10.8 um) goes to the north band, and the extra width (5.6 um) to the
west band.

10.2 Columns, bands and macros
------------------------------

The column widths of section 2 are kept. The bands that take the rest
are listed below with the release's for comparison.

=============  ==============  ==============
Band           Release (um)    16 members (um)
=============  ==============  ==============
West band      29.88           35.49
North band     78.24           89.04
=============  ==============  ==============

The macros keep their orientations, order and base of section 3, and
the link columns are moved onto the M3 track grid in the same way. Their
lower left corners, in um, are listed below.

======================================  ===================  =======  =======  ======
Instance (under ``u_queue_engine``)     Master               x        y        Orient
======================================  ===================  =======  =======  ======
``u_link_memory.g_bank[0..3]``          fakeregfile_128x64   37.654   12.960   MY
``u_tail_state``                        fakeregfile_128x64   37.654   147.360  MY
``u_link_memory.g_bank[4..7]``          fakeregfile_128x64   62.220   12.960   R0
``u_head_state``                        fakeregfile_128x64   62.220   147.360  R0
``g_descriptor[0]``                     fakeram7_2048x39     79.220   12.960   R0
``g_descriptor[1]``                     fakeram7_2048x39     99.550   12.960   MY
======================================  ===================  =======  =======  ======

The nearest M3 tracks stand 3 nm outside the pins of both link columns
and of the eastern descriptor macro, and 1 nm outside those of the
western one, as in the release. In the middle thirds of the edges, the
west edge runs from 90.72 to 181.44 um and the north edge from 46.08 to
92.16 um.

The placement blockages of section 4 keep their densities and rules.
The loop channel blockage spans x 48.174 to 60.060 um, the escape
channel blockage x 72.740 to 77.060 um, both from y 12.960 to 180.960
um, and the north-west corner blockage spans x 2.160 to 54.114 um and
y 130.960 to 215.960 um.

10.3 Spare cells
----------------

Spare cells stand in islands on a regular grid over the standard-cell
area. The specification sets their share and mix (*Boarfish-VOQ
Specification*, section 10.3). The floorplan stage places them after
the taps and before placement, fixed, so that they count toward
utilization and region density and global placement works around them.

Each region of section 5 is divided into equal cells of about the
region's pitch, and an island stands at the middle of each. The north
and west bands, where the scheduler, the register banks and admission
sit, take a pitch of 30 x 30 um, and the other regions 60 x 60 um. A
middle that falls on a macro or its halo moves to the nearest point
beside it, which puts the islands of the link cluster into the loop
channel and those of the east band into the strip east of the
descriptor macros. The islands of each region are listed below.

=============  ===========  ===============  =======
Region         Pitch (um)   Grid             Islands
=============  ===========  ===============  =======
South band     60 x 60      2 x 1            2
West band      30 x 30      1 x 6            6
Link cluster   60 x 60      1 x 3 (channel)  3
East band      60 x 60      1 x 3 (strip)    3
North band     30 x 30      4 x 3            12
Total                                        26
=============  ===========  ===============  =======

An island is packed into rows from the row of its middle outwards,
6 um wide, around the taps. Each spare cell has its own tie cell
(``TIELOx1_ASAP7_75t_L``) on its left, which drives every input of that
cell alone, so that a later change that takes up one spare leaves the
others tied. Instances are named ``spare_ISLAND_INDEX``, their tie cells
``spare_ISLAND_INDEX_tie`` and the tie nets ``spare_ISLAND_INDEX_tied``.
The 26 islands hold 858 spare cells and 858 tie cells, 133.8 um2, which
is 1.4% of the placed cell area. The floorplan stage writes the list to
``spare_cells.txt`` beside the floorplan, and ``scripts/spare_list.tcl``
writes the hand-off list (cell, master, place, orientation and island)
from the final database.

10.4 Regions
------------

The regions are cut as in section 5. Their densities after placement in
the frozen outline (run 016), spares counted, are listed below.

=============  ============================================  ========  =======
Region         Extent (um)                                   Free um2  Density
=============  ============================================  ========  =======
South band     x 2.160 to 136.080, y 2.160 to 12.960          1,294.4     5.4%
West band      x 2.160 to 37.654, y 12.960 to 180.960         5,600.1    34.7%
Link cluster   x 37.654 to 79.220, y 12.960 to 180.960        2,722.6    43.3%
East band      x 79.220 to 136.080, y 12.960 to 180.960       2,358.7    26.4%
North band     x 2.160 to 136.080, y 180.960 to 270.000      11,835.3    45.7%
=============  ============================================  ========  =======

The north band holds 5,410.8 um2 of cells, 59% of the die's, and stays
14 points below the limit.

10.5 Congestion
---------------

The place stage's global route of run 016 left 43 gcell edges over the
adjusted capacity, all with free tracks, and the detailed router then
finished with no violation. The share of gcells at each level, by
region, is listed below.

=============  =======  =====  =====  ==========  ==========  ==========
Region         Gcells   Mean   Max    0.75 up     0.90 up     1.00 up
=============  =======  =====  =====  ==========  ==========  ==========
South band     4,465    0.42   0.92    1.63%       0.02%       0.00%
West band      18,228   0.56   1.00   11.62%       0.95%       0.14%
Link cluster   21,462   0.66   1.00   34.40%       4.87%       0.35%
East band      29,400   0.60   1.03   21.54%       3.06%       0.42%
North band     36,895   0.67   1.08   35.88%      11.79%       2.03%
Die            115,434  0.61   1.08   25.25%       5.61%       0.84%
=============  =======  =====  =====  ==========  ==========  ==========

.. figure:: images/m16_congestion.png
   :width: 300

   Global-route congestion of the derivative (run 016), drawn by
   ``scripts/congestion_map.py`` from the placement stage's gcell map.

The fullest gcells lie in two horizontal stripes of the north band,
10 to 35 um and 55 to 75 um above the column tops, and along the east
side of the descriptor macros' upper half. The worst gcell (1.08) stands
at x 61.8 um, 23 um above the top of the east link column.

10.6 Power
----------

The grid of section 9 is kept. Bumps stand on the 50 um grid from the
die origin, VDD where the sum of the column and row numbers is even:
three columns (x 25, 75 and 125 um) and five rows (y 25 to 225 um), so
8 VDD and 7 VSS bumps, as in the release. The wider core now holds the
VSS straps east of the last bump column, so every pad feeds its rail's
three M9 straps at their crossings with its three M8 straps, 72 points
on VDD and 63 on VSS. ``scripts/bump_sources.py`` reads the straps from
the placed DEF and writes these feed points into the ``[power]`` table
of ``signoff/boarfish_voq_m16.toml``. Run on release 1.0's placed DEF,
it gives the release's table exactly. The static drop on this outline
has not been measured yet.

11 Speed grade at 1 GHz, release 3.0
====================================

Release 3.0 keeps the outline, macro arrangement, grid, bumps and clock
structure of section 10. The pin placer assigns pins from the netlist's
connections, so a new synthesis would move them along their edges. The
1 GHz settings therefore place every pin where release 2.0's floorplan
put it, from ``flow/release2_pins.txt`` (port, layer, centre, width and
height), which ``make pin-list`` writes from release 2.0's floorplan.
The floorplan stops on a port that the list lacks or a listed name that
is no port, and ``make lef-pins`` compares the final abstract view's
pins, pin order and outline with release 2.0's.

Placement adds two regions for the 1 GHz part. The scheduler's deficits,
quanta, flags, ready bits, arbiters and grant with the logic that drives
them alone are held in the west 58% of the north band for a first
global placement, and then released for an incremental pass. The
registers of the ``deq_*`` and ``bp_*`` ports, with the register behind
the first gate of each input, stand in a strip 6 um wide along the east
edge, because those budgets leave 345, 370 and 290 ps inside the block.
The spare islands keep their places and hold 16 buffers each
(*Boarfish-VOQ Specification*, section 13.7).
