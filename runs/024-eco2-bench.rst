=====================================
024 ECO 2 testbench
=====================================

ECO 2 adds ``BP_CLASS_ENABLE`` at 0x660, with which the XOFF state of a
backpressure message is dropped for a disabled class while its XON state
is still taken, and moves IDCODE to 0x2B0A6001. Release 2.0's testbench
stays as released, and ``eco/bp_class_enable_tb.patch`` changes a copy
of it beside the RTL patch. This record covers that patch, the bad RTL
copies that each new case was seen to fail on, the planted fault of the
sign-off configuration, and the mutant and coverage checks of the
patched RTL. Every check ran on the copy that ``make eco2-source``
writes, from commit 9396c15 on, as ``make bench-2.1`` runs it.

1 Bench
=======

Without the testbench patch the bench failed in three runs, as expected
of the new register and IDCODE::

    fail run/test=registers,seed=7: ... unmapped address (660) read 00000018, expected 00000000
    fail run/test=resets,seed=8: ... IDCODE in the first scan after trst_n read 2b0a6001, expected 1b0a6001
    fail run/test=bist,seed=9: ... IDCODE right after trst_n read 2b0a6001, expected 1b0a6001

The scoreboard keeps ``BP_CLASS_ENABLE`` as it keeps ``MEMBER_ENABLE``:
each write from its address phase to its last edge, with the value that
a message taken in between may use. An XOFF to a disabled class is
dropped and leaves the flag and its timeout as they were, an XON is
taken whatever the enable, and an XOFF that meets a write is left open
until its flag is read back. The cases below were added.

==========  ===========================================================================
Run         Added
==========  ===========================================================================
bist        A BIST start whose request rises while the core is held in reset
            (section 4)
registers   Reset value 0xFF at power-on and after a core reset, random read-back,
            bits [31:8] read 0, writes to ``QUANTUM[24]``, ``LIMIT[24]``, read-only and
            unmapped addresses and of the wrong size leave it alone. 0x664 replaces
            0x660 among the unmapped addresses
resets      A value kept through the fabric resets and 0xFF read after the core reset
xoff        Every member with an enable of its own (each class disabled alone on
            members 0 to 7, random values on the others): XOFF to every class, a
            message of random mask and state, a packet in every class after each, and
            XON to every class. XOFF refreshed every 160 cycles on four members with
            half the classes disabled and ``BP_TICK`` 64: the enabled classes stay
            held, the disabled ones are granted within eight ticks of the first XOFF.
            XOFF to one queue in each cycle across a write from 0xFF to 0x00 and back.
            XOFF to every class after a core reset that follows a write of 0
class_xon   ``BP_TICK`` 0 and every class of four members in XOFF. Class 6 disabled
            (0xBF) holds its flags for 2,000 cycles and drops an XOFF, and an XON to
            queue 46 (member 5, class 6) must let its packets go. Each class is then
            disabled alone and gets an XON in a message that refreshes XOFF on the
            classes still held, on each of the four members. Last, every class is
            disabled at once and an XON to all eight must release them
==========  ===========================================================================

The write window case passes messages to the 128 queues in 128
consecutive cycles and starts the write 24 cycles in. A message before
the address phase must take the old value, one after the transfer's
last edge the new value, and those between may take either, with no
message taking the old value after an earlier one took the new. The
run's note gives where the value changed::

    [xoff] cycle 35409: BP_CLASS_ENABLE ff to 00: 15 messages in the write, the new value taken from message 31
    [xoff] cycle 38789: BP_CLASS_ENABLE 00 to ff: 15 messages in the write, the new value taken from message 31

The XON case with ``BP_TICK`` at 0 is the run ``class_xon`` of its own,
so that a fault there fails that run alone. The bench check allows
twelve runs, so the credit checks, run ``credits`` until now, follow the
latency run after a core reset, which leaves both unchanged otherwise.
IDCODE is 0x2B0A6001 in the bench and in ``tb/netlist_tap.svh``, which
the netlist BIST and unknown-value simulations include.

``make bench-2.1`` passes at commit 59a9b63, and every figure is that
of release 2.0::

    PASS  design       14 of 14 items passed, 15 s
    PASS  bench        17 of 17 items passed, 142 s
    figures: bench_workload_start_ns=237 bench_workload_end_ns=32294 bench_cycles=25646 bench_enqueue_mpps=400 bench_dequeue_mpps=400 bench_empty_latency_cycles=8

The runs that changed are below, in core cycles. The twelve runs took
28.5 s of simulation together at commit 9396c15 on a quiet machine,
against 27.1 s in run 019 and the design description's bound of 40 s.
At commit 59a9b63, which adds 4,142 cycles to the bist run (section 4),
they took 33.7 s while the machine's load stood at about 11. The
release 2.0 column is run 019's, and for the bist run the release 2.0
bench on the patched copy.

==========  =============  ============
Run         Release 2.0    ECO 2
==========  =============  ============
latency     10,876         25,852
credits     15,654         (in latency)
class_xon                  7,788
xoff        26,332         44,838
registers   66,272         66,606
resets      9,826          9,898
bist        34,175         38,320
==========  =============  ============

2 Bad RTL copies
================

Each copy below is the patched RTL with one fault made by hand, outside
the project. The runs named were simulated on it, and each failed as
shown. Every one of these runs passes on the patched RTL.

==================================  ===========  ============================================================
Copy                                Run          First report line
==================================  ===========  ============================================================
Select gated by the enable alone    class_xon    ``XON to disabled class 6 of member 5 with BP_TICK 0:
                                                 queue 46 (member 5 class 6) reached 0 dequeues of 3``
Gate left out                       xoff         ``XOFF[0] after XOFF to every class with BP_CLASS_ENABLE fe
                                                 (680) read 000000ff, expected 000000fe``
Flag update gated, select not, so   xoff         ``XOFF[0] with XOFF refreshed and half the classes disabled
a dropped XOFF reloads the timer                 (680) read 000000ff, expected 00000069``
Reset value 0x7F                    registers    ``BP_CLASS_ENABLE at reset (660) read 0000007f, expected
                                                 000000ff``
                                    resets       ``BP_CLASS_ENABLE after the core reset (660) read 0000007f``
                                    xoff         ``dequeue of queue 7 (member 0 class 7) in XOFF, 24 cycles
                                                 after the XOFF message``
Enable 40 cycles late at the gate   xoff         ``XOFF[0] after XOFF to every class with BP_CLASS_ENABLE fe
                                                 (680) read 000000ff, expected 000000fe``
No read-back of word 24             registers    ``BP_CLASS_ENABLE at reset (660) read 00000000, expected
                                                 000000ff``
Register decoded at word 25         registers    the same line
Write decoded without the region    registers    ``BP_CLASS_ENABLE after QUANTUM[24] and LIMIT[24] were
                                                 written (660) read 000000ff, expected 00000000``
IDCODE 0x1B0A6001                   bist         ``IDCODE right after trst_n read 1b0a6001, expected 2b0a6001``
                                    resets       ``IDCODE in the first scan after trst_n read 1b0a6001``
==================================  ===========  ============================================================

The copy gated by the enable alone passes the xoff run, and the copies
without the gate or with the gate on the flag alone pass the class_xon
run, so each of the two runs answers for its own half of the rule.

3 Planted fault
===============

``tests/faults/bp_class_xon_dropped.patch`` changes the RTL patch so
that the select is gated by the enable alone, and the configuration's
fault rebuilds the patched copy with ``make eco2-source``. The faults
check, run from the project's root, gave::

    PASS  faults       1 of 1 items passed, 306 s
    caught by bench:run/test=class_xon,seed=5: BENCH FAIL: 20 errors, run stopped, after: BENCH ERROR [class_xon] cycle 3215: XON to disabled class 6 of member 5 with BP_TICK 0: queue 46 (member 5 class 6) reached 0 dequeues of 3

In the faulted copy the other eleven runs passed.

4 Mutants and coverage
======================

The mutant checks ran on the patched copy of commit 9396c15 as the
project's root, with ``--only mutants [--seed N] -j 2``, two at a time.
No drawn mutant falls in a line that the ECO adds, so the new cases are
shown by the copies of section 2 alone. The draws gave the results
below, with the survivors of run 019's final draws beside them.

======  ===========================  ===========================  ==================  ====================
Seed    All logic (bar 26)           Control logic (bar 14)       Survivors           Run 019
======  ===========================  ===========================  ==================  ====================
S       28 of 30, 1 more equivalent  17 of 20                     11, 23, 90, 100,    the same
                                                                  102
1       28 of 30                     19 of 20                     8, 25, 105          the same
2       27 of 30, 1 more equivalent  20 of 20                     8, 24, 27           the same
3       26 of 30                     20 of 20, 3 more equivalent  1, 4, 15, 23        the same
4       28 of 30                     20 of 20                     14, 22              the same
5       27 of 30                     19 of 20, 1 more equivalent  9, 16, 24, 106      10, 16, 24, 106
======  ===========================  ===========================  ==================  ====================

At seed 5 the survivors changed by one each way. 5/10, an enqueue
forwarded as the dequeue's tail at every cycle, is now caught by the
resets run. 5/9 survived::

    note: survivor 9 (all): rtl/voq_bist_controller.sv:50: u_bist_controller.start_previous stuck at 0

With the previous value of the start request held at 0, every cycle of
the request's level is a start, so BIST starts again for each of its
16 cycles and ends 16 cycles later, which the bench can't see. Its one
visible difference is a request that rises while the core is held in
reset and is still high when the reset ends: no port takes a request
while the logic behind it is in reset, and the level left after the
reset is no new rising edge, so nothing may start. No run made that
case. The likely catch in run 019 was a start at power-on from the
random initial values of the mutant check's simulation, which change
with every change of the compiled bench.

The bist run now ends with that case: the start request rises at the
edge that leaves Update-DR while ``rst_n`` is low, and ``rst_n`` rises
six core cycles later, ten before the request falls. The patched RTL
passes, and a copy with ``start_previous`` held at 0 fails::

    BENCH ERROR [bist] cycle 34575: enq_ready still low 140 cycles after rst_n rose
    BENCH ERROR [bist] cycle 34633: STATUS after a BIST start in a core reset read 0000000d, expected free list built and credits enabled
    BENCH ERROR [bist] cycle 35276: MBIST_STATUS 1000000 after a BIST start in a core reset, expected zero

The specification does not state this outcome in its table of BIST
entry and exit, where the interface would give it a row of its own.

The draw at seed 5, run again on the copy of commit 59a9b63 with four
cores, caught 5/9 in the bist run and left run 019's survivors but
5/10, which stays caught::

    PASS  mutants      2 of 2 items passed, 719 s
    all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
    control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
    9,all,caught,"test=bist,seed=9",rtl/voq_bist_controller.sv:50: u_bist_controller.start_previous stuck at 0

The coverage check ran once, on the same copy of commit 9396c15::

    PASS  coverage     3 of 3 items passed, 186 s
    lines pass 98.741 % (at least 90), 863 of 874 covered
    branches pass 98.148 % (at least 90), 424 of 432 covered

Against release 2.0's 857 of 868 lines (98.73%) and 420 of 428 branches
(98.13%) in run 020, the six lines and four branches that the ECO adds
are all reached, and the eight branches not reached are run 020's.

5 Not run
=========

- The gate-level benches (the sign-off command's gatesim on the
  synthesized and final netlists) were not run, since the ECO has no
  final netlist yet, and neither was the netlist BIST simulation with
  the new IDCODE in ``tb/netlist_tap.svh``.
- The mutant checks at seeds other than 5 were run at commit 9396c15,
  before the bist case of section 4, which changes only the bist run.
- Run 019's draws were compared by their survivors and counts, not
  mutant by mutant.
- The bench ran in the simulator at commit 9396c15, every run passing
  with the cycle counts and figures of the bench check, and the copy
  gated by the enable alone failing the class_xon run there with the
  same first line. The bist run of commit 59a9b63 passed there too,
  at the same 38,320 cycles.
- The unit benches of ``tests/unit`` test release 2.0's RTL and still
  expect IDCODE 0x1B0A6001. The ECO's copy does not include them.
- The copy whose enable is 40 cycles late was caught by the first
  message after a write, in the per-member case, before the write window
  case ran. No copy was made that only the window case catches.
- Bench and coverage ran at 16 members only.
