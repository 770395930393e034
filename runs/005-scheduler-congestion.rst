=======================================
005 Congestion at the north-west corner
=======================================

With the channel blockages of run 004, the global-route congestion map
was read for the scheduler region, the congestion risk of the plan. The
map gives each gcell the usage over the capacity of all its layers in
the busier direction, counting the tracks that the power grid, the
macros and the layer adjustment take, so 1.00 means no free track.

Cause
=====

The north band as a whole was not crowded. Its hot gcells lay at its
west end, above the west band and the top of the west link column, and
the scheduler's core further east stayed clear. The gcells above the
column top are listed below by their distance from the west edge of the
die, in bands of 15 um.

===============  =======  ================  ================
x (um)           Gcells   At 0.90 or more   At 1.00 or more
===============  =======  ================  ================
0 to 15          3,380     6.5%              1.6%
15 to 30         3,510    35.6%             15.2%
30 to 45         3,380    21.4%              5.4%
45 to 129.6      19,240   3.6% at most      0.1% at most
===============  =======  ================  ================

The cells in that corner are the scheduler's deficit counters and the
quanta beside them, at 58% of the area, with 254 deficit flip-flops
above the column top and 357 more in the west band below it. The same
corner carries the routes between the west band and the loop channel,
which turn round the top of the west link column because the macros
block M2 and M4. The worst gcells stood just above the column top::

    x_um     y_um  dir  usage  capacity  ratio
   29.36   187.81    H     41        36   1.14
   29.36   188.38    H     41        36   1.14
   29.36   191.23    H     41        36   1.14

Fix
===

The floorplan adds a partial blockage over that corner, from the west
edge to the middle of the loop channel and from 50 um below to 35 um
above the column top, at 70% of the placement density, removed after
global placement like those of run 004. Padding the deficit and quantum
flip-flops by two sites before global placement made the north band
worse (4.2% of gcells full) and cost 43 ps of slack, and routability
mode in global placement changed little (3.2% full), so neither was kept. The
results before and after are below.

==================================  ==========  ==========  ==========
Figure                              Run 004     80% corner  70% corner
==================================  ==========  ==========  ==========
North band gcells >= 1.00           2.82%       2.38%       1.09%
West band gcells >= 1.00            4.52%       3.37%       2.28%
East band gcells >= 1.00            0.03%       0.72%       1.08%
Die gcells >= 1.00                  1.46%       1.37%       0.97%
Worst gcell                         1.14        1.06        1.03
East band density                   34.5%       40.2%       45.9%
WNS (ps)                            +84.2       +86.4       +84.2
==================================  ==========  ==========  ==========

The 70% column is the final floorplan. The cells that leave the corner
go east, so the east band beside the eastern descriptor macro's pins
is now the densest region (45.9%) and has a smaller hot spot of its own.
Some of the deficit logic goes back into the loop channel, which holds
234 deficit flip-flops and is 44.7% full on the final floorplan. The
worst gcells are now spread along the west edge of the west link
column at 1.03, where the horizontal routes to the loop channel meet
the column. The router still found free tracks in every gcell.

Timing of the final floorplan
=============================

Setup was read at the slow corner and hold at the fast one, both with
ideal clocks and parasitics estimated from placement. The worst setup
path is the fabric reset into its synchronizer, bounded to 1,250 ps
across the crossing, at +84.2 ps. The worst path of the core clock runs
from the free-list count of the queue engine to a ready flag of the
scheduler, 27 cells at +119.5 ps. Its last gate drives a long wire::

    u_queue_engine.fifo_count[0]/QN (SDFHx1)          63.0
    rebuffer4665/Y (BUFx5, fanout 30, 31.3 fF)        288.2
    _066705_/Y (AND3x1, 13.9 fF, slew 178.5)         1023.1
    u_scheduler.ready[43]/D                           1041.7   slack +119.5

The link-follow loop has +360.3 ps from the link read data (through the
lane and bank select to the link check register) and +508.4 ps into the
link read address.

Hold was read at every macro input with the macros' 50 ps hold time.
Of the 1,428 data inputs with a hold check (the 128 mask bits of the
state macros are tied high), 21 fail by up to 5.6 ps (48 ps in all). The worst
runs from ``u_link_memory.buffer_mask[0][1]`` through two gates into
the write mask of bank 0, 54.4 ps against 60 ps required. The slack of
the inputs is spread as below.

===============  ======
Hold slack (ps)  Inputs
===============  ======
below 0              21
0 to 10             242
10 to 20            248
20 to 50            449
50 and more         468
===============  ======

The tree will move these by the skew between the macros' clock pins and
the flip-flops that launch into them, so hold repair is to be judged
after the tree.

Not checked
===========

- Detailed routing was not run, so whether the 1% of full gcells route
  clean is not known.
- One placement seed was run for each setting.
