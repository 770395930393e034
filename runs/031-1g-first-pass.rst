==================================
031 First full pass at 1 GHz
==================================

The unchanged RTL of run 028 was taken through the whole flow at
1 GHz, in release 2.0's outline, pins, macro arrangement, grid, bump
map and clock structure: placement, hold and setup repair after the
clock tree, routing, the scripted repair stage on the routed database,
fill, GDS and the hand-off views. ``make handoff THREADS=8`` built the
layout in 8 minutes from commit 59b9f69, and ``make signoff THREADS=8``
ran the sign-off command in every mode at the slow and fast corners,
then every own check and netlist simulation on the same final
database. Two findings of run 028 were fixed at their cause before
routing, and the spare islands took their new mix (specification,
section 13.7).

Fixes before routing
====================

The east strip took only the registers that a kept port buffer reaches
through one inverter, so ``tx_empty`` and ``message_valid``, each behind
the AND gate of its synchronous reset, stayed 87 and 112 um from their
pins. The strip now also takes the registers behind the first gate of
each input (``edge_register_gates`` in ``flow/1g.tcl``), 72 registers
against 61. The ``deq_*`` input group went from +110.3 to +292.0 ps at
placement, and at the final database its worst path is the credit
pulse at +169.3 ps, with 13.1 um of wire.

Each spare island holds 16 buffers instead of 10, 1,014 spares in all.
The floorplan check on the stitched DEF gives::

    PASS  utilization            53.4% of the core (frozen at 54%)
    PASS  region density         south 11.2%, west 37.2%, link 39.9%, east 32.4%, north 46.3% (limit 60%)
    PASS  spare cells            1014 spare cells, 52 of them flops

The added spares moved global placement, which gave +55.0 ps (TNS 0)
against run 028's +74.3 ps. The groups that lost most were admission
to the ready bits (+79.5 to +57.7 ps) and the grant (+83.3 to +58.5 ps),
both still met, and repair after the tree and on the routed database
took them back above +70 ps (below).

East-band congestion
====================

The congestion map of run 028 had its densest spot at the east edge,
halfway up the descriptor macros, where the strip meets the limit
registers. The record asked for the map and the routed DRC there to be
read before the strip's width or density was judged. With the strip's
new registers the east band holds 1.84% of its gcells at or over their
capacity at placement, and 21 of the 378 gcell edges that the routing
stage's global route left over their adjusted capacity lie in it,
between x = 115 and 130 um and y = 90 and 130 um. Every one has free
tracks, and none is over full capacity. Detailed routing ended with no
violation, and so did the repair stage's routing, and the sign-off DRC
found none in its 79 windows. The strip keeps its 6 um width, since
nothing in the routed database shows a cost of it. The sign-off DRC
draws its windows, so whether one of them covered the hot spot was not
checked.

Stages
======

The figures below are the flow's own at the slow corner for setup and
at the fast corner for hold, and the sign-off command's for the final
database.

===============================  =========  =========  =========  ========================================
Stage                            WNS (ps)   TNS (ps)   Hold (ps)  Notes
===============================  =========  =========  =========  ========================================
Placement, ideal clocks          +55.0      0.0        --         258 gcell edges over adjusted capacity
Clock tree, before repair        -124.1     --         -81.2
Clock tree, after repair         +19.8      0.0        +5.4       65,286 cells, 14.9% SLVT, hold buffers 2.2%
Global route, before repair      -4.7       --         -6.6       399 edges over adjusted capacity, none full
Global route, after repair       +32.1      0.0        +7.7       392 edges over adjusted capacity
Detailed route                   --         --         --         0 violations
Repair on the routed database    +43.1      0.0        +4.6       578 hold buffers, 191 nets routed again,
                                                                  0 violations
Sign-off, every mode             +45.3      0.0        +9.3       SIGNOFF FAIL on the record check alone
===============================  =========  =========  =========  ========================================

The sign-off run gave::

    PASS  bench        17 of 17 items passed, 1346 s
    PASS  slack        96 of 96 items passed, 1348 s
    PASS  clocks       44 of 44 items passed, 2701 s
    PASS  ir           2 of 2 items passed, 2014 s
    PASS  drc          3 of 3 items passed, 1820 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for boarfish_voq_1g: run once with --record, and commit it
    SIGNOFF FAIL boarfish_voq_1g (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels

Every check but the record passed, in ``func``, ``shift``, ``capture``
and ``mbist`` at both corners. The record check fails because the
configuration had no row of recorded figures yet. Run 032 writes it.

The worst setup path at sign-off is a backpressure input,
``bp_data[13]`` to ``u_backpressure.message_select[1]``, at +45.3 ps,
in ``func`` and ``mbist`` alike. Of its 187 ps inside the block, 129 ps
are five hold buffers that repair put on the input for its hold bound,
and the AOI21 of ECO 2's class gate takes 13 ps. The worst hold path is
``deficit[0][3]`` into the scan input of ``quantum[9]`` of queue 0 at
+9.3 ps at the fast corner.

Path groups on the routed database
==================================

``make final-paths`` times the final database in the project's own
session with the hand-off parasitics and the built tree, and gives each
group's worst path. The hand-off parasitics hold about 9% more wire
capacitance than the sign-off command's own (*Boarfish-VOQ Integration
Notes*, section 12), so these figures lie up to about 16 ps under
sign-off's on long paths. Run 028's figures are its placement, this
run's are its own placement and its final database. Levels and wire now
stop at the path's start point. Run 028 counted the clock net from the
``clk`` pin as one more level.

=============================  ==========  ==========  ===========  ======  ========
Group                          Run 028,    This run,   This run,    Levels  Longest
                               placed      placed      final (ps)           wire (um)
                               (ps)        (ps)
=============================  ==========  ==========  ===========  ======  ========
Link read data onward          +127.4      +144.8      +125.8       9       117.5
Into the link read address     +320.1      +350.7      +297.8       8       72.5
Grant to refill                +106.1      +101.7      +87.4        29      34.8
Any path into the deficits     +80.8       +79.1       +85.5        29      38.9
Admission to the free count    +89.5       +63.1       +72.8        28      59.6
Admission to the ready bits    +79.5       +57.7       +70.0        30      83.9
Class arbiter                  +82.4       +69.2       +88.7        22      52.3
Member arbiters                +97.0       +93.3       +117.6       20      52.3
Arbiters to the grant          +83.3       +58.5       +83.3        21      38.7
``enq_*`` in                   +339.5      +259.7      +237.6       3       61.9
``enq_*`` out                  +226.4      +250.2      +207.2       2       55.7
``deq_*`` in                   +110.3      +292.0      +169.3       6       8.6
``deq_*`` out                  +116.1      +124.8      +96.1        3       42.7
``bp_*`` in                    +95.0       +101.2      +45.8        7       44.8
``ahb_*`` in                   +862.0      +941.5      +696.6       17      67.9
``ahb_*`` out                  +1,035.7    +991.8      +932.6       4       61.8
BIST collars into the macros   +293.6      +305.4      +391.0       9       42.9
Macro read data to the collar  +383.5      +347.8      +326.4       6       63.4
Within the collars             +212.4      +207.7      +169.9       16      7.4
BIST controller                +442.0      +334.7      +394.9       10      56.8
=============================  ==========  ==========  ===========  ======  ========

Every group meets on the routed database after the flow's own repair,
so no RTL change is made (specification, section 13.8). The
scheduler's groups end at +70.0 to +117.6 ps in the project's session,
the least margin being admission to the ready bits. The ``bp_*`` and
``deq_*`` input groups fell from placement because hold repair put
buffers on the input paths (five on ``bp_data[13]``, and the credit
pulse's path has 6 levels over 13 um of wire), and the clock tree's
arrival at the port registers counts against their budgets. The changes that
run 028 planned for the scheduler stay in its record as the next step
for a faster grade.

Clock tree, threshold voltages, hold buffers
============================================

The project's clock tree script on the final database with the hand-off
parasitics gives::

    Sinks: 11009, 10986 flip-flops, 22 macro pins, 1 latches
    clock_insertion_ps  330.2  limit 350.0  PASS  latest sink u_registers.g_queue\[9\].limit\[1\]$_SDFF_PP0_/CLK
    clock_skew_ps        70.0  limit  80.0  PASS  ... CRPR 8.4 ps

``make clock-figures`` and ``make port-figures`` give the figures below
for ``clk`` at both corners, with the arrival at the registers behind
the core clock's ports. The spread is the latest late arrival less the
earliest early one, derates included.

======  =========  =========  ==========  ======  ==================  ==================
Corner  Earliest   Mean       Insertion   Skew    Port registers,     Port registers,
        (ps)       (ps)       (ps)        (ps)    earliest to latest  widest spread (ps)
                                                  (ps)
======  =========  =========  ==========  ======  ==================  ==================
Slow    251.8      282.6      330.2       70.0    255.7 to 311.1      53.9 (``deq_*`` out)
Fast    146.0      167.8      198.7       47.8    150.9 to 186.2      31.6 (``enq_*`` in)
======  =========  =========  ==========  ======  ==================  ==================

Insertion is 19.8 ps and skew 10.0 ps inside the limits at the slow
corner. Release 2.0 had 261.4 and 56.1 ps with the same tree settings.
The latest sink is a limit register of queue 9 in the north band, and
the cause of the rise over release 2.0 was not traced. The sign-off command's own clock check passed, with a
skew of 43.8 ps between registers that share paths and 22.1 ps at the
port registers.

The SLVT share is 16.1% of cells against the limit of 32% (10,915
cells, 11.6% of cell area), and the hold buffers are 3.84% of the cell
area, under the 8% limit (4,681 buffers, 382.0 um2), from
``make check-vt`` and ``make check-hold``.

Power and static IR drop
========================

The workload run offers 372.5 Mpps at 1 GHz, above line rate, and the
macro powers are scaled by the clock (6.25 and 1.875 mW), so both
figures are upper bounds (SG-5). The sign-off command gave 111.0 mW,
92.1 mW of it in the macros, and the drops below, against 2.4% at the
workload's own power, which is 3% at 1.25 times that power.

====  ==============  ==================
Rail  Drop at the     Drop at 1.25 times
      workload        its power (limit 3%)
====  ==============  ==================
VDD   1.91%           2.39%
VSS   1.77%           2.21%
====  ==============  ==================

Release 2.0 dropped 1.53% and 1.51% at 88.6 mW. The drop grows with the
power, since the grid and bumps are unchanged.

Scan chains, utilization, cells
===============================

The chain check on the final chain order gives::

    PASS  balance              688 to 689 registers, 0.15% (limit 2%)
    PASS  unique registers     11022 elements
    PASS  lockup latches       1 latches
    PASS  chain ends           no chain ends on *stage1* or passes from it to a lockup latch

The one lockup latch sits where chain 15 passes from the ``clk``
registers to the 87 ``hclk`` registers of the AHB slave. The capture
skew check passed with 28.4 and 36.5 ps of hold left with either clock
60 ps late.

On the final database, 67,956 cells are placed (7,027 taps and the
1,014 spares with their ties among them), with 9,944.8 um2 of cells and
taps and 9,582.9 um2 of macros, 55.0% of the core. The floorplan's 54%
is counted at the stitched placement, before the tree and repair add
their cells, as for release 2.0. The densest region is the north band
at 48.0% of its free area (limit 60%), then the link cluster at 44.2%,
the west band at 39.9%, the east band at 37.7% and the south band at
11.4%. Wire length is 769,953 um, no gcell edge is over its full
capacity, and detailed routing and the sign-off DRC found no violation.
Synthesis gave 53,322 cells with 11,132 registers.

Netlist simulations
===================

The simulations ran on the final netlist with the configuration's
clocks, ``clk`` at 1.0 ns, ``hclk`` at 2.5 ns and TCK at 20 ns::

    SCAN PASS: 16 chains of 688 to 689 registers, 11539 bits checked
    IDCODE 3b0a6001 read, 3b0a6001 expected
    BIST PASS: 12 macros done and passing in 24330 core cycles
    BIST FAULTS PASS: 4 fault windows failed exactly their macros, then 12 macros passed in 23520 core cycles
    XCHECK PASS  (1,683 core cycles after reset)

The read-back of every view passed (Liberty at both corners, LEF, GDS,
the netlist in four modes, chains and spares).

Pins differ from release 2.0's
==============================

After this run a comparison of the abstract view with release 2.0's
was added (``make lef-pins``, part of ``make signoff`` on the main
line). On this database it failed::

    differs: pin ahb_haddr[0] differs
    ...
    lef pins: failed (252 differences)

The floorplan had placed the pins with the pin placer, as for every
release, and the placer assigns positions from the netlist's
connections, so the 1 GHz netlist got pins of its own on the same
edges and layers. Release 3.0 must keep release 2.0's pins, so this
database is not release 3.0's. The floorplan now places every pin from
a list written from release 2.0's floorplan, and run 033 repeats the
pass on it. The figures above stand for this database alone.

Not run or not checked
======================

One placement seed was run. The sign-off DRC checked 79 of the die's
392 windows. Figures that rest on the macros' typical-only timing views
and the specification's macro powers are estimates.
