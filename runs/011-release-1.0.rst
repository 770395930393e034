=====================
011 Release 1.0 run
=====================

Release 1.0 is commit 2dd6e2c. It was cloned into a folder of its own,
with an empty build folder, and ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` built it from synthesis to GDS and the hand-off
views, ran the whole sign-off command, the project's own checks, the
read-back of every hand-off view and the clock and port figures of the
integration notes. Nothing in that clone was edited during the run,
which took 48 minutes. It differs from run 010 by the setup margin of
repair after the tree (100 ps) and by the Liberty read-back that passes a
safer view.

A first attempt was stopped and thrown away: a clone started a few
seconds before it had not been stopped, and both wrote into one build
folder.

Sign-off
========

The sign-off command gave SIGNOFF PASS, 28 checks passed and 6 not
applicable::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        96 of 96 items passed, 567 s
    PASS  crossings    17 of 17 items passed, 677 s
    PASS  lvs          7 of 7 items passed, 757 s
    PASS  mutants      2 of 2 items passed, 1753 s
    PASS  ir           2 of 2 items passed, 2105 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=86.565 period_ns=1.25 setup_slack_ns=0.13781
             hold_slack_ns=0.008763 ...
    SIGNOFF PASS boarfish_voq: 28 passed; not applicable: frozen, antenna,
             rebuilt, levels, faults, record

The figures below are the sign-off command's unless marked as the
project's own check.

=====================================  ===================  =====================  ==========
Figure                                 Limit                Run 011                Run 007
=====================================  ===================  =====================  ==========
Setup, slow corner                     0                    +137.8 ps              +129.2 ps
Hold, fast corner                      0                    +8.8 ps                +7.8 ps
IR drop VDD, VSS                       2.4%                 1.53%, 1.56%           1.38%, 1.47%
Power, workload                        --                   86.6 mW                86.5 mW
Router violations, DRC, LVS            none                 0, pass, pass          0, pass, pass
Coverage, lines and branches           90%                  98.4%, 95.3%           98.1%, 95.0%
Mutants, all and control               85%, 70%             93.3%, 85.0%           86.7%, 85.0%
Synthesized cells                      72,000               44,938                 44,993
Placed cells                           about 48,000         52,952                 53,419
Utilization                            54%                  54.0%                  54.0%
Clock insertion, own check             350 ps               259.9 ps               291.1 ps
Clock skew, own check                  80 ps                52.0 ps                70.1 ps
SLVT share, own check                  32%                  2.7%                   2.5%
Hold buffers, own check                under 8%             4.16%                  4.42%
Densest region, own check              60%                  45.8%                  45.9%
Capture hold, either clock 60 ps late  0                    +25.8 ps               +29.5 ps
=====================================  ===================  =====================  ==========

The IR drop stays above run 007's, for the cause that run 010 gives.

Own checks and netlist simulations
==================================

Every own check passed on the same database::

    clock_insertion_ps  259.9  limit 350.0  PASS
    clock_skew_ps        52.0  limit  80.0  PASS  ... CRPR 7.1 ps
    slvt_share_pct 2.7 (limit 32): PASS
    hold_buffer_area_pct 4.16 (4023 buffers, 333.7 um2; limit under 8): PASS
    region_density (limit 60% of free area): PASS
    scan chains: passed (0 rules failed)
    capture_skew: PASS
    SCAN PASS: 16 chains of 585 to 586 registers, 9899 bits checked
    BIST PASS: 12 macros done and passing in 23944 core cycles
    BIST FAULTS PASS: 4 fault windows failed exactly their macros, then
        12 macros passed in 23295 core cycles
    XCHECK PASS
    handoff-readback: passed

The status words of the injected-fault run on the final netlist were
0x1800FFF, 0x1020FFF, 0x1200FFF and 0x1400FFF for the four faults, each
kept after a core reset with BIST mode cleared, then 0x1000FFF for the
clean run.

Hand-off views
==============

All views lie in ``build/boarfish_voq/views/``: ``boarfish_voq.gds``,
``boarfish_voq.lef``, ``boarfish_voq_slow.lib``, ``boarfish_voq_fast.lib``,
``boarfish_voq.v``, ``boarfish_voq_scan_chains.txt``, ``boarfish_voq.spef``
and ``sdc/{func,shift,capture,mbist}.sdc``. The read-back found every
sampled port arc of both Liberty views within 3.7 ps of the database,
the LEF and GDS of the die's size, 322 signal pins on their edges, 52,964
instances in the netlist as in the database without taps and fill, and
the chain order equal to the stitched order.

Not checked
===========

The record check compared nothing, because this run renewed
``runs/signoff.csv``.

``make model`` was run afterwards in the same clone, outside the sign-off
run, in 2 minutes 19 seconds. The message model found no error in
1,100,790 states and the pipeline model none in 19,128, every cover
point was hit, each of their nine fault variants failed as expected, and
the 19 tests of the reference model passed.
