==================================
033 Sign-off at 1 GHz
==================================

Run 031's layout had pins of its own, so the pass was repeated with
every pin where release 2.0's floorplan put it, read from
``flow/release2_pins.txt`` (floorplan, section 11). The RTL, the
constraints and every other setting are run 031's. ``make handoff``
built the layout with 4 threads at commit 524b2f1, a ``--record`` run
of the figure checks wrote the configuration's row of
``runs/signoff.csv`` (committed as 043f012), and ``make signoff`` at
043f012 ran the sign-off command in every mode at the slow and fast
corners and then every own check, netlist simulation and read-back on
the same final database.

A first ``make signoff`` at 524b2f1 started beside the record run, and
the sign-off command was killed for memory after its crossings check,
as in run 022. Its own checks ran on and passed, with the figures given
below. The whole run was then repeated alone.

Pins and placement
==================

``make lef-pins`` compares the final abstract view with release 2.0's::

    lef pins: passed, 324 pins and the outline 138.24 x 272.16 um equal to build/boarfish_voq_m16/views/boarfish_voq.lef

Release 2.0's pins spread the dequeue data over the east edge in five
groups between y = 54 and 193 um, and the backpressure word between
y = 222 and 250 um, where the pin placer had drawn run 031's nearer
their logic. The placement lost 26 ps against run 031's (+28.8 against
+55.0 ps, TNS 0), and its global route left 1,325 gcell edges over
their adjusted capacity against 258, every one with free tracks. The
floorplan check on the stitched DEF gives::

    PASS  utilization            53.2% of the core (frozen at 54%)
    PASS  region density         south 12.9%, west 36.7%, link 40.3%, east 31.1%, north 46.1% (limit 60%)
    PASS  spare cells            1014 spare cells, 52 of them flops

The crowded gcells lie in the north band at x = 90 to 110 um and
y = 205 to 225 um, over the pending counts and limits, and along the
west link column's east edge at y = 50 to 80 um. The east band holds
35 of the 716 edges that the routing stage's global route left over
their adjusted capacity. Detailed routing ended with no violation.

Stages
======

===============================  =========  =========  =========  ========================================
Stage                            WNS (ps)   TNS (ps)   Hold (ps)  Notes
===============================  =========  =========  =========  ========================================
Placement, ideal clocks          +28.8      0.0        -13.6      1,325 gcell edges over adjusted capacity
Clock tree, before repair        -138.8     --         -82.1
Clock tree, after repair         +14.1      0.0        +5.8       65,783 cells, 15.1% SLVT, hold buffers 2.4%
Global route, before repair      -18.6      --         -20.6      758 edges over adjusted capacity, none full
Global route, after repair       +35.7      0.0        +7.9       791 edges over adjusted capacity
Detailed route                   --         --         --         0 violations
Repair on the routed database    +58.8      0.0        +3.7       738 hold buffers, 144 nets routed again,
                                                                  0 violations
Sign-off, every mode             +51.8      0.0        +9.7       SIGNOFF PASS
===============================  =========  =========  =========  ========================================

The sign-off run gave, in part::

    PASS  equiv        6 of 6 items passed, 603 s
    PASS  bench        17 of 17 items passed, 928 s
    PASS  slack        96 of 96 items passed, 1402 s
    PASS  drc          3 of 3 items passed, 1416 s
    PASS  mutants      2 of 2 items passed, 1750 s
    PASS  ir           2 of 2 items passed, 1810 s
    PASS  clocks       44 of 44 items passed, 3243 s
    PASS  faults       2 of 2 items passed, 357 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS boarfish_voq_1g: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every check passed in ``func``, ``shift``, ``capture`` and ``mbist`` at
the slow and fast corners, and every figure lies within 2% of the row
that the record run wrote. The worst setup path is again a backpressure
input, ``bp_data[12]`` to ``u_backpressure.message_select[0]`` at
+51.8 ps in ``func`` and ``mbist``, through the hold buffers that its
hold bound takes, and the worst hold path is a link write buffer
register into the scan input of another at +9.7 ps at the fast
corner. The whole ``make signoff`` took 68 minutes.

Path groups on the routed database
==================================

``make final-paths`` on the final database, with run 031's figures
beside it, gives the groups below. The project's session reads up to
about 16 ps under the sign-off command on long paths.

=============================  ==========  ==========  ===========  ======  ========
Group                          Run 031,    This run,   This run,    Levels  Longest
                               final (ps)  placed      final (ps)           wire (um)
                                           (ps)
=============================  ==========  ==========  ===========  ======  ========
Link read data onward          +125.8      +149.3      +161.3       7       115.3
Into the link read address     +297.8      +201.4      +199.6       9       68.6
Grant to refill                +87.4       +63.4       +80.4        31      51.7
Any path into the deficits     +85.5       +63.4       +68.2        30      41.3
Admission to the free count    +72.8       +85.2       +79.6        27      63.8
Admission to the ready bits    +70.0       +66.5       +82.3        25      63.8
Class arbiter                  +88.7       +66.2       +88.2        25      85.0
Member arbiters                +117.6      +93.1       +107.3       26      85.0
Arbiters to the grant          +83.3       +61.4       +61.3        20      58.4
``enq_*`` in                   +237.6      +252.8      +179.0       5       93.5
``enq_*`` out                  +207.2      +222.4      +204.1       2       87.4
``deq_*`` in                   +169.3      +250.3      +163.4       5       53.0
``deq_*`` out                  +96.1       +59.8       +112.4       4       20.9
``bp_*`` in                    +45.8       +135.1      +50.2        7       26.9
``ahb_*`` in                   +696.6      +825.2      +686.6       16      65.9
``ahb_*`` out                  +932.6      +948.8      +1,020.6     3       105.5
BIST collars into the macros   +391.0      +324.5      +302.4       10      51.7
Macro read data to the collar  +326.4      +321.7      +305.6       6       63.4
Within the collars             +169.9      +169.9      +182.8       14      33.5
BIST controller                +394.9      +423.7      +386.1       10      56.8
=============================  ==========  ==========  ===========  ======  ========

Every group meets on the routed database after the flow's own repair,
so the RTL takes no timing change and is frozen at 58c3119
(specification, section 13.8). The scheduler's groups end at +61.3
(arbiters to the grant) to +107.3 ps (member arbiters) in the project's
session. A change in metal on release 3.0 starts from these margins,
against release 2.0's +151.7 ps before ECO 2 took it to +61.0 ps.

Clock tree, threshold voltages, hold buffers
============================================

``make clock-figures`` and ``make port-figures`` on the final database
give the figures below for ``clk``, with the arrival at the registers
behind the core clock's ports. The spread is the latest late arrival
less the earliest early one, derates included.

======  =========  =========  ==========  ======  ==================  ==================
Corner  Earliest   Mean       Insertion   Skew    Port registers,     Port registers,
        (ps)       (ps)       (ps)        (ps)    earliest to latest  widest spread (ps)
                                                  (ps)
======  =========  =========  ==========  ======  ==================  ==================
Slow    247.5      280.1      325.8       68.7    248.1 to 319.6      61.5 (``enq_*`` in)
Fast    146.7      166.6      202.3       49.6    147.8 to 197.3      43.0 (``enq_*`` in)
======  =========  =========  ==========  ======  ==================  ==================

The insertion limit is 350 ps and the skew limit 80 ps at the slow
corner. The latest sink is a limit register of queue 89 in the north
band. The sign-off command's own clock check passed, with a skew of
39.8 ps between registers that share paths and 22.3 ps at the port
registers.

The SLVT share is 16.5% of cells against 32%, and the hold buffers are
4.22% of the cell area against 8% (5,070 buffers, 421.8 um2).

Power and static IR drop
========================

The workload run offers 372.5 Mpps at 1 GHz, and the macro powers are
scaled by the clock, so both figures are upper bounds (SG-5).

The sign-off command gave 111.2 mW, 92.1 mW of it in the macros, and
the drops below, against 2.4% at the workload's own power, which is 3%
at 1.25 times that power.

====  ==============  ====================
Rail  Drop at the     Drop at 1.25 times
      workload        its power (limit 3%)
====  ==============  ====================
VDD   1.77%           2.21%
VSS   1.87%           2.34%
====  ==============  ====================

Scan chains, utilization, cells
===============================

The chain check gives 16 chains of 688 to 689 registers (0.15%, limit
2%), 11,022 elements and one lockup latch, where chain 15 passes from
the ``clk`` registers to the 87 ``hclk`` registers of the AHB slave. The
capture skew check passed with 34.8 and 39.3 ps of hold left with either
clock 60 ps late.

On the final database, 67,916 cells are placed (7,027 taps and the
1,014 spares with their ties among them), with 10,005.7 um2 of cells
and taps and 9,582.9 um2 of macros, 55.2% of the core, and 777,163 um
of wire. The floorplan's 54% is counted at the stitched placement. The
densest region is the north band at 48.4% of its free
area (limit 60%), then the link cluster at 44.3%, the west band at
40.0%, the east band at 36.8% and the south band at 13.2%. No gcell
edge is over its full capacity. Synthesis gave 53,322 cells with 11,132
registers.

Netlist simulations
===================

On the final netlist with ``clk`` at 1.0 ns, ``hclk`` at 2.5 ns and TCK
at 20 ns::

    SCAN PASS: 16 chains of 688 to 689 registers, 11539 bits checked
    IDCODE 3b0a6001 read, 3b0a6001 expected
    BIST PASS: 12 macros done and passing in 24330 core cycles
    BIST FAULTS PASS: 4 fault windows failed exactly their macros, then 12 macros passed in 23520 core cycles
    XCHECK PASS  (1,683 core cycles after reset)

The read-back of every view passed, the spare list among them.

Released parts and CI
=====================

``make release-rebuild-check`` ran from clean clones with an empty
home, at 348cefb after the strip and spare changes (31.7 minutes) and at
043f012 after the pin list (38.5 minutes), beside other runs. All four
final DEFs equalled their digests both times::

    build/boarfish_voq/final/final.def: OK
    build/boarfish_voq_eco1/final/final.def: OK
    build/boarfish_voq_m16/final/final.def: OK
    build/boarfish_voq_eco2/final/final.def: OK

A rebuild of this configuration's layout with 4 threads, against the
8 of run 031's placement and clock tree, gave a byte-equal final DEF
and GDS on run 031's settings. ``.ci/run`` from a clean clone of ad66b21
with an empty home passed all six steps in 13 minutes 34 seconds.

Not run or not checked
======================

One placement seed was run. The sign-off DRC checked 79 of the die's
392 windows, so whether one of them covered the crowded gcells was not
checked. Figures that rest on the macros' typical-only timing views and
the specification's macro powers are estimates.
