========================================================
021 Own timing session against sign-off, cells by unit
========================================================

The project's own timing scripts read the derivative's worst setup path,
the scheduler's grant to refill, at +132.5 ps on run 017's final
database (commit 13d74a9), where the sign-off command read +148.3 ps.
Release 1.0 showed the same gap (+123.2 against +137.8 ps). This run
finds the cause on a copy of run 017's database and its sign-off
parasitics in a build folder of its own, and adds the count of
synthesized cells by unit that the specification, section 4.7, quotes.

Cause
=====

The two sessions were compared setting by setting from the sign-off
command's timing script, command line and log of run 017. Both read the
slow Liberty of every threshold voltage in use and the macros' typical
views, one corner a session, the committed SDC with its 5% derates, 10%
on the macros, 3% setup and 10 ps hold uncertainty, ``BUFx4_ASAP7_75t_R``
drivers and 10 fF loads, propagated clocks and on-chip variation, and
read the SPEF before and again after the SDC. The sign-off command also
reads the RVT views and a copy of the sequential libraries without the
clock gate's ``when`` condition, which no path below passes through.

The parasitics differ. The own session reads the hand-off SPEF, which
the layout tool extracts from the final database. The sign-off command
extracts the database again with its own tools from the same rules file,
with via resistance set for each cut layer. Over the 64,732 nets of both
files the hand-off SPEF holds 118.4 pF against 108.2 pF (+9.4%, +15%
on the median net) and 1.7% less resistance. Release 1.0's files differ
by +9.0% and -1.7%. Extraction with other coupling reach and context
depth, and with each older engine version that the layout tool offers,
gave +7.7 to +9.4%, so the difference lies in the extraction engines and
not in a setting of the flow's extraction script.

The worst path was timed in each timer with each SPEF, the script being
the own one in every case:

==================  =============================  ================  ============
Database            Timer                          SPEF              Setup (ps)
==================  =============================  ================  ============
Run 017             layout tool (own session)      hand-off          +132.5
Run 017             layout tool                    sign-off's        +148.0
Run 017             sign-off command's timer       hand-off          +132.8
Run 017             sign-off command's timer       sign-off's        +148.3
Run 017             sign-off command (run 017)     sign-off's        +148.3
Release 1.0         layout tool (own session)      hand-off          +123.2
Release 1.0         layout tool                    sign-off's        +136.9
Release 1.0         sign-off command's timer       sign-off's        +137.8
Release 1.0         sign-off command (run 011)     sign-off's        +137.8
==================  =============================  ================  ============

The SPEF accounts for 15.5 ps of the 15.8 ps on run 017 and the timer
for 0.3 ps. Along the path every net carries 1 to 9% more load in the
hand-off SPEF::

    own        19.5245   91.2685   57.2577  531.7226 ^ rebuffer3798/Y (INVx3_ASAP7_75t_L)
    sign-off   18.8734   88.3942   55.6304  527.0355 ^ rebuffer3798/Y (INVx3_ASAP7_75t_L)
    own                                    1266.8247   data arrival time
    sign-off                               1250.7129   data arrival time

Decision
========

No setting of the own session differs from the specification's corner,
derates and uncertainties, so none was changed. The session keeps the
hand-off SPEF, because its figures describe the views that the chip
receives, and for setup it is the pessimistic one. It is not pessimistic
everywhere. With the sign-off command's SPEF in the same session the
fast corner's hold reads 1.7 ps lower on the ``enq_*`` inputs (+18.0
against +19.7 ps), 1.3 ps lower at the macro inputs and 1.0 ps lower for
capture from ``clk`` to ``hclk`` (+21.9 against +22.9 ps with ``hclk``
60 ps late), and the worst hold 0.2 ps lower (+9.5 against +9.7 ps),
while sign-off, which judges hold, reads its own parasitics. Output ports
read 27 ps less setup slack in the own session than at sign-off even with
the same SPEF (``deq_*`` outputs +235.8 against +262.6 ps), because the
layout tool's timer takes the clock at a port delay's reference pin
early, as a capturing clock, and picks another register near the mean as
that pin, while the sign-off command's timer takes the late arrival. The
integration notes, section 12, give these offsets.

Fix
===

Swapping the SPEF showed that the own sessions took any file that
parsed. A SPEF that annotated one net gave the worst path as +255.7 ps,
and the SPEF of the routed database before the finishing stage, with
380 loaded drivers unannotated and 380 in part, gave +133.4 ps, both
without a failure, because the timer keeps pin loads alone on a net
that the file lacks. Every own timing session (path and port figures,
clock figures, the clock tree check and the capture skew check) now
stops unless each driver with a load is annotated whole, and names its
SPEF in its log. On run 017's database each target passed with the
figures of run 017 unchanged, and ``make test-checks`` passed its 22
tests::

    parasitics: build/boarfish_voq_m16/views/boarfish_voq.spef, every driver with a load annotated, 952 unloaded drivers without

The 952 are spare cells and unused full-adder outputs. With the one-net
SPEF all five targets failed, and with the stale SPEF all five failed::

    Error: path_figures.tcl, 17 parasitics: 380 drivers with a load lack parasitics in .../route_stale.spef, first hold11376/Y

=========================================  ===================  ===================
Figure, run 017's database                 Before               After
=========================================  ===================  ===================
Worst setup, own session                   +132.5 ps            +132.5 ps
Port, clock and path figures               as run 017           as run 017
Clock tree, capture skew                   PASS                 PASS
SPEF annotating one net                    +255.7 ps, passed    failed
SPEF of the routed database                +133.4 ps, passed    failed
=========================================  ===================  ===================

Cells by unit
=============

``make unit-cells`` synthesizes the main line if needed and shares the
cells of the flat synthesized netlist out by unit. Registers, macros and
the other named instances keep their module path in their names, and
each cell that synthesis numbered goes with the nearest named instance
that it feeds. At commit f3d3c6a, which holds the derivative's own
IDCODE, synthesis at 16 members with 4 threads took 20 s and gave
51,841 instances (51,829 cells and 12 macros), and the target wrote::

    Scheduler (deficits, credits, member arbiters)        2803   19455
    Registers, AHB-Lite slave and crossing                4318    9226
    Pending counts                                        1664    7609
    Memory wrappers and BIST collars                       212    3743
    Backpressure                                           678    3404
    Enqueue, dequeue and hazard stage                     1260    7014
    TAP, BIST controller, clock gates, synchronizers       477    1113
    Buffers from synthesis                                   0     265
    Total                                                11412   51829
    macros 12, instances 51841, 71 cells that feed only ports placed forwards

A second synthesis in another build folder gave the same netlist and
figures. Before the IDCODE change the netlist had 51,830 cells and the
split moved by up to 281 cells a unit (scheduler 19,670, pending counts
7,328, buffers 198). The target failed on a netlist with a register
renamed out of every unit, on a floating inverter and on an empty file.
The specification's table now quotes this split beside run 015's. Under
it the memory wrappers are 1,543 cells over their budget and the test
unit 1,387 under, at a total 2,671 under.

Not run
=======

- No sign-off run. The sign-off command's parasitics are those that
  run 017 extracted, copied into this run's build folder.
- Release 1.1's database was not compared, and release 1.0's only on
  its worst path.
- The netlist simulations, the layout checks that read no timing and the
  read-back of the views were not run again, since nothing that they read
  changed.
- The per-unit budget was left as frozen. Whether it moves to the new
  split is open.
