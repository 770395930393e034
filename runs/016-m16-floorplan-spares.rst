============================================
016 Floorplan and spare cells at 16 members
============================================

The 16-member derivative was laid out with the overlay ``flow/m16.tcl``
up to placement, and then, as a trial of the whole flow, through scan
stitching, the clock tree and routing. The first runs used the patched
copy of run 015, the later ones the main line's RTL after it landed
(commit c63568e and after), with ``make route`` and 4 threads. Both
synthesize to the same netlist byte for byte, and every stage's DEF
was the same as well, so the figures below hold for the main line.

Outline
=======

The first placement ran in an outline derived from the netlist at 54%,
with scan flip-flops at their scan size and without spares
(133.920 x 263.520 um). It placed 58,693 cells, of which 1,716 are spare
and tie cells, and 6,883 taps: 9,265.6 um2, 56.1% of that core with the
macros. The worst path missed by 21.1 ps::

    u_scheduler.ready[52]$_SDFF_PP0_/QN          102.7
    _082387_/Y (AND3x1) ... _082416_/Y (AND2x2)   654.1 .. 873.2   ten AND gates
    u_scheduler.grant_queue[4]$_SDFFE_PP0P_/D   1210.9   slack -21.1

The outline was then set from that area, raised by release 1.0's growth
from its placed to its final database (6.0%), as *Floorplan*, section
10.1 derives: 138.240 x 272.160 um, which the overlay holds as
``frozen_die``. Every later run used it.

=======================================  ==================  ==================
Figure                                   Netlist outline     Frozen outline
=======================================  ==================  ==================
Die (um)                                 133.920 x 263.520   138.240 x 272.160
Placed cells with spares                 58,693              57,858
Taps                                     6,883               7,027
Utilization with taps and macros         56.1%               52.4%
WNS, TNS (ps)                            -21.1, -21.1        +97.6, 0.0
Hold, ideal clocks (ps)                  -27.5               -12.7
Gcell edges over adjusted capacity       1,517               43
Densest region                           west band 48.5%     north band 45.7%
=======================================  ==================  ==================

Both placements met the region limit, and the netlist outline's miss is
within 5% of the period, but the frozen outline gains 119 ps on the
worst path and removes the crowding of the west band.

Spare cells
===========

The floorplan stage placed 26 islands of 33 spare cells, each cell with
its own tie cell: 858 spares and 858 tie cells, 133.8 um2. The log
gives::

    Spare cells: 858 in 26 islands, each with its tie cell

The stitching skipped the 52 spare flip-flops by name and stitched the
other 11,013 scan flip-flops::

    Scan registers: 11013, clocks clk, hclk
    Scan chains: 16, lengths 688 to 689 (0.15%), 1 lockup latches
    Unconstrained endpoints: 0

The floorplan check passed on the stitched DEF with the overlay, the
spare rule included::

    PASS  scan chains            16 chains of 688 to 689 flops, 0 scan flops off the chains, 0 spare flops on them
    PASS  spare cells            858 spare cells, 52 of them flops
    floorplan check: passed (0 rules failed)

Clock of the spare flip-flops
-----------------------------

The spare flip-flops' clock was tried both ways on the routed trial
database: joined to the core clock before the tree, so that the tree
builder puts each on a nearby leaf (the overlay's ``spare_clock leaf``),
and tied to its tie cell in a copy of the same DEF. The sign-off command
ran ``--only structure,crossings,constrained,clocks`` on each, with a
configuration of its own outside the project. The results are below.

=============  =================  =================
Check          Clock on a leaf    Clock tied
=============  =================  =================
structure      PASS, 7 of 7       PASS, 7 of 7
crossings      PASS, 17 of 17     PASS, 17 of 17
constrained    PASS, 33 of 33     PASS, 33 of 33
clocks         PASS, 44 of 44     PASS, 44 of 44
=============  =================  =================

Both passed, and no check named a spare cell, so the configuration
needs no ``[[allow]]`` entry for the unloaded spare logic either way.
The sign-off timer reads a tied spare flip-flop as a register with a
constant clock, which it leaves out, while the layout tool's own
``check_setup`` reports it::

    Warning: There are 52 unclocked register/latch pins.
      spare_0_0/CLK
      spare_0_1/CLK

On a leaf, the spares were clocked through the built tree within the
clock-pin slew and skew that the ``clocks`` check holds every register
to, and that tree was built with their load. A later change that takes
one up then keeps the tree as it is, where a tied spare would have to
join a leaf in metal and change that leaf's load and skew after the
tree is fixed. The specification therefore puts the spare clocks on the
tree (*Boarfish-VOQ Specification*, section 10.3). The timing checks of
each run took about an hour on 4 cores, most of it in the audit
sessions. The tied copy left its 52 tie nets without wires to the new
clock pins, which the parasitics check would fail and these checks do
not read.

An early sign-off run on the stitched DEF (``--early``) passed lock,
placement, exceptions, constrained and sdc with the spares in place.

Timing at placement
===================

Setup was read at the slow corner with ideal clocks and parasitics
estimated from placement, with scan flip-flops and clock gates in the
netlist, 5% OCV and 37.5 ps of setup uncertainty. The paths that the
plan watches are below.

====================================================  ==========  ===============================================
Path                                                  Slack (ps)  Worst endpoint
====================================================  ==========  ===============================================
Member arbiters to the grant, the die's worst         +97.6       ``u_scheduler.grant_queue[3]``
(``ready`` to ``grant_queue``)
Arbiter pointers (``above_last``)                     +145.7      ``g_member[7].u_member_arbiter.above_last[14]``
Grant to refill (``held_*`` to ``refill_positive``)   +145.4      ``u_scheduler.u_deficit.refill_positive[49]``
Any path into the refill flags                        +120.0      ``refill_positive[64]``, from ``deficit[64][0]``
Admission, from ``member_enable``                     +421.8      ``u_queue_engine.free_count[12]``
Link-follow loop, from the read data                  +313.7      ``u_queue_engine.link_error``
Link-follow loop, into the read address               +452.8      ``g_bank[4]`` read address
====================================================  ==========  ===============================================

The grant path of the member arbiters is the one that grew. Each of the
eight arbiters isolates the lowest requesting member as ``candidates &
(~candidates + 1)``, and synthesis maps the 16-bit increment to a ripple
of ten AND gates, about 305 ps of the path::

    _081994_/Y (AO21x1)      545.5
    _081997_/Y (AND2x2)      572.6
    ...
    _084616_/Y (AND3x1)      851.1
    u_scheduler.grant_queue[3]$_SDFFE_PP0P_/D   1087.0   slack +97.6

The slack of this path moved by 119 ps between the two outlines, so it
depends on placement more than any other. A priority select written as
a prefix OR over the request bits, in two levels of four, would take the
ripple out; the RTL is not changed here. Hold stood at -12.7 ps with
ideal clocks, before any hold repair.

Placement with the port nets kept
=================================

The overlay then gained the setting that keeps every signal port's net
to its buffer from placement on (commit a137280 and after). Placement
was run again with it, in the same outline and with the same spares.
The figures before and after are below.

==============================================  ==============  ==============
Figure                                          Before          Port nets kept
==============================================  ==============  ==============
Placed cells with spares                        57,858          57,853
WNS, TNS (ps)                                   +97.6, 0.0      +105.1, 0.0
Hold, ideal clocks (ps)                         -12.7           -12.4
Member arbiters to the grant (ps)               +97.6           +138.4
Arbiter pointers (ps)                           +145.7          +217.2
Grant to refill (ps)                            +145.4          +163.0
Any path into the refill flags (ps)             +120.0          +125.9
Admission, from ``member_enable`` (ps)          +421.8          +418.1
Link-follow loop, read data, read address (ps)  +313.7, +452.8  +297.1, +448.9
Gcell edges over adjusted capacity              43              29
Gcells at 1.00 or more, die and north band      0.84%, 2.03%    0.77%, 1.92%
Densest region                                  north 45.7%     north 45.8%
==============================================  ==============  ==============

The worst path is now a deficit's carry into its own sign flag
(``deficit[53][0]`` to ``positive[53]``, +105.1 ps), and the arbiter
path moved by 41 ps with nothing changed in its logic, as between the
two outlines above.

Trial of the back end
=====================

The clock tree, repair and routing ran with the release's settings. The
figures are the flow's own estimates, not sign-off's.

===========================================  ==========================
Figure                                       Value
===========================================  ==========================
Core clock latency, skew (tree builder)      257.4 to 276.7 ps, 19.3 ps
Cells after the tree and repair              60,951 (SLVT 2.6%)
Hold buffers                                 192.1 um2 (2.0% of area)
WNS, hold after the tree                     +126.9 ps, +5.8 ps
Gcell edges over adjusted capacity           53, then 48 after repair
WNS, hold at global route                    +116.7 ps, +7.8 ps
Detailed routing violations                  0
===========================================  ==========================

Not checked
===========

- The static IR drop on the new outline and bump list was not run.
- Sign-off's slack, electrical and layout checks were not run on the
  trial database; the figures above are the flow's estimates.
- One placement seed was run in each outline.
