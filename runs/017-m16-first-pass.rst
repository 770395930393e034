=====================================
017 First full pass at 16 members
=====================================

The 16-member derivative was taken through the whole flow to GDS and the
hand-off views, the sign-off command ran on ``signoff/boarfish_voq_m16.toml``
in the four modes, and the project's own checks ran on the final
database. There were three passes, each with ``make signoff THREADS=8``
in the working tree, from synthesis for the first and from placement for
the others. The first two found the faults below; the third is the RTL
freeze run, whose figures stand in the README.

Pass 1
======

The first pass (commit 4db99a2) built the final database in 7 minutes 48
seconds. The sign-off command passed 18 checks and failed one::

    FAIL  electrical   24 of 25 items passed, 1573 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: deq_tx_empty
    PASS  slack        96 of 96 items passed, 1586 s

Repair had taken the input's port buffer into the logic behind it. At
placement ``deq_tx_empty`` drove a buffer of timing repair, and the
repair after the clock tree merged that buffer into an AND gate
(``remap6548``). The command was then killed by the kernel for memory
after its DRC check, while a trial flow and the mutant runs of run 014
shared the machine, so power, IR drop, clocks, constraints, mutants and
the goals were not judged in this pass. Two own checks stopped on
settings that only ``flow/settings.tcl`` held, because the region
density and chain scripts read one settings file and the derivative's
overlay replaced it.

Fixes: a net that joins a signal port to one buffer alone is marked
do-not-touch at placement, clocks and scan ports aside, by the setting
``keep_port_nets`` that only ``flow/m16.tcl`` sets. The density, chain
and chain read-back scripts read the overlay after the settings.

Pass 2
======

The second pass (commit a499609) gave SIGNOFF PASS::

    PASS  electrical   25 of 25 items passed, 1803 s
    PASS  slack        96 of 96 items passed, 1820 s
    PASS  ir           2 of 2 items passed, 2503 s
    PASS  mutants      2 of 2 items passed, 2353 s
    PASS  faults       1 of 1 items passed, 290 s
    SIGNOFF PASS boarfish_voq_m16: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every own check passed too, but the read-back of the slow Liberty view
found one arc beyond its 5 ps tolerance::

    deq deq_credit     hold  view    102.86 ps  database     97.74 ps  difference  +5.12 ps  differs

The kept port nets had let global placement draw the port buffers of
``deq_credit`` and ``deq_tx_empty`` 148 and 143 um into the north band,
toward the credit registers. The view's arcs are nominal and the
database derates the long port wire, so the view read 5.12 ps more hold
slack than the database. Fix: after global placement each kept port
buffer is moved to the core's edge beside its pin, and detailed
placement legalizes it there. A placement with the fix put every such
buffer within 3 um of its pin.

Pass 3
======

The third pass (commit 13d74a9, the frozen RTL and the final bench of
run 014) rebuilt the layout from placement with the port buffers at
their pins and wrote the spare cell list among the views. It gave
SIGNOFF PASS with the die area goal in place, every own check passed,
and the read-back of all nine views passed::

    PASS  slack        96 of 96 items passed, 926 s
    PASS  ir           2 of 2 items passed, 2003 s
    PASS  mutants      2 of 2 items passed, 2076 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       1 of 1 items passed, 219 s
    SIGNOFF PASS boarfish_voq_m16: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    deq deq_credit     hold  view    187.00 ps  database    187.46 ps  difference  -0.46 ps  agrees
    liberty slow: passed (18 arcs compared, 0 differ or are missing)
    handoff-readback: passed

The whole target took 57 minutes on 8 threads. The run wrote the
configuration's figures into ``runs/signoff.csv`` (``--record``).

Figures
=======

The figures of passes 2 and 3 beside release 1.1's (run 013). Timing is
the sign-off command's, worst over the four modes and the corners with
extracted parasitics and 5% OCV. Macro timing rests on typical-only
views, so those figures are estimates.

=====================================  ===================  ===================  ===================  =====================
Figure                                 Limit                Pass 2               Pass 3               Release 1.1 (run 013)
=====================================  ===================  ===================  ===================  =====================
Setup (ps)                             0                    +136.1               +148.3               +68.9
Hold (ps)                              0                    +9.6                 +9.5                 +8.8
IR drop VDD, VSS (%)                   2.4                  1.57, 1.51           1.53, 1.51           1.53, 1.56
Power, workload (mW)                   --                   88.6                 88.7                 86.6
Logic cells, size check                90,000               51,614               51,614               45,116 (synthesized)
Placed cells, taps and fill aside      about 60,000         --                   62,801               53,111
Die (um2)                              37,623.4             37,623.4             37,623.4             34,662.6
Clock insertion, own check (ps)        350                  267.2                249.2                259.9
Clock skew, own check (ps)             80                   56.6                 55.9                 52.0
SLVT share, own check                  32%                  1.3%                 3.1%                 2.6%
Hold buffers, own check                under 8%             4.05%                3.47%                4.21%
Densest region, own check              60%                  51.2% (link)         49.8% (link)         45.8%
Utilization, own check                 54%                  54.1%                53.9%                54.0%
Scan chains, own check                 16, within 2%        688 to 689           688 to 689           585 to 587
Capture hold, either clock 60 ps late  0                    +25.4 ps             +22.9 ps             +29.3 ps
Coverage, lines and branches           90%                  98.7%, 98.1%         98.7%, 98.1%         98.4%, 95.3%
Mutants, all and control               85%, 70%             93.3%, 80.0%         93.3%, 80.0%         93.3%, 85.0%
Views read back                        9 of 9               8 of 9               9 of 9               9 of 9
=====================================  ===================  ===================  ===================  =====================

Pass 3's placed cells include the 858 spare cells and their 858 tie
cells, so the design without spares has 61,085. The scan shift simulation of pass 3 checked 11,547 bits through the 16
chains, BIST passed on the 12 macros in 23,944 core cycles with the
status read through the TAP, the four injected faults each failed
exactly their macros, and no control output was unknown after reset.
The watched paths of pass 3 read, in the project's own timing session at
the slow corner::

    worst                 132.5  u_scheduler.held_valid to u_scheduler.u_deficit.refill_positive[44]
    admission             170.8  u_queue_engine.fifo_count[0] to u_queue_engine.free_count[7]
    grant_to_refill       132.5  u_scheduler.held_valid to u_scheduler.u_deficit.refill_positive[44]
    member_arbiters       199.1  u_scheduler.ready[39] to u_scheduler.g_member[5].u_member_arbiter.above_last[15]
    class_arbiter         173.4  u_scheduler.ready[39] to u_scheduler.u_class_arbiter.budget[4][6]

The project's own session reads about 16 ps below the sign-off command
on the worst path, as it does on release 1.0 (+123.2 against +137.8 ps).
ECO 1's admission path, synthesized whole, has +170.8 ps where release
1.1 had +68.9 ps at sign-off, and the scheduler's grant-to-refill path
is again the worst. The member arbiters, now with 16 requesters, keep
+199.1 ps.

Not checked
===========

- Pass 1's sign-off run was cut short, as above; passes 2 and 3 were
  whole.
- Each pass used one placement seed, and no other synthesis settings
  were tried.
- The mutant check of every pass used the sign-off draw at 16 members;
  run 014 gives the other seeds. No mutant check ran at 8 or 13 members.
