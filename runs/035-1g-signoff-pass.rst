==========================================
035 Release 3.0 signed off at 1 GHz
==========================================

Run 034 ended SIGNOFF OPEN on two cases of the locked testbench that
failed on timing of their own: the dr run's refill-latency case, whose
first offer followed the phase of ``hclk``, and, at 13 members, the xoff
run's drain check, which counted an enqueue whose refusal was not yet
reported. Both cases are corrected in the lock, in
``tb/voq_tb_tests.svh`` alone. The file was copied unchanged (57b7204),
and nothing else changed: no RTL, constraint, layout setting or script
that a stage reads. ``make signoff`` found every stage's inputs
unchanged, so it signed off run 034's final database.

Bench runs with the corrected cases
===================================

``make bench`` and ``make bench-members`` ran at 57b7204, with the rows
of ``tb/pending`` still in place. Every row that they reach reported
that nothing fails under it, for example::

    fail pending/run/test=dr,seed=10: nothing fails under the pending row boarfish_voq_1g:bench:run/test=dr,seed=10: remove the row
    fail pending/run: nothing fails under the pending row boarfish_voq_1g:coverage:run: remove the row
    fail pending/run/test=dr,seed=10: nothing fails under the pending row boarfish_voq_m8:bench:run/test=dr,seed=10: remove the row

The rows were removed (af093fc), which leaves ``tb/pending`` empty, and
``make bench-without-dr``, which measured coverage and mutants without
the dr run, left CI.

Sign-off
========

``make signoff`` at af093fc, with a clean working tree, took 22 minutes
and gave::

    PASS  bench        17 of 17 items passed, 442 s
    PASS  coverage     3 of 3 items passed, 576 s
    PASS  gatesim      24 of 24 items passed, 828 s
    PASS  mutants      2 of 2 items passed, 1001 s
    PASS  ir           2 of 2 items passed, 1011 s
    PASS  faults       2 of 2 items passed, 153 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... power_mw=111.31 period_ns=1 setup_slack_ns=0.008974 hold_slack_ns=0.007008 ...
    SIGNOFF PASS boarfish_voq_1g: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The items that run 034 left open, against this run, are below.

===========================  ==========================  ==========================
Item                         Run 034                     Run 035
===========================  ==========================  ==========================
Bench on the RTL             16 of 17, dr run fails      17 of 17
Coverage, lines, branches    not measured                98.7%, 98.1%
Mutants, all, control        not measured                28 of 30, 16 of 20
Netlist benches              22 of 24, dr run fails      24 of 24
Planted faults               1 of 2                      2 of 2, ``member_enable_late``
                                                         caught by the dr run's
                                                         enqueue assertion
Verdict                      SIGNOFF OPEN                SIGNOFF PASS
===========================  ==========================  ==========================

Every other figure equals run 034's, and the record check found all 21
recorded figures as written: setup +9.0 ps, hold +7.0 ps, 111.3 mW. The
project's own checks passed on the same database: insertion 279.0 ps
and skew 65.7 ps, SLVT 18.8%, hold buffers 3.71%, 55.0% utilization and
48.7% in the densest region, 16 chains of 686 to 687 registers with one
lockup latch, the capture hold with either clock 60 ps late, the scan
shift of 11,515 bits, BIST in 24,330 cycles reading 0x3B0A6001, the four
fault windows, 1,683 cycles without an unknown output, the read-back of
every view and the LEF's 324 pins and outline against release 2.0's.
The project's timing session gives +0.6 ps on the worst path, the skid
flag to a pending count, where the sign-off command gives +9.0 ps.

Six mutants of the draw survived. Five are mutants that the design
review keeps with their arguments from release 2.0's draw (section
7.1): 11 in the free list's allocation read (there S/11),
23 at chain 15's scan output gate (S/23), 91 in the AHB-Lite slave's
wait (S/90), 101 in the core reset hold counter (S/100) and 103 on the
credit error flag's reset (S/102). The sixth, 90, is ``!take_skid``
inverted in ``skid_valid && !take_skid``, as in run 034. After a skid
request is decided in an even cycle the flag then stays set for the odd
cycle that follows, where no decision is made, and clears before the
next even cycle, so it changes ``enq_refuse_data`` only while
``enq_refuse_valid`` is low. It is kept by that argument, not by a
proof.

Not run or left open
====================

- Release 3.0 was signed off in the working tree, not from a clean clone
  with the release bars, and releases 1.0 to 2.1 were not signed off
  again, although scripts that they run changed.
- One placement seed. The sign-off DRC took 79 of 392 windows.
- The planted faults ran on copies without 97 built files of over 1 MB,
  as the command notes for a project of over 3 GB; both faults were
  caught.
