=====================================
019 Mutant survivors at 16 members
=====================================

The design review of the main line, section 7.1, listed five survivors of
the mutant checks at 16 members that a run could reach and none did:
S/109, 2/10, 4/94, 4/100 and 5/6. This record covers the bench runs that
were extended for them, the kill of each on a mutated copy of the RTL,
and the mutant checks before and after, each a run of ``signoff run
signoff/boarfish_voq_m16.toml --only mutants [--seed N]`` with two
cores. The RTL is that of commit c9e3949, the last change to the RTL,
which gave the derivative its own IDCODE. The draw depends on the RTL's
text, so every check below draws the same mutants at its seed.

1 Draws before
==============

The sign-off draw was run on the bench of commit c9e3949. It is the draw
of run 014 again, with the same survivors, S/109 among them::

    PASS  mutants      2 of 2 items passed, 463 s
            note: survivor 109 (control): rtl/voq_link_memory.sv:103: 'buffer_word[bank] == write_index[8:2]' stuck at 1, in the logic of u_queue_engine.u_link_memory.g_bank[4].buffer_hits_write

The draws before at the seeds that held the five, on the bench of
commit c9e3949 and in a clone at that commit, gave the results below,
with the survivors of run 014 at each seed.

======  =======  ===========================  ===========================  =========================
Seed    Commit   All logic (bar 26)           Control logic (bar 14)       Survivors
======  =======  ===========================  ===========================  =========================
S       c9e3949  28 of 30, 1 more equivalent  16 of 20                     11, 23, 90, 100, 102, 109
2       c9e3949  26 of 30, 1 more equivalent  20 of 20                     8, 10, 24, 27
4       c9e3949  28 of 30                     18 of 20                     14, 22, 94, 100
5       c9e3949  26 of 30                     19 of 20, 1 more equivalent  6, 10, 16, 24, 106
======  =======  ===========================  ===========================  =========================

2 Cause and fix
===============

Each survivor changes one copy of logic that exists once for each link
bank or each queue, at a meeting of requests that no run made there: a
link write buffered in banks 3, 4 and 7 only, and in lane 2 only, a
pending count above 31 in member 1's queues only, and a refill decision
timed only through packet counts. Each run was extended from the
specification's rule, for every bank or queue where that fits in the
bench's time, as below.

==========  ==============  ==========================================================================
Survivor    Run             Added
==========  ==============  ==========================================================================
S/109, 5/6  cases           A second pass after a core reset takes every bank in turn through a
                            buffered word 1 met by the allocating queue's tail link write to word 0,
                            and a buffered lane 0 merged with a write to lane 2 of the same word
                            (*Boarfish-VOQ Specification*, section 2.1). The first pass, the
                            released scenarios in banks 3, 4 and 7, is kept as it was.
2/10        admission       Every queue holds 33 descriptors, half the queues at a time with grants
                            held, and ``PENDING`` and ``FREE_COUNT`` are read before the queues
                            drain (*Boarfish-VOQ Interface*, sections 3.2 and 6.2).
4/94        registers       The read-only ``PENDING`` registers are written at every index instead
                            of every ninth, and every ``QUANTUM`` and ``LIMIT`` is read back after
                            the writes to the other regions, not only indices 0 to 47.
4/100       dr              After a core reset every queue in turn takes three packets one at a
                            time, each of seven and a half quanta. The bench follows the deficit
                            from zero, and each packet's enqueue-to-dequeue latency must exceed the
                            first packet's by exactly two cycles for each refill beyond the first,
                            because a decision refills the queue and grants it in the same decision
                            once the deficit is positive (*Boarfish-VOQ Interface*, section 4.2).
                            Each packet is offered at the frame phase of the first, since the
                            latency of an empty queue depends by a cycle on that phase.
==========  ==============  ==========================================================================

Two earlier versions fell short. The first dr run timed queue 19 alone,
and the check at seed 4 showed that the refill flag of 4/100 is that of
queue 16 alone, so every queue is now timed. The first cases run merged
lane 0 in every bank within the released pass. That left other words in
the buffers of banks 3 and 4 before bank 7's scenario, and the sign-off
draw lost two mutants that the bench of commit c9e3949 catches: S/4 (lane 2's check bit inverted while
a buffered word is held, seen only when it is held for an odd number of
cycles) and S/29 (bank 7 matching a write against bank 3's buffered
word). The released pass was restored and the merges moved to a pass of
their own, after which both are caught again in the cases run.

3 Kills
=======

Each survivor was built by hand into a copy of the RTL outside the
project, as the sign-off report describes it, and the run named was
simulated on it at 16 members. On the bench of commit c9e3949 every one
of these runs passes. On the final bench each fails:

==========  ============================================  =========  ====================================================
Survivor    Mutation in the copy                          Run        First report line
==========  ============================================  =========  ====================================================
S/109       Bank 4's ``buffer_hits_write`` without the    cases      ``BENCH ERROR [cases] cycle 72846: dequeue of queue
            word compare                                             24 (member 3 class 0) gave 01015eda flags 00,
                                                                     expected 01023ca4 flags 00``
2/10        Bit 5 of queue 78's count (bit 1019 of        admission  ``BENCH ERROR [admission] cycle 47959: PENDING[78]
            ``pending_flat``) at 0 in the admission                  with 33 descriptors held (538) read 00000001,
            lookup                                                   expected 00000021``
4/94        ``LIMIT[100]``'s write enable without the     registers  ``BENCH ERROR [registers] cycle 30131: LIMIT[100]
            region compare                                           after the other regions were written (390) read
                                                                     00000b15, expected 00000b86``
4/100       Queue 16's refill flag loaded in the refill   dr         ``BENCH ERROR [dr] cycle 7358: queue 16 (member 2
            cycle instead of the charge cycle                        class 0): packet 1 needed 7 refills and came 21
                                                                     cycles after its enqueue, expected 19``
5/6         Bit 15 of bank 6's buffered lane 0 inverted   cases      ``BENCH ERROR [cases] cycle 78235: STATUS after the
            where it is merged into a write                          merged link at descriptor 3080 read 00000007,
                                                                     expected free list built and credits enabled``
==========  ============================================  =========  ====================================================

The copies of S/109 and 4/100 were also checked against the sign-off
command's own mutated netlist of its draw, selected by number in the
simulator, with the same first report line. The copy of 4/94 changes the
write enable of ``LIMIT[100]``, an index that the registers run of
commit c9e3949 never wrote through another region before reading it
back.

4 Draws after
=============

The checks after ran on the bench of commit 33d24cf. The sign-off draw
and seeds 1, 2 and 4 also ran on that of commit 6c6870c, which times the
refills of queue 19 alone in the dr run and differs in nothing else.
There 4/100 survived at seed 4, and the other three gave the results
below. Every draw meets both bars, and none of the five survivors is
left.

======  =======  ===========================  ===========================  =====================
Seed    Commit   All logic (bar 26)           Control logic (bar 14)       Survivors
======  =======  ===========================  ===========================  =====================
S       33d24cf  28 of 30, 1 more equivalent  17 of 20                     11, 23, 90, 100, 102
1       33d24cf  28 of 30                     19 of 20                     8, 25, 105
2       33d24cf  27 of 30, 1 more equivalent  20 of 20                     8, 24, 27
3       33d24cf  26 of 30                     20 of 20, 3 more equivalent  1, 4, 15, 23
4       33d24cf  28 of 30                     20 of 20                     14, 22
5       33d24cf  27 of 30                     19 of 20, 1 more equivalent  10, 16, 24, 106
======  =======  ===========================  ===========================  =====================

Each of the five is now caught by the run named in section 2, as the
checks' lists give it::

    109,control,caught,"test=cases,seed=11","rtl/voq_link_memory.sv:103: 'buffer_word[bank] == write_index[8:2]' stuck at 1, in the logic of u_queue_engine.u_link_memory.g_bank[4].buffer_hits_write"
    10,all,caught,"test=admission,seed=4","rtl/voq_pending_counts.sv:38: u_scheduler.u_pending_counts.pending_flat[1019] stuck at 0 (Yosys's $memrd_v2, pin DATA, bit 5 of 13)"
    94,control,caught,"test=registers,seed=7","rtl/voq_registers.sv:229: 'region == REGION_LIMIT' stuck at 1 in 'write_strobe && (region == REGION_LIMIT)', in the logic of u_registers.limit_write"
    100,control,caught,"test=dr,seed=10","rtl/voq_deficit.sv:98: u_scheduler.u_deficit.charge_cycle inverted as the condition of 'if (charge_cycle) begin', in the logic of u_scheduler.u_deficit.refill_positive_next"
    6,all,caught,"test=cases,seed=11","rtl/voq_link_memory.sv:111: bit 15 of 'buffer_data[bank]' inverted, in the logic of u_queue_engine.u_link_memory.g_bank[6].merged_data (Yosys's $memrd_v2, pin DATA, bit 15 of 64)"

The other survivors are those that the design review keeps as
equivalent or not observable within the specification, with the same
numbers as in run 014.

5 Bench time and figures
========================

The runs below changed. The simulated time of all twelve runs in the
bench check rose from 23.0 s to 27.1 s, against the design description's
bound of 40 s, and ``bench_cycles`` (the workload run) stayed at 25,646,
as did the throughput and latency figures.

=========  =============  =============
Run        Cycles before  Cycles after
=========  =============  =============
admission  60,406         84,878
registers  61,358         66,272
dr         44,088         56,806
cases      66,192         87,630
=========  =============  =============

6 Resets run in the simulator
=============================

The ``resets`` run at seed 8 failed in the simulator, though not in the
bench check, with::

    BENCH ERROR [resets] cycle 3099: MEMBER_ENABLE read at hclk edge 12 after rst_n rose: ERROR 0000012d, expected OKAY 0000ffff

The simulator had been run without a timescale option. The testbench
sets its clocks with time literals (half periods of 0.625 ns for the
core clock and 1.25 ns for the fabric clock), and with no timescale the
simulator takes 1 ns as unit and precision, which rounds both half
periods to 1 ns. Both clocks then ran at 2 ns, at a ratio of 1 instead
of 2, and the fabric clock's offset of 0.36 ns rounded to 0. The
interface's bound, a transfer at or after the 12th rising edge of
``hclk`` after ``rst_n`` rises is served (*Boarfish-VOQ Interface*,
section 8.1), holds for the clocks that the specification names: the
core leaves reset on core clock edges, and at the equal rates the 12th
fabric edge came inside the window in which either response is allowed.
The read data 0000012d is that of the read before, left on the bus with
the ERROR. With a precision of 1 ps the simulator passes the run at
exactly the 9,826 cycles of the bench check. The failure therefore
came from the rounded clocks, not from a race in the testbench, an
unknown value in the four-state simulation or a fault of the RTL. The
testbench now sets its time unit and precision (1 ns and 1 ps) in its
own file, and all twelve runs pass in the simulator without the
option.

7 Not run
=========

- The draws before at seeds 1 and 3, which held none of the five, were
  not run. The bench of commit c9e3949 is that of run 014's final draws.
- The netlist benches (gate-level simulation of the synthesized and
  final netlists) were not run with the extended runs, whose time on a
  netlist is not measured. The design, bench and coverage checks passed
  at commit 33d24cf, with 98.7% of lines and 98.1% of branches
  (run 020).
- The mutant checks ran at 16 members only.
- The lock, record and release checks were not part of these runs, and
  the record check's comparison with the sign-off figures was not run.
  ``bench_cycles`` is 25,646 as before.
