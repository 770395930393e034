.. ====================================================================
.. design_review.rst    Boarfish-VOQ design review findings
.. ====================================================================

==========================
Boarfish-VOQ Design Review
==========================

1 Method
========

The architecture was reviewed before any design work by reviewers who had
no part in it and were given only the requirements and the plan. They
worked concrete cases through it step by step, recomputed its budgets, and
reported only faults that they could show with a failing case. The plan was
then fixed. Later changes to the architecture get the same review. Runs are
named as in the testbench (``workload``, ``saturation``, ``latency``,
``admission``, ``credits``, ``xoff``, ``registers``, ``resets``, ``bist``,
``dr`` and ``cases``), and the budget items are covered by flow runs and
their records.

2 First review
==============

The findings of the first review and their fixes are below.

======  ======================================  ========  ========================================  ==============================
ID      Failing case                            Severity  Fix, or reason for none                   Covered by
======  ======================================  ========  ========================================  ==============================
DR-1    A queue that holds one packet is        Serious   A pending count for each queue in         dr (single-packet queues at
        granted twice. Its non-empty flag                 flip-flops, incremented at admission and  full rate), the message model,
        clears only when the dequeue sees head            decremented in the grant cycle. A queue   cases
        equal to tail, after the next grant               is eligible only while it is not zero.
        slot, so the second dequeue follows a
        stale link, outputs a stale descriptor
        and frees a free descriptor again.

DR-2    Credits counted at the output see a     Serious   Credits counted in packets in the         credits (starved mid-stream,
        grant four or more cycles late. With              scheduler, taken in the grant cycle and   outstanding never above the
        one credit left the grants at g, g+2              returned by deq_credit.                   limit)
        and g+4 all pass, and up to three
        packets leave without a credit.

DR-3    A class stalls for good. The quantum    Serious   Refill as an event of its own. When no    dr (one backlogged queue,
        came only when the round reached a                pending queue of a class out of XOFF has  packets longer than its
        queue and the round advanced only on              a positive deficit, each such queue       quantum, other classes idle)
        grants, so once late charging leaves              receives its quantum.
        every backlogged queue of a class at a
        deficit of zero or less, the class is
        never granted again.

DR-4    The register crossing breaks under a    Serious   A synchronized core-in-reset flag in the  resets (each reset alone in
        reset of one side. With the core in               fabric domain with ERROR responses, the   mid-traffic, an access in the
        reset a fabric access waits for an                core end of the handshake cleared by      first cycle after each)
        acknowledge that never comes and                  either reset, and no new request after a
        stalls the bus. With the fabric reset             fabric reset until the acknowledge reads
        mid-transfer, a stale acknowledge                 low.
        completes the next transfer with no
        effect.

DR-5    The first access after a reset is       Serious   ahb_hresetn is timed as an AHB-Lite       resets, bist (TAP access right
        lost. A synchronizer on the fabric                input and used directly as a synchronous  after trst_n rises)
        reset held the slave in reset for two             reset. The TAP stays in Test-Logic-Reset
        edges after the release, so the first             for the first two TCK edges, with TMS
        transfer was ignored and answered                 held high.
        OKAY. The TAP likewise missed TMS on
        the first edges after trst_n rose.

DR-6    A BIST result is lost to the core       Minor     The results are cleared only by the next  bist (status unchanged across
        reset. The only way out of BIST is a              BIST start, or by a core reset together   a core reset). A failing macro
        core reset, which cleared the pass and            with a TAP reset as at power-on.          is not yet covered
        fail flags while the TAP could still
        capture them.

DR-7    Link check bits can't correct. Four     Minor     None is possible with four bits, so the   registers (link error through
        check bits over a 12-bit link detect              response is specified instead. The        INJECT)
        an error but can't correct it.                    engine stops until a core reset.

DR-8    The north band can't hold its units.    Serious   The macro columns stand on the south      First placement run record
        With the macro columns at mid-height              band, the north band is about 50 um       (density by region,
        it had about 3,900 um2 for about                  tall, the limits and pending counts move  global-route congestion map),
        27,500 cells, over 80% dense before               to the west band, and each region has a   floorplan check
        repair, while the rest of the die was             density of at most about 60%.
        about 17% dense.

DR-9    Clock insertion exceeds 350 ps in RVT.  Serious   LVT for flip-flops, clock gates and       Clock tree run record
        A tree from the middle of the west                clock buffers. SLVT only from repair or   (insertion and skew script),
        edge to the far corners has about                 an explicit clock buffer list. The        SLVT share script
        eight stages and 240 um of wire, about            insertion is derived stage by stage in
        420 ps in RVT, 335 ps in LVT and 290              the specification.
        ps in SLVT at the slow corner.

DR-10   Sizing on synthesized counts.           Minor     MEMBERS is set from the placed count and  Sizing run record
        Synthesis leaves out repair, hold                 its measured slope for each member.
        buffers at about 1,500 macro inputs
        and the clock tree, so setting MEMBERS
        from it would cut members needlessly.
======  ======================================  ========  ========================================  ==============================

The first review also checked the following and found them sound: the
macro port use in each two-cycle frame, the index bits and macro depths,
400 Mpps against 297.6 Mpps, the link-follow loop, the 11-cycle latency,
every port budget with a register at the pin, the pins on each edge, the
scan chain length, the BIST time, the hold buffers, the scan and mode
choices, and the fit at 8 members. Static IR drop could not be judged
without strap widths and pitches, and is covered by the power grid's run.

3 Second review
===============

A second review of the plan found the cases below, and their fixes are in
the specification.

======  ======================================  ========  ========================================  ==============================
ID      Failing case                            Severity  Fix, or reason for none                   Covered by
======  ======================================  ========  ========================================  ==============================
DR-11   A read and a write of the same link     Serious   The memory models return X with an error  cases (collision scenario),
        word in one cycle relied on a                     for such a cycle. A write buffer in each  workload and saturation under
        read-during-write result that the                 bank delays the colliding write and       the models' check, the
        macro does not document.                          merges its lanes into later reads of the  pipeline model
                                                          word.

DR-12   An enqueue that passes its limit check  Serious   It is refused and reported with reason    admission
        while the free list is empty had no               2. The free-list check is decided
        descriptor to take.                               together with the limit, before the
                                                          pending count increments, and the free
                                                          count includes allocations in flight.

DR-13   Refills took grant slots, so the        Serious   Refills happen in the cycle of the frame  saturation (a grant in every
        dequeue rate fell below 400 Mpps.                 without a grant, and QUANTUM >= 3 x the   slot), dr
                                                          largest packet lets one refill restore a
                                                          queue before its next slot.

DR-14   A core reset restored the credits of    Serious   A new east input, deq_tx_empty. After a   credits (no grant before
        packets still held by transmit, which             core reset grants are held and credit     deq_tx_empty after a core
        could then overflow its buffer.                   pulses ignored until it is seen high.     reset), resets

DR-15   Scan capture between clk and hclk had   Serious   Hold repair leaves 60 ps of margin on     The capture skew check: hold
        10 ps of hold margin across clock                 the paths between the two clocks, and     between the clocks in capture
        ports that are not balanced at chip               only one of them pulses in each capture   at the fast corner with either
        level.                                            cycle, a rule of the integration notes    clock 60 ps late (run 007),
                                                          and the scan hand-off. Lockup latches     capture-mode timing at sign-off
                                                          stay for shift.
======  ======================================  ========  ========================================  ==============================

4 Changes during implementation
===============================

The change of the architecture below was made during implementation. It
was worked through in the same way as the plan, with its failing case, and
the specification states the result.

======  ======================================  ========  ========================================  ==============================
ID      Failing case                            Severity  Fix, or reason for none                   Covered by
======  ======================================  ========  ========================================  ==============================
DR-16   The plan's one-cycle link-follow loop   Serious   The link read data is registered before   The pipeline model (head
        with no register inside can't work in             it becomes the next head, so the loop is  bypass from D3 to D1), dr
        the plan's own frame. Follow reads                two single-cycle paths across one frame,  (unequal quanta in one class,
        fall in even cycles and allocation                the read path to the next-head register   which grant one queue in
        reads in odd cycles. For grants of one            and the address path from it to the link  consecutive frames),
        queue at g and g+2, the follow read of            read address.                             saturation (a grant in every
        g+1 returns its data in g+2, and the                                                        slot)
        allocation read of g+2 replaces it in
        g+3, where the next follow read needs
        it. The second dequeue would follow
        the allocation's link.
======  ======================================  ========  ========================================  ==============================
