==================================
028 First placement at 1 GHz
==================================

The main line's RTL, release 2.1's function with ECO 2 written in and
no timing change, was synthesized and placed at 1 GHz with the main
line's constraints (``clk`` at 1,000 ps with 30 ps of setup
uncertainty). Every placement ran ``make stitch THREADS=8``: synthesis,
floorplan, scan swap, grid, placement and stitching, in release 2.0's
outline, pins, macro arrangement and grid. Timing is at the slow corner
with ideal clocks and parasitics estimated from placement, with scan
flip-flops, clock gates, 5% OCV and the 10% derate of the macros'
typical-only views in, so macro paths are estimates. The figures of
the final placement come from ``make place``, ``make place-paths`` and
``make place-pictures`` at commit fc3ab57.

Release 2.0's settings at 1 GHz
===============================

With release 2.0's layout settings and LVT synthesis, placement missed
by 44.7 ps (TNS -289.8 ps). The worst path is admission's compare into
the scheduler's ready bits, and it ends on a weak gate across the band::

    u_queue_engine.fifo_count[1]$_SDFF_PP0_/QN  (SDFHx2_ASAP7_75t_L)     69.3
    _095150_/Y  (AO221x1_ASAP7_75t_L)                                    836.9
    _095151_/Y  (INVx1_ASAP7_75t_L)   16.4 fF, slew 208.5 ps             934.3
    u_scheduler.ready[56]$_SDFF_PP0_/D                                   959.9   slack -44.7

The charge into the deficit flags (-30.0 ps) ends the same way, on an
``AO332x1`` that drives 16.7 fF in 178 ps. Two causes stood out. The
placement stage repaired only slew and capacitance, so no cell was
sized for setup, and the scheduler's registers lay far apart: the
deficit counter of queue 32 sat at y = 93 um in the west band, 93 um
below its own positive flag, and the ready bit of queue 56 lay 92 um
from the pending-count logic that sets it.

Fixes
=====

Each fix is gated on a setting that only ``flow/1g.tcl`` defines. The
Makefile's overlay default is now ``flow/m16.tcl flow/1g.tcl``, and
``flow/settings.tcl`` reads each overlay in turn.

- Setup repair after global placement (``place_repair_setup``), with
  sizing, buffering and threshold swaps. Alone it took the placement
  from -44.7 to +53.5 ps, and the SLVT share from 9.5% to 3.7%, since
  the timing-driven placer had used SLVT where sizing now serves.
- A region for the scheduler (``place_regions``), the west 58% of the
  north band, holding the deficits and quanta, the flags, the ready
  bits, the arbiters, the grant and the 17,541 cells of logic that drive
  them alone. The placer keeps every other cell out of a region, so a
  placement with the region throughout crowded the routes along its
  edge (7% of the die over what detailed routing can fill, up to 146% at
  x = 78.7 um, where no count of edges was given) and drew the
  dequeue's length registers away from their pins, and missed by
  17.2 ps. The region now holds for a first global placement, and an
  incremental pass without it lets cells cross the edge. Alone beside
  the repair, this gave +59.7 ps.
- The dequeue and backpressure port registers in a 6 um strip at the
  east edge (``edge_registers``), where their budgets leave 345 and
  290 ps. The strip takes the 61 registers that a port's kept buffer
  reaches through one inverter at most.

The placement log of the final run gives::

    Region scheduler: 2.16 to 79.83 um of the north band, 4966 registers and 17541 cells of their logic
    Region east_ports: 61 registers within 6.00 um of the east edge
    Placed cells: 61674, taps: 7027
    worst slack max 74.3
    tns max 0.0

Two settings were tried and left out. With SLVT in synthesis beside LVT
(scan flip-flops kept LVT), the placement gave +43.8 ps at 19.5% SLVT
against +53.5 ps at 3.7%, and with the other fixes +42.5 ps at 13.9%
against +74.3 ps at 7.6%. Synthesis therefore stays LVT, as for release
2.0, and SLVT comes from repair. The scheduler's region at the east end
of the band, nearer the dequeue that charges it, drew the backpressure
registers and the limits into the west band, missed by 61.3 ps on the
core's quantum read-back, whose multiplexer stayed outside the region,
and put 4,406 gcell edges over their adjusted capacity.

The placements are below, each on one seed. Between placements of the
same intent, single path groups moved by 10 to 40 ps.

=================================================  ==========  ==========  ======  ===================
Placement                                          WNS (ps)    TNS (ps)    SLVT    Gcell edges over
                                                                                   adjusted capacity
=================================================  ==========  ==========  ======  ===================
Release 2.0's settings                             -44.7       -289.8      9.5%    259
Setup repair                                       +53.5       0.0         3.7%    216
Setup repair, SLVT in synthesis                    +43.8       0.0         19.5%   153
Repair, region throughout                          -17.2       -32.8       2.4%    --
Repair, region at the east end                     -61.3       -133.6      1.9%    4,406
Repair, region then incremental pass               +59.7       0.0         2.3%    254
Repair, east strip                                 +62.8       0.0         4.9%    123
Repair, region, east strip (run 028)               +74.3       0.0         7.6%    302
Run 028's settings, SLVT in synthesis              +42.5       0.0         13.9%   207
=================================================  ==========  ==========  ======  ===================

Path groups
===========

``make place-paths`` times the placed design in ``func`` and in
``mbist`` and gives each group's worst path with its logic levels and
wire. Release 2.0's figures are moved to 1 GHz by 242.5 ps, the cycle
lost less the uncertainty gained. Those of the link loop, the grant and
the deficit flags are placed figures of run 016; grant to refill,
admission and the arbiters are run 017's own timing session on its
final database, and the ports are run 022's final port slacks
(*Boarfish-VOQ Integration Notes*, section 3). The AHB ports run on
``hclk``, whose budget is unchanged, so their figures are not moved.
The table compares them with the placements at 1 GHz.

=============================  ==============  ===============  ==========  ======  ========
Group                          Release 2.0,    1 GHz, release   Run 028     Levels  Longest
                               moved (ps)      2.0's settings   (ps)                wire (um)
                                               (ps)
=============================  ==============  ===============  ==========  ======  ========
Link read data onward          +71.2           +121.7           +127.4      10      120.1
Into the link read address     +210.3          +212.2           +320.1      7       82.5
Grant to refill                -110.0          -11.2            +106.1      31      85.3
Any path into the deficits     -122.5          -30.0            +80.8       22      43.2
Admission to the free count    -71.7           +57.9            +89.5       27      96.8
Admission to the ready bits    --              -44.7            +79.5       24      96.8
Class arbiter                  -69.1           +48.4            +82.4       25      60.3
Member arbiters                -43.4           +71.2            +97.0       23      158.0
Arbiters to the grant          -144.9          -17.5            +83.3       24      82.3
``enq_*`` in                   +237.2          +334.4           +339.5      2       69.5
``enq_*`` out                  +237.8          +210.9           +226.4      3       58.9
``deq_*`` in                   +138.5          +281.5           +110.3      4       87.1
``deq_*`` out                  +6.6            +23.8            +116.1      5       161.8
``bp_*`` in                    +31.4           +111.1           +95.0       3       111.6
``ahb_*`` in                   +882.8          +924.3           +862.0      8       90.7
``ahb_*`` out                  +1,063.5        +1,051.3         +1,035.7    4       195.9
BIST collars into the macros   --              +453.1           +293.6      9       87.3
Macro read data to the collar  --              +379.0           +383.5      5       85.2
Within the collars             --              +106.7           +212.4      17      107.1
BIST controller                --              +193.0           +442.0      10      61.1
=============================  ==============  ===============  ==========  ======  ========

Every group meets at placement. The scheduler's groups gained 26 to
124 ps over release 2.0's settings, most of it from sizing, and now lie
within 27 ps of one another (+79.5 to +106.1 ps), so the scheduler as a
whole rather than one path sets the margin. The moved figures are far
lower because they keep release 2.0's netlist and placement: synthesis
for 1,000 ps and setup repair at placement made the paths themselves
shorter. Release 2.0's worst path gained
43 ps from placement to its final database, where repair first ran
after the clock tree (runs 016 and 017). This placement has spent that
repair already, so the margins above are not expected to grow in the
back end, and the groups under +100 ps are the next job's work. The
BIST collars' paths in ``mbist`` have at least +212 ps and need no
change.

Densities, cells and pictures
=============================

The final placement holds 61,674 standard cells (858 spares and their
858 tie cells among them) and 7,027 taps, from 53,334 synthesized cells
(11,132 registers). The floorplan check on the stitched DEF gives::

    PASS  utilization            53.3% of the core (frozen at 54%)
    PASS  region density         south 3.7%, west 41.3%, link 39.8%, east 28.7%, north 45.6% (limit 60%)
    PASS  scan chains            16 chains of 688 to 689 flops, 0 scan flops off the chains, 0 of 52 spare flops on them
    slvt_share_pct 7.6 (limit 32): PASS

The north band is the densest region and holds 57% of the cell area.
Global routing left 302 gcell edges over their adjusted capacity and
none over full capacity. Gcells at 1.00 or more of their capacity are
2.24% of the die against 1.41% with release 2.0's settings; the west
band fell from 5.18% to 1.71%, and the north band rose from 1.75% to
3.31%, with the worst gcells (1.11) over the pending counts at
x = 88.6 um, y = 200 to 217 um, and the east band rose from none to
3.06%, at its top, where the port strip meets the limit registers. ``make place-pictures``
wrote ``doc/images/1g_placement.png`` and ``doc/images/1g_congestion.png``.
Hold with ideal clocks and before any repair was -11.9 ps at the slow
corner and -40.7 ps at the fast corner (``make place-hold``, TNS
-1,558.7 ps), against -14.4 and -41.9 ps with release 2.0's settings,
so the added SLVT cells have not shortened hold paths.

Plan of RTL changes
===================

The refill itself has room: the refill decision, from the ready bits to
the deficits, has +328.7 ps. The path that the plan calls grant to
refill is the charge, which reads the charged queue's deficit and
quantum through a 128-way multiplexer and writes its two flags. Its
changes keep the charge in the grant cycle and the refill in the refill
cycle, so the two never meet in one deficit (SG-4) and no
three-operand update is needed. The bench's case of a refill meeting a
charge in one queue covers the order. Every port keeps its cycle
behaviour. The causes read from the paths and the changes planned are
below.

=====================  ==========================================  ==============================================
Group                  Cause                                       Change
=====================  ==========================================  ==============================================
Grant to refill,       ``held_valid`` picks the held or incoming   Register the charged queue's select as a
deficits               queue, which is decoded and buffered to     one-hot (member and class) where the charge
                       every multiplexer input (240 ps), then the  is taken, so the multiplexer starts from
                       128-way multiplexer (240 ps), the sum of    flip-flops, and take each queue's refill sum
                       deficit, quantum and length with its        (deficit plus quantum), which every queue
                       compare (200 ps) and the broadcast to 128   already forms, through the multiplexer, so
                       flags (100 ps); 22 to 31 levels             the charge subtracts only the length
Admission              The candidate's queue is chosen between     An at-limit flag registered beside each
                       the FIFO and the port register, decoded     pending count in the odd cycle before each
                       to two 128-way multiplexers of 13 bits,     even-cycle decision, from the registered
                       compared, and the accept goes through a     count and the limit's next value, with both
                       13-bit increment of every count to its      compares formed and that cycle's grant to
                       non-zero test; 24 to 27 levels and 97 um    the queue choosing, so the decision reads one
                       from the counts to the ready bits           bit through the multiplexer. The ready bit's
                                                                   next state from the accept and grant
                                                                   one-hots and the registered count's zero and
                                                                   one tests, not the 13-bit next count.
                                                                   Decisions stay in even cycles
Member arbiters,       The class's any-eligible OR of 16 ready     The eligible and refill requests arbitrated
grant                  and positive pairs (fanout 32 to 36)        side by side and the winner chosen by the
                       chooses the request vector, then            any-eligible bit at the end, which takes the
                       ``candidates & (~candidates + 1)`` runs     OR off the front; a priority select as a
                       as a ripple of nine AND gates (216 ps),     prefix OR in two levels of four in place of
                       then the index and the class select         the ripple, with the pointer mask formed the
                                                                   same way from the winner
Class arbiter          Two OR reductions (eligible of 16, then     The same prefix-OR select over 8 classes;
                       request of 16), the budget test, the        budget-left and budget-is-one flags
                       8-bit ripple select and the budget          registered for each class and updated from
                       decrement in series; 25 levels              the winner beside the decrement, so the
                                                                   reload test reads flags
Link read, address     10 and 7 levels; the 120 um wire from the   None
                       link columns to ``link_error``
``deq_*``, ``bp_*``    Registers behind logic are outside the      None in RTL; the strip is to take the first
in                     strip: ``tx_empty`` 87 um and               register behind each input's gate as well
                       ``message_valid`` 112 um from their pins
BIST collars           Within the descriptor collar, 17 levels     None
=====================  ==========================================  ==============================================

Each change keeps the cycle in which every register takes its value,
so latency (8 or 9 cycles), the XOFF stop, the packets in flight and
the credits are unchanged. The charge's one-hot selects add 48
flip-flops (held and incoming, member and class) and the at-limit flags
128.

CI flow
=======

``make ci-flow equivalence early check`` ran with ``THREADS=4`` in a
fresh build folder at commit fc3ab57. The placement at 4 threads equals
the one at 8 (+74.3 ps, 61,674 cells). The times are below.

================  ========  =======================================================
Target            Time (s)  Result
================  ========  =======================================================
``ci-flow``       155       passed, through stitching
``equivalence``   62        equivalent, stitched netlist against the RTL
``early``         500       SIGNOFF PARTIAL: lock, placement, exceptions,
                            constrained and sdc passed on the stitched DEF
``check``         9         floorplan check passed, 0 rules failed
================  ========  =======================================================

The flow's lane took 726 s. The early run shared the machine with
another sign-off run's timing sessions, at a load of about 17 on 15
cores::

    PASS  exceptions   3 of 3 items passed, 491 s
    PASS  constrained  33 of 33 items passed, 492 s
    PASS  sdc          40 of 40 items passed, 493 s

Release 2.0 is not changed by the new steps of ``flow/place.tcl``: its
placement stage, run from release 2.0's sources and settings with the
script before and after the change, wrote byte-equal DEFs
(``d25012e4``).

Not checked
===========

- No clock tree, routing or sign-off timing ran; every figure is a
  placement estimate with ideal clocks.
- Hold was read at placement only, before repair.
- Each setting ran on one placement seed.
- The rebuild check of the four released DEFs was not run by this
  record, which compared only release 2.0's placement; run 029 ran it at
  9f3c62f, after these changes, and all four were equal.
- The benches' lane of ``make test`` was not run here, so the whole CI
  time was not measured.
