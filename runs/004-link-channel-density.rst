================================
004 Density of the link cluster
================================

At 13 members the link cluster held 62.8% of its free area after
placement (run 003), over the 60% limit before any clock tree or hold
buffer, and a first clock tree took it to 71.5%. The placement was
taken again at 13 members, 8 threads, to find the cause and a fix in
the floorplan. Figures are at the slow corner with ideal clocks.

Cause
=====

Two faults added up. The density report took each macro's halo off the
region's area on its own, so the halos of abutted macros, which overlap
by 4.32 um at every joint of a column, were taken off twice. The link
cluster's free area is 2,721.6 um2, not 2,320.7, and the east band's
2,358.7 um2, not 1,633.0. Measured on the union of the halos, the link
cluster stood at 53.6%.

The rest is real. The layout picture showed the loop channel filled
over its whole 168 um height, while the south-west of the west band
stayed empty. The cells in the loop channel, sorted by the register
names they drive, were these::

    loop channel, 1,224.9 um2 of cells in 1,995.8 um2 (61.4%)
      1,188 flip-flops     433.0 um2   562 link memory, 274 scheduler deficit,
                                       about 170 register bank (queues 40 to 59)
      6,075 other cells    608.7 um2   1,100 of them at a link macro pin
      1,244 taps            36.3 um2

The channel lies at the die's centre of gravity, so global placement
fills it to its target density of 60% with whatever logic is nearest,
deficit counters and queue registers among it, and leaves nothing for
the loop's hold buffers and the clock tree.

Fix
===

The density report now takes the union of the halos. The floorplan puts
a partial placement blockage over the loop channel and the escape
channel, between the halos, at 75% of the placement density. The
detailed placer takes any partial blockage for a full one, and so
emptied the channels and failed its check on the taps under them, so
the place stage removes the blockages once global placement is done.

The settings tried are listed below, all on one netlist. The cluster
column gives the density on the union of the halos, and the overflow
column the gcell edges over the adjusted capacity at global route (all
with free tracks in every run). That count moved by a factor of three
between two runs of nearly the same placement, so it ranks settings
only roughly.

===================================================  ============  ========  ========  ========
Setting                                              Link cluster  WNS (ps)  Cells     Overflow
===================================================  ============  ========  ========  ========
None                                                 53.5%         +84.2     48,321    560
Blockage at 30%, kept through detailed placement     2.7%          -19.5     48,826    1,285
Blockage at 45%, kept through detailed placement     2.7%          +3.6      48,443    2,544
Target density 0.50, no blockage                     48.5%         +86.5     49,304    1,740
Blockage at 40%, global placement only               23.0%         +82.6     48,416    1,000
Blockage at 65%, global placement only               36.1%         +84.1     48,612    588
Blockage at 75%, global placement only               41.1%         +85.4     48,437    687
===================================================  ============  ========  ========  ========

With the blockages at 75%, on the later netlist, the loop channel is
45.5% full. It keeps 385 of the 562 link memory flip-flops and the
read-data logic at the link macros' pins, and its deficit flip-flops
fall from 274 to 190. The link-follow loop keeps its slack (+360 ps
from the read data and +508 ps into the read address on the final
floorplan, against +366 and +350 before). A lower target density for
the whole die met the limit too, but it spread the logic, added about
1,000 cells of repair and raised the overflow, so it was not taken.

Results
=======

Region densities before and after, all on the union of the halos, are
below. Run 003 is measured again from its own database. The two later
columns come from a netlist after a small RTL change (48,265 and 48,668
placed cells), and the right-hand one is the final floorplan of run
005, which adds a blockage at the north-west corner.

=============  ========  ==========  ===============  ============
Region         Free um2  Run 003     Channels (004)   Final (005)
=============  ========  ==========  ===============  ============
South band      1,201.1    4.0%        2.5%             2.0%
West band       4,149.6   37.8%       37.6%            36.6%
Link cluster    2,721.6   53.6%       40.3%            39.1%
East band       2,358.7   32.6%       34.5%            45.9%
North band      8,901.1   44.0%       47.4%            45.7%
=============  ========  ==========  ===============  ============

The clock tree and repair added about 200 um2 to the link cluster in the
first back-end trial, which is 7.3 points of its free area, so the
cluster should stay near 47% after the tree.

Not checked
===========

- The clock tree, hold repair and routing were not run on this
  floorplan, so the 60% limit after them is an estimate.
- The checks' own density script still takes overlapping halos off
  twice and reads the link cluster about 8 points high.
