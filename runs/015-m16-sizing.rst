===========================
015 Sizing at 16 members
===========================

The 16-member derivative was synthesized and placed with the release's
settings, to count its cells against the plan's budget and to give the
floorplan its area. The main line's RTL had not landed, so the source
was release 1.1's function: a copy of release 1.0's ``rtl/`` with
``eco/member_enable_rtl.patch`` applied by ``scripts/eco_source.sh``,
which makes the admission enable part of the synthesized logic. The
synthesis ran with ``MEMBERS=16`` and 4 threads, and placement with the
overlay ``flow/m16.tcl``, whose outline was then still derived from the
netlist.

Counts
======

The counts are below, beside release 1.0's at 13 members (the build of
run 011) and run 003's at 16 members, which had the scheduler of that time and no
admission enable. Placed cells exclude taps and macros and include the
port and repair buffers of placement, but not the clock tree or hold
buffers.

=============================  ============  =============  ==========
Figure                         Release 1.0   Run 003 (16)   This run
=============================  ============  =============  ==========
Synthesized cells              44,938        50,847         51,830
Registers                      9,476         11,107         11,124
Synthesized area (um2)         16,034        --             17,173
Placed cells, no spares        --            55,061         56,977
Spare and tie cells            --            --             1,716
Taps                           --            6,883          6,883
=============================  ============  =============  ==========

The synthesized count excludes the 12 macros (51,842 with them).
Registers grow by 1,648 from 13 members, 549 a member, as run 003 found.
After the clock tree, timing repair and hold buffers, the trial of run
016 reached 60,951 cells with the spares, against the plan's estimate of
about 60,000.

Cells by unit
=============

Synthesis is flat, so the cells were shared out by unit from the
synthesized netlist: every register and macro belongs to the unit of its
instance name, and each other cell to the unit of the nearest register
or macro that it feeds, found by a search backwards from every register
and macro input at once. Cells that feed only ports go with the unit of
the first register found forward. Buffers are counted on their own. The
split at 16 members against the plan's budget is below.

=========================================================  =======  =======  =========
Unit                                                       Budget   Cells    Share
=========================================================  =======  =======  =========
Scheduler (deficits, credits, 8 member arbiters, class)    12,000   19,200   160%
Registers, AHB-Lite slave and crossing                     10,000    9,821    98%
Pending counts (128 of 13 bits)                             3,000    7,800   260%
Memory wrappers and BIST collars                            6,000    2,093    35%
Backpressure (128 XOFF flags and timers)                    4,000    3,403    85%
Enqueue, dequeue and hazard stage                           8,000    6,970    87%
TAP, BIST controller, clock gates, synchronizers            2,000    2,345   117%
Buffers from synthesis                                      3,000      198     7%
Total                                                      48,000   51,830   108%
=========================================================  =======  =======  =========

The scheduler and the pending counts take 27,000 cells against 15,000
budgeted, and the memory wrappers and the buffers far fewer. Synthesis
builds the inverters that the scan flip-flops' inverted output needs
into the units (11,720 one-input inverters in all), and adds almost no
buffers, which are left to placement. The split rests on the search
above, so a cell between two units counts with the nearer register, and
the unit figures are good to a few hundred cells. The same split of
release 1.0's netlist gives 15,982 scheduler and 6,445 pending count
cells, so the two units grow by 3,218 and 1,355 from 13 to 16 members.

Not checked
===========

- The testbench, equivalence and sign-off were not run at 16 members.
  The main line's RTL, with ``MEMBERS`` from its design description,
  landed afterwards and synthesizes to this netlist byte for byte
  (run 016).
- Synthesis was run once, with the release's settings; no other
  settings were tried.
