======================================
030 Testbench ready for any core clock
======================================

Release 2.1's testbench is locked in ``tb/`` but for five files: the
bench top, its file list and the three netlist bench files. The bench
top tied ``hclk`` and TCK to the core clock (2:1 and 16:1) and held the
IDCODE as a literal, and the netlist benches ran ``clk`` at 1.25 ns and
TCK at 16 core cycles. At 1.0 ns the sign-off command's bench check
therefore failed two items::

    fail clock/hclk: period_ns is 2.5; the runs applied 2.0 ns
    fail clock/tck: period_ns is 20; the runs applied 16.0 ns

while every run passed with 500/500 Mpps and 8 cycles (commit 21ecea0).
The five files were changed as below, each for its stated reason, and
the whole of ``tb/`` is locked after this run (design review, SG-2 and
SG-3).

Changes
=======

The changes and the commits that made them are below.

=========================  ============================================================  =======
File                       Change                                                        Commit
=========================  ============================================================  =======
``boarfish_voq_tb.sv``     ``hclk`` and TCK from ``+hclk_period_ns`` and                 a4f0ab5
                           ``+tck_period_ns``, 2.5 and 20 ns unless given. The IDCODE
                           from the design description's ``IDCODE`` define, with no
                           default, so a build without it stops. The port bounds are
                           unchanged
``bench.f``                The runs and the file list, with the new case file            a4f0ab5
``voq_tb_refill_charge``   The refill-and-charge case, called at the end of the ``dr``   2501c97
``.svh`` (new)             run, since the bench has its twelve runs
``bist_netlist_tb.sv``,    The core, fabric and TCK periods and the IDCODE from          9f3c62f
``xcheck_tb.sv``,          plusargs that make reads from the design description; a
``netlist_tap.svh``        netlist bench run without them fails
=========================  ============================================================  =======

``make bench-1.25`` runs the main line's bench at 1.25 ns against
release 2.1's bench goals, from a copy of the design description with
only the core period changed. ``make idcode-fault`` builds the bench to
expect 0x2B0A6001 and requires that each run reading the IDCODE fails
there. ``make refill-charge-fault`` applies
``tests/faults/refill_meets_charge.patch`` to a copy of the sources and
requires that the ``dr`` run alone fails, at the new case.

Refill and charge
=================

Length charges land in the odd cycle of the two-cycle frame and the
refill in the even cycle, so today the two never meet in one deficit. A
refill moved into the odd cycle would meet the second charge of the
last positive queue of its class granted twice in a row (SG-4). The case
fills three members of class 5 while grants are held, with quanta and
lengths that leave one queue as the last positive one, releases the
grants, and compares every one of the 72 dequeues, queue and frame,
with a model of exact deficits. It requires that at least two refills
fall in the frame of a charge to the same queue, and at seed 10 four
did, at 1.0 and at 1.25 ns.

The bad copy writes the refill one cycle late, in the odd cycle, and
where a charge to the same queue lands in that cycle it keeps the
refill's update alone. The other eleven runs pass on it. ``make
refill-charge-fault`` gave::

    fail run/test=dr,seed=10: ...
    BENCH ERROR [dr] cycle 58644: refill and charge: dequeue 9 from queue 37 (member 4 class 5) in frame 9, expected queue 13 (member 1 class 5) in frame 9
    refill-charge-fault: the bad copy failed the refill and charge case, as it must

A copy that keeps the charge and loses the refill, built outside the
project and not committed, failed the case at dequeue 18 and an existing
refill-shares check as well.

Results
=======

The sign-off command's checks on the main line gave the figures below.

=======================================  ===========================================================
Run                                      Result
=======================================  ===========================================================
``--only design,bench`` at 1.0 ns        design 14 of 14, bench 17 of 17; ``clk`` 1.0, ``hclk``
(``boarfish_voq_1g``)                    2.5 and ``tck`` 20 ns applied; 500/500 Mpps, 8 cycles;
                                         the twelve runs take about 24 s together
``make bench-1.25``                      design 14 of 14, bench 17 of 17, goals 3 of 3; ``clk``
                                         1.25, ``hclk`` 2.5 and ``tck`` 20 ns applied; 400/400
                                         Mpps, 8 cycles, release 2.1's figures
``--only coverage,mutants`` at 1.0 ns    lines 863 of 874 (98.7%), branches 424 of 432 (98.1%);
                                         mutants 28 of 30 and 17 of 20, the same figures and the
                                         same verdict for every mutant as before this run; the
                                         survivors are 11, 23, 90, 100 and 102
``make idcode-fault``                    fails ``resets`` (``IDCODE in the first scan after trst_n
                                         read 3b0a6001, expected 2b0a6001``) and ``bist``
                                         (``IDCODE right after trst_n read 3b0a6001, expected
                                         2b0a6001``), as it must
=======================================  ===========================================================

The netlist benches ran at 1 GHz, 400 MHz and 50 MHz on a copy of the
stitched netlist of run 028's placement, which is a netlist before the
clock tree and hold repair, not a final netlist.

=====================  ====================================================================
Simulation             Result
=====================  ====================================================================
``sim-bist``           BIST PASS in 24,330 core cycles, IDCODE 0x3B0A6001 read
``sim-bist-faults``    BIST FAULTS PASS: each of the four fault windows fails its own
                       macros alone, and the clean run takes 23,520 cycles. The first
                       window is seen done at cycle 23,714 against its end at 25,000
``sim-xcheck``         XCHECK PASS, 1,683 cycles
``sim-scan``           SCAN PASS: 16 chains of 688 to 689 registers, 11,539 bits checked,
                       with the chain check passing (0.15% imbalance, one lockup latch)
=====================  ====================================================================

Given 0x2B0A6001 both netlist benches failed. Release 2.0's own
unknown-output bench still builds and runs under the changed make rule,
which passes plusargs that it ignores.

Mutant draws at other seeds
===========================

The derivative's configuration met both mutant bars at the sign-off
command's own draw and at seeds 1 to 5 (run 014). Release 3.0's RTL
holds ECO 2 written in, which could move the draw, so the main line was
drawn again at seeds 1 to 5 with ``signoff run
signoff/boarfish_voq_1g.toml --only mutants --seed N`` at commit
5d98c59. Every draw met both bars, seed 3 exactly at the bar of 26.

==========  ==============  ==============  ============================================
Draw        All (bar 26)    Control (14)    Survivors
==========  ==============  ==============  ============================================
Own draw    28 of 30        17 of 20        11, 23, 90, 100, 102 (the CI draw)
Seed 1      29 of 30        19 of 20        25 (a scan output gate's chain tail), 105
                                            (bank 0's link write buffer drain)
Seed 2      27 of 30        20 of 20        8 (a bit of the core reset hold), 24 (the
                                            fabric reset synchronizer's second stage),
                                            27 (a scan output gate's ``scan_mode``)
Seed 3      26 of 30        20 of 20        1 (the AHB slave's read completion), 4 (a
                                            member arbiter's increment, bit 0), 15 (a
                                            scan output gate), 23 (the free list's push
                                            valid)
Seed 4      28 of 30        20 of 20        14 (the free list's push valid reset value),
                                            22 (a scan output gate's chain tail)
Seed 5      28 of 30        19 of 20        16 (the AHB slave's request allowed), 24 (a
                                            scan output gate), 106 (a BIST collar's
                                            running reset value)
==========  ==============  ==============  ============================================

Every survivor carries the draw and number of one that the design
review keeps at 16 members, with its reason, in section 7.1 (S/11,
S/23, S/90, S/100, S/102, 1/25, 1/105, 2/8, 2/24, 2/27, 3/1, 3/4, 3/15,
3/23, 4/14, 4/22, 5/16, 5/24 and 5/106), so no new survivor came with
ECO 2's lines. None lies in the class enable or the refill. The reasons were
not argued again for the new RTL.

Weaknesses and what was not run
===============================

- A comment in the locked ``tb/voq_tb_tests.svh`` says that a reset
  ends ten cycles before the request falls; at 20:1 it is fourteen. The
  check holds, and the locked file keeps the comment.
- BIST entry within 16 core cycles counts from a falling TCK edge. It is
  met in about 14 cycles at 1 GHz, and would fail for a core clock
  faster than about 1.2 GHz with a 50 MHz TCK.
- ``AHB_SERVED_EDGE`` stays 12; at 2.5:1 transfers are served from
  about the tenth edge, and the bound holds for core clocks up to about
  1.3 ns.
- The case's model assumes a grant decision every frame; a credit stall
  would show as a frame mismatch and fail, not pass silently. Its packet
  lengths come from the run's random stream, and it fails if fewer than
  two refills meet a charge.
- In the BIST-with-faults netlist run at 1 GHz the first fault window
  ends 1,286 core cycles after the run is seen done.
- Not run: the netlist benches on a final netlist and the released
  parts' netlist benches.
