==========================
014 Mutants at 16 members
==========================

The main line is release 1.1's function at 16 members, with ``MEMBERS``
set by the define of the design description. The sign-off command's
mutant check draws 30 mutants over all logic and 20 more in control
logic, and its bars are 26 and 14 caught. Release 1.1 met them only at
its sign-off seed. This record covers the mutant checks of the
16-member configuration at seeds 1 to 5, each a run of ``signoff run
CONFIG --only mutants --seed N`` on a copy of the working tree at the
commit named, and the bench runs that were added between them.

The configuration was a scratch one beside the build: the design
description at 16 members, the macro models and the scan hold of ECO 1's
configuration, and ECO 1's limits, because the 16-member configuration
was not yet in the project. Its bench parts are those that the mutant
check reads. Each check took 25 to 35 minutes with two cores on a
shared machine.

First draws
===========

The first draw at each seed gave the results below. Seeds 1 to 3 ran on
the bench as written into the main line from ECO 1's patch, with the
first runs aimed at survivors from commit c655fd2 on, and seeds 4 and 5
came later, at commit 544261d.

======  =======  ===========================  ===========================
Seed    Commit   All logic (bar 26)           Control logic (bar 14)
======  =======  ===========================  ===========================
1       a1f4f28  24 of 30                     15 of 20
2       a1f4f28  22 of 30, 1 more equivalent  11 of 20
3       c655fd2  24 of 30                     20 of 20, 3 more equivalent
4       544261d  26 of 30                     16 of 20
5       544261d  24 of 30                     19 of 20, 1 more equivalent
======  =======  ===========================  ===========================

The report at seed 2 read, in part::

    fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)
    fail control: 55 % (at least 70), 11 of 20 caught (0 others proved equivalent)
    note: survivor 9 (all): rtl/voq_backpressure.sv:90: bit 0 of a constant inverted in 'timer[q] == 4'd1', in the logic of u_backpressure.xoff
    note: survivor 29 (all): rtl/voq_scheduler.sv:148: bit 94 of a constant inverted in 'ready <= '0;', in the logic of u_scheduler.ready
    note: survivor 103 (control): rtl/voq_deficit.sv:119: 'deficit[q] <= deficit_next[q]' inverted, in the logic of u_scheduler.u_deficit.deficit
    note: survivor 104 (control): rtl/voq_backpressure.sv:99: u_backpressure.addressed[45] stuck at 1 as the condition of 'timer[q] <= REFRESH;', in the logic of u_backpressure.timer

Cause
-----

Most survivors changed one queue's copy of logic that exists once for
each of the 128 queues: its deficit, refill flags, XOFF timer or
readiness, or one bit of one member arbiter. The bench checked the
scheduler through bounds (fairness within three rounds on a few members,
a loose upper bound on one queue's refills, the timeout of one queue's
XOFF), which a change in one queue seldom breaks. BIST had faulted four
of the twelve macros, the TAP never entered its pause states, and no
double error paired a data bit with a check bit. These are the deficits,
timers and arbiters of release 1.1's draws at seeds 2 to 5, with more
queues.

Fix
---

Runs were added, or folded into the existing ones, as below, and the
bench keeps its twelve runs. The last column names the first draws'
survivors that the final draws catch in that run. The draw depends only
on the RTL, which did not change after commit a1f4f28, so a mutant keeps
its number at its seed.

==============  ===============================================================  =========================
Run             Added                                                            Caught (seed/number)
==============  ===============================================================  =========================
saturation      The scoreboard's grant order on exact deficits, with every       1/7, 1/10, 1/92, 1/98,
                queue backlogged by packets of a third to three fifths of the    1/102, 2/29, 2/91, 2/97,
                quantum and then of exactly a third, which charges deficits      2/101, 2/103, 2/109, 4/2
                to exactly zero
dr              Equal shares when every packet needs eight refills, and each     3/3, 5/2
                queue alone taking every grant slot
xoff            A timeout of every member at a tick and phase of its own,        1/3, 1/94, 2/9, 2/28,
                with its eight queues leaving together, and every other          2/94, 2/98, 2/104,
                member served while one is in XOFF                               2/108, 4/7
bist            IDCODE loaded and read through Pause-IR and Pause-DR             1/6
bist_faults     Every macro faulted once, each phase with its own set            2/3
registers       Every data bit paired with every check bit in a double error,    3/13, 4/97, 4/101, 5/22
                pipelined reads, registers read again after writes elsewhere,
                no grant after a link error stop, a bad free-list link
==============  ===============================================================  =========================

Final draws
===========

The final draws ran on the bench of commit 49def04, seeds 2 to 5 on the
scratch configuration and seed 1 on the project's 16-member
configuration at commit a499609, whose RTL and bench are the same. Every
seed meets both bars.

======  =======  ===========================  ===========================  ========================
Seed    Commit   All logic (bar 26)           Control logic (bar 14)       Survivors
======  =======  ===========================  ===========================  ========================
1       a499609  28 of 30                     19 of 20                     8, 25, 105
2       49def04  26 of 30, 1 more equivalent  20 of 20                     8, 10, 24, 27
3       49def04  26 of 30                     20 of 20, 3 more equivalent  1, 4, 15, 23
4       49def04  28 of 30                     18 of 20                     14, 22, 94, 100
5       49def04  26 of 30                     19 of 20, 1 more equivalent  6, 10, 16, 24, 106
======  =======  ===========================  ===========================  ========================

The report at seed 5 read::

    PASS  mutants      2 of 2 items passed, 1268 s
            note: survivor 6 (all): rtl/voq_link_memory.sv:111: bit 15 of 'buffer_data[bank]' inverted, in the logic of u_queue_engine.u_link_memory.g_bank[6].merged_data
            note: survivor 10 (all): rtl/voq_bist_controller.sv:50: u_bist_controller.start_previous stuck at 0
            note: survivor 16 (all): rtl/voq_ahb_slave.sv:88: u_ahb_slave.request_allowed stuck at 1 in '(state == STATE_WAIT_REQUEST) && !core_reset_synced && request_allowed', in the logic of u_ahb_slave.raise_request
            note: survivor 24 (all): rtl/voq_scan_out.sv:17: g_scan_out[0].u_scan_out.scan_mode inverted at pin A of g_scan_out[9].u_scan_out.u_gate
            note: survivor 106 (control): rtl/voq_bist_collar.sv:80: bit 0 of a constant inverted in 'running <= 1'b0;', in the logic of u_queue_engine.u_link_memory.g_bank[0].u_bank.u_collar.running

Of the 20 survivors, the design review of the main line keeps 16 as
equivalent or as not observable within the specification, each with its
reason. It lists as open the four that a run could reach and none does
yet. They are a high bit of one queue's pending count (seed 2, number
10), a register write decode and the timing of the refill flags (seed 4,
numbers 94 and 100) and one lane of a bank's link write buffer (seed 5,
number 6). Coverage at commit 49def04 is 98.7% of lines (857 of 868) and
98.1% of branches (420 of 428).

The sign-off command's own draw, without a seed, was run on the
project's configuration at commit a499609 as well. It passes both bars::

    PASS  mutants      2 of 2 items passed, 1448 s
            note: survivor 11 (all): rtl/voq_free_list.sv:85: u_queue_engine.u_free_list.alloc_read_index[3] inverted in 'if (free_cycle) begin', in the logic of u_queue_engine.u_free_list.alloc_read_index
            note: survivor 23 (all): rtl/voq_scan_out.sv:17: g_scan_out[0].u_scan_out.scan_mode stuck at 0 at pin A of g_scan_out[15].u_scan_out.u_gate

It catches 28 of 30 over all logic, one more proved equivalent, and 16
of 20 in control logic. Five of its six survivors are release 1.0's kept
mutants 13, 23, 90, 99 and 101 again, and the sixth, number 109, holds
bank 4's match of a write against its buffered word, which the directed
scenarios make only in bank 7. It is listed as open beside the four
above.

Bench at 8, 13 and 16 members
=============================

The bench passes at each member count, with the figures below, at commit
49def04. The run time is the sum of the twelve runs' wall times on the
shared machine, whose load was about 25 on 15 cores.

=======  ============  ============  ====================  ==========
Members  enqueue_mpps  dequeue_mpps  empty_latency_cycles  Run time
=======  ============  ============  ====================  ==========
8        400           400           8                     14.6 s
13       400           400           8                     20.7 s
16       400           400           8                     25.9 s
=======  ============  ============  ====================  ==========

The fault ``tests/faults/member_enable_late.patch``, which makes the
admission decision take ``MEMBER_ENABLE`` one cycle late, was planted in
a copy at commit a1f4f28 and run with ``--only bench`` at 16 members.
The ``dr`` run failed on the enqueue unit's assertion, and every other
run passed::

    fail run/test=dr,seed=10: %Error: voq_enqueue.sv:95: Assertion failed in boarfish_voq_tb.dut.u_queue_engine.u_enqueue: member 15 decided against MEMBER_ENABLE 7fff

Not run
=======

The mutant checks ran at 16 members only, and the bench alone at 8 and
13, from design descriptions in the build folder whose define alone
differs. The netlist benches were not run with the added runs, whose
time on a gate-level netlist is not measured. The reasons for the kept
mutants in the design review rest on reading the RTL, since the sign-off
command's proof could not decide them within its minute. Between draws,
survivors were tried on the draw's mutated design built with a newer
bench, by hand and outside the project. The lock, design and release
checks were not part of these runs.
