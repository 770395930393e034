==================================
034 Enqueue port mended at 1 GHz
==================================

Release 3.0's enqueue port let a burst of enqueues be decided late. Its
ready was registered as ``!hold && (fifo_count_next + enq_ready <= 2)``,
which counted the two skid entries and a handshake in the current cycle
but not the request in the port register. After four handshakes in four
cycles the port register and both skid entries held undecided requests,
and under a held offer that backlog of two stayed ahead of every new
request. Each then waited two frames for its decision, its refusal came
in the sixth cycle after its handshake, and an empty queue's packet
behind three refused enqueues left 12 cycles after its handshake.

The RTL (fea5888) now holds ready low for the cycle after a handshake in
an even cycle of the frame, whose request waits one cycle in the skid
buffer, and the skid buffer has one entry. The layout was built again on
all layers at 1 GHz with release 2.0's pins and signed off in the working
tree. The sign-off command gave SIGNOFF OPEN, because one run of the
locked testbench fails for a reason of its own (below).

Tests of the port
=================

``make port-cycles`` runs an own bench of the block on the RTL. It offers
bursts with ``enq_valid`` held to a queue with ``LIMIT`` 0, from an idle
port in both cycles of the frame, and a burst of three refused enqueues
followed by one to an empty queue. ``make enqueue-ready-fault`` runs it on
a copy with the port as it was (``tests/faults/enqueue_ready_late.patch``)
and requires it to fail.

==========================================  ==============  ==============
Figure                                      Port before     Port after
==========================================  ==============  ==============
Latest refusal report after its handshake   6 cycles        3 cycles
Empty-queue latency behind three refusals   12 and 11       9 and 9
Held offer, 40 enqueues                     one a frame     one a frame
``enq_ready`` low two cycles running        never           never
==========================================  ==============  ==============

The same bench checks that each refill beyond the first adds one frame
to the latency, with every handshake in one cycle of the frame. A copy
whose refill adds half the quantum failed it (37 cycles for 21 and 23).

The replay case ``main_enqueue_burst_refused.txt`` gives the locked
bench the same bursts with admitted enqueues among them. It passes on
both RTLs: the scoreboard expires a handshake once its count passes
``REFUSE_WINDOW`` at the falling edge after a report's launch, so a
report in the sixth cycle, counted as above, is still matched.

The locked bench's refill-latency case
======================================

With the mended port, ``run/test=dr,seed=10`` of the locked bench fails::

    BENCH ERROR [dr] cycle 5790: queue 0 (member 0 class 0): packet 1 needed 7 refills and came 20 cycles after its enqueue, expected 19

The case offers one packet at a time at even distances from the first
and compares each latency with the first one's. The first packet is
offered right after an AHB write of its quantum, at a rising edge of
``hclk``, and the later ones right after a rising edge of ``clk``. At the
2.5:1 ratio an ``hclk`` edge falls before or after ``clk``'s falling edge,
so the first offer reaches the port in its own cycle or the next, and its
handshake can land in the other cycle of the frame. An empty queue's
latency differs by that cycle (8 or 9), which the case reads as a refill
frame. A probe of the handshakes showed the first at cycle 5752 and the
next at 5769, 17 cycles apart. The mend changes the timeline of every
earlier case, so it moves the write's end to the other kind of edge.
Runs of the case alone in the simulator:

=================  ============  ============
``hclk`` period    RTL before    RTL after
=================  ============  ============
2.45 ns            fails         passes
2.49 ns            fails         fails
2.5 ns             passes        fails
2.51 ns            fails         fails
2.55 ns            fails         fails
2.6 ns             fails         fails
=================  ============  ============

The issue's own suggestion, a ready bound of 1 with two skid entries,
fails the case at 2.5 ns as well, and the mended RTL fails it at seeds 1
to 5. The bench is locked, so the run is listed in ``tb/pending``, and so
are the checks that need every run to pass: coverage, mutants, the two
netlist runs of gatesim and the planted fault ``member_enable_late``,
which the dr run's ``MEMBER_ENABLE`` stream catches after the point where
the run now stops. On a faulty copy with ``hclk`` at 2.45 ns the dr run
fails at the enqueue unit's ``MEMBER_ENABLE`` assertion. The 8 and 13
member configurations fail the same run and are listed too.

At 13 members the ``xoff`` run failed as well, at its drain check of a
disabled member::

    BENCH ERROR [xoff] cycle 20231: disabled member out of XOFF: PENDING[54] read 0 with 1 packets still to leave

The bench's model holds an enqueue from its handshake until its refusal,
and the check counts the model's queue. A probe showed an enqueue to
queue 54 taken at cycle 20230 and refused with reason 3 at 20232, one
cycle after the check, so the packet counted was one that never entered.
The random stream of the RTL before the mend put no enqueue there. This
run is listed for the 13-member configuration.

``make bench-without-dr`` measures coverage and mutants on the other
eleven runs: 16 of 16 bench items, coverage 3 of 3, and both mutant bars
passed with seven survivors. One is new, ``!take_skid`` inverted in
``skid_valid && !take_skid``: it only leaves the skid flag set in an odd
cycle, where no decision is made, and changes ``enq_refuse_data`` while
``enq_refuse_valid`` is low, which has no meaning.

Layout
======

``make handoff`` built the layout with 4 threads at 6ff81f5. The stage
figures are below, with the project's own timing session.

===============================  =========  =========  =========  ========================================
Stage                            WNS (ps)   TNS (ps)   Hold (ps)  Notes
===============================  =========  =========  =========  ========================================
Placement, ideal clocks          +26.7      0.0        -6.1       2,443 gcell edges over adjusted
                                                                  capacity, all with free tracks
Clock tree, after repair         -29.2      --         +5.6       65,855 cells, 16.3% SLVT, hold buffers
                                                                  1.8%
Global route, after repair       -130.9     --         +7.8       2,463 edges over adjusted capacity
Detailed route                   --         --         --         0 violations
Repair on the routed database    +12.9      0.0        +7.0       352 hold buffers
Sign-off (record run)            +18.2      0.0        +7.0       setup at a link bank's write mask
===============================  =========  =========  =========  ========================================

Global route read -130.9 ps on a path through an ``OR5x1`` whose load
the global route overestimated, with its launch 80 ps after its capture,
and it met after detailed routing and the repair stage. The first whole
``make signoff`` on this database gave SIGNOFF FAIL, since gatesim and
the planted fault were not yet listed as open, and the project's clock
tree check failed::

    clock_insertion_ps  294.7  limit 350.0  PASS
    clock_skew_ps        81.3  limit  80.0  FAIL  ...g_bank\[5\]...u_macro/rclk late against u_scheduler.u_deficit.deficit\[69\]\[9\]...CLK early, CRPR 5.9 ps

The 136 latest sinks (over 285 ps) were the registers of five leaves in
the link cluster and the clock pins of link banks 1 and 5, all behind
one tree net, ``clknet_4_3__f_clk``. Its driver stands west of the west
link column and drives 21 loads. The nine loads in the channel east of
that column saw edges of 107 to 112 ps on the routed net, where every
other tree buffer sees 30 to 90 ps, and their leaf buffers took 72 ps
where others take 37 to 53. At placement the estimate gave all 21 loads
about 65 ps, so only the routed database shows it.

The repair stage on the routed database now moves tree-buffer loads
slower than 100 ps onto a buffer of their own among them, fed from the
tree buffer's input (827b30e). It split the nine loads onto one BUFx12,
added 449 hold buffers and routed 85 nets again with no violation. The
skid's select moved the worst path to the admission logic.

==============================  ===============  ===============
Figure                          Before split     After split
==============================  ===============  ===============
Clock insertion, slow           294.7 ps         279.0 ps
Clock skew, slow                81.3 ps (fail)   65.7 ps
Setup, sign-off                 +18.2 ps         +9.0 ps
Hold, sign-off                  +7.0 ps          +7.0 ps
Hold buffers                    3.63%            3.71%
==============================  ===============  ===============

Sign-off
========

A ``--record`` run of the figure checks wrote the row of
``runs/signoff.csv`` (6d0bc46), and ``make signoff`` at 6d0bc46 ran the
sign-off command and every own check on the same final database, in 24
minutes. It gave, in part::

    PASS  equiv        6 of 6 items passed, 350 s
    PASS  slack        96 of 96 items passed, 551 s
    OPEN  bench        16 of 17 items passed, 649 s
    OPEN  mutants      0 of 1 items passed, 721 s
    OPEN  gatesim      22 of 24 items passed, 822 s
    PASS  drc          3 of 3 items passed, 840 s
    PASS  ir           2 of 2 items passed, 993 s
    PASS  clocks       44 of 44 items passed, 1075 s
    OPEN  faults       1 of 2 items passed, 165 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF OPEN boarfish_voq_1g (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, faults; not applicable: frozen, antenna, rebuilt, levels

Every open item is the dr run of the locked bench and its consequences.
Setup is +9.0 ps in ``func`` and +43.0 ps in ``mbist``, hold +7.0 ps at
the fast corner. The worst setup path starts at the skid flag, the
candidate's select, and ends at a pending count, with its launch 28 ps
after its capture. The own checks all passed: insertion 279.0 ps and
skew 65.7 ps, SLVT 18.8%, hold buffers 3.71%, utilization 55.0% and the
densest region 48.7%, 16 chains of 686 to 687 registers with one lockup
latch, the scan shift of 11,515 bits, BIST in 24,330 cycles reading
0x3B0A6001 first, the four fault windows, 1,683 cycles without an
unknown output, the read-back of every view and the LEF's 324 pins and
outline against release 2.0's. IR drop is 1.90% on VDD and 1.78% on VSS
at 111.3 mW, so about 2.37% and 2.23% at 1.25 times that power.

The path groups on the final database (``make final-paths``), with run
033's beside them, are below. The project's session reads up to about
16 ps under the sign-off command on long paths.

=============================  ==========  ==========
Group                          Run 033     This run
                               (ps)        (ps)
=============================  ==========  ==========
Link read data onward          +161.3      +103.4
Into the link read address     +199.6      +235.1
Grant to refill                +80.4       +73.5
Admission to the free count    +79.6       +43.6
Admission to the ready bits    +82.3       +3.6
Class arbiter                  +88.2       +78.6
Member arbiters                +107.3      +104.2
Arbiters to the grant          +61.3       +44.8
``bp_*`` in                    +50.2       +41.2
``deq_*`` out                  +112.4      +97.5
=============================  ==========  ==========

Admission now starts at the skid flag, which selects the candidate for
39 bits and fans out to the pending lookup, and it has the least margin.

Not run or left open
====================

- The dr run of the locked bench, and coverage, mutants, gatesim and
  the ``member_enable_late`` fault that depend on it, are open. The
  stand-ins are ``make port-cycles``, ``make bench-without-dr`` and the
  faulty copy at ``hclk`` 2.45 ns above.
- The released parts were not signed off again, and release 3.0 was not
  signed off from a clean clone with the release bars.
- One placement seed. The sign-off DRC took 79 of 392 windows.
- ``enq_ready`` is still high in the first cycle of BIST mode or of a
  link error, as in release 2.1, and a transfer taken then is dropped
  without a report (design review 10.1, EP-2).
