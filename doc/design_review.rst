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
        reset. The only way out of BIST is a              BIST start, or by a core reset together   a core reset), bist_faults (a
        core reset, which cleared the pass and            with a TAP reset as at power-on.          failing macro, DR-17)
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

5 Findings after implementation
===============================

The landed design was read again after its first sign-off, and the
findings below were worked through in the same way, each with its
failing case. The TDO enable is an RTL change after the freeze, made for
DR-19, and the outline stays as frozen.

======  ======================================  ========  ========================================  ==============================
ID      Failing case                            Severity  Fix, or reason for none                   Covered by
======  ======================================  ========  ========================================  ==============================
DR-17   BIST had never been seen to fail. A     Serious   The macro models take a stuck-at-0,       bist_faults (four faults, then
        comparator tied off, fail bits mapped             stuck-at-1 or aliasing fault selected by  a clean run), sim-bist-faults
        to the wrong macro, or a March                    a plusarg, for a window of clock edges.   on the final netlist; both seen
        element skipped would pass every run,             Runs through the TAP fault a descriptor   to fail with the comparator
        and the DR-6 row left a failing macro             macro, a link bank and the tail state:    forced off and with the
        uncovered.                                        exactly that macro's fail bit reads 1,    descriptor macros swapped.
                                                          the result survives a core reset, and a   The faults that March C-
                                                          clean run after it passes. The            misses are listed in the
                                                          specification lists what March C- finds   specification
                                                          and misses in these macros.

DR-18   Two reachable mutants survived: the     Serious   Directed scenarios at the end of the      cases (mutants 4 and 29 now
        link write buffers of banks 4 and 7               cases run park descriptors so that the    caught: 28 of 30 killed or
        with the buffered link followed later.            free list reaches banks 3, 4 and 7,       proved equal). The survivors
        A third, a free-list read address bit,            buffer a link write in each, hold the     kept are argued in section
        was counted as reachable.                         buffer for one allocation read, and       5.1
                                                          follow the buffered link later. The
                                                          address bit is not reachable (5.1).

DR-19   TDO had no output enable. IEEE 1149.1   Moderate  New south-edge output ``tdo_en``,         bist (tdo_en against a model
        drives TDO only in Shift-IR and                   registered on the falling edge of         of the TAP controller at every
        Shift-DR, and the chip needs the                  ``tck`` with ``tdo``, high only in        TCK edge and right after
        enable to tri-state the pad or to                 Shift-IR and Shift-DR, and cleared at     TRST), sim-xcheck (known from
        chain TAPs.                                       once by the TAP reset.                    the TAP reset on)

DR-20   Core clock skew was 70.1 ps against     Moderate  Each macro clock pin gets its own         Run 009 (skew 61.4 ps before,
        80 ps, which left 9.9 ps for the                  buffer. One buffer for both pins of a     60.4 ps after, macros no
        neighbours that share the clock. The              1R1W macro carried twice a leaf's load    longer the latest sinks), run
        link macros' clock pins, hung on the              and clocked the link banks 10 to 18 ps    011 (52.0 ps)
        tree after it is built, were the                  after the latest registers.
        latest sinks.

DR-21   The design was called signed off on a   Moderate  Signed off means one ``make signoff``     Runs 010 and 011 (SIGNOFF PASS
        database that the committed flow had              from an empty build folder at one         from an empty build folder;
        not built.                                        commit, and the README's figures name     run 011 in a clean clone of
                                                          that run and commit.                      the release commit)
======  ======================================  ========  ========================================  ==============================

5.1 Mutants kept
----------------

The mutant check of the closure run leaves the survivors below. Each was
applied by hand to the RTL and run through every bench run, and each is
kept for the reason given.

=======  ==================================================================================
Mutant   Reason it is kept
=======  ==================================================================================
13       Inverts bit 3 of the free list's allocation read index in the odd cycles of the
         frame, when the register holds its value. The allocation read itself takes place in
         the odd cycle after the even cycle that loads the index, so it always uses the right
         address. In the other cycles the allocation read valid is low, and bank select, lane
         select, merge and the write buffer comparisons are all qualified by it. The bit
         reaches only the read address of a link macro whose read enable is low, so the
         mutant is equivalent at the ports.
23       Holds the ``scan_mode`` input of chain 15's scan output gate at 0. In the RTL the
         gate's other input is the tie cell that stands in for the chain's last register
         until stitching, so ``scan_out[15]`` is 0 either way. In the stitched netlist the
         gate passes the chain, which the scan shift simulation of every chain covers.
90       Removes the eight-cycle wait of the AHB-Lite slave before a new request after a
         fabric reset or an abandoned transfer. The wait covers an acknowledge that the core
         gives to the abandoned request before it sees the fabric reset. With
         ``ahb_hresetn`` inside the north edge's 1,100 ps input budget the core clears its
         handshake first, and the wait for a low acknowledge keeps the next transfer apart.
         A one-cycle fabric reset at every cycle of a read, at 13 phases of ``hclk`` against
         ``clk``, changed no response. The mutant shows only when ``ahb_hresetn`` changes
         1.55 ns or more after the rising edge of ``hclk``, outside the budget, where the
         first read after the reset returns the abandoned read's data. Not observable
         within the specification.
99       Holds bit 0 of the core reset hold counter at 0, which shortens the time that
         ``core_in_reset`` stays high after a core reset from 12 to 6 core cycles. The
         interface allows either response before the 12th rising edge of ``hclk`` after
         ``rst_n`` rises. A four-cycle core reset at each of 48 core cycles of a register
         read and of a register write, at four phases of ``hclk``, changed no response or
         register value. Not observable within the specification.
101      Takes the core reset off the credit error flag. The flag can then differ only in
         the cycle after the reset's first edge, and its only load, ``CREDIT_ERROR_COUNT``,
         is held at 0 by the same reset in that cycle. A core reset lasts at least four
         cycles, so the mutant is equivalent.
=======  ==================================================================================

The sweeps for mutants 90 and 99 were run by hand in the simulator and
are not part of the bench.

6 ECO 1, member admission enable
================================

ECO 1 adds ``MEMBER_ENABLE`` at 0x63C to the frozen release, with one bit
that enables admission to the queues of each member. A disabled member's
enqueues are refused with reason 3, while its queues drain as before. The
change was worked through in the same way as the plan, at each place where
it meets other requests, and the cases below follow from it. The runs are
those of the ECO's patched testbench, and the case names are its tasks.

======  ======================================  ========  ========================================  ==============================
ID      Failing case                            Severity  Fix, or reason for none                   Covered by
======  ======================================  ========  ========================================  ==============================
DR-22   A write meets an enqueue decision. The  Moderate  As for ``LIMIT[q]``, decisions after the  dr, run_member_enable_races
        register takes the write in one core              transfer completes use the new value and  (24 writes while member 11
        cycle inside the transfer, so without             decisions during it either value. From    enqueues at full rate, every
        a rule software can't tell from which             the ports, every enqueue handshaken       handshake after the completing
        enqueue a member is refused or                    after the completing edge is refused      edge held to the new value),
        admitted again.                                   once its member is disabled.              admission,
                                                                                                    run_member_admission

DR-23   A disable with enqueues in flight.      Serious   An enqueue already admitted is            xoff, run_member_drain (member
        Dropping enqueues already admitted                committed. A refused enqueue allocates    6 drains to PENDING 0 under
        would lose their descriptors, and                 no descriptor and changes no pending      XOFF and four credits in
        stopping grants with admission would              count. A disabled member's queues are     random traffic, then is
        leave the member's queues full for                scheduled, dequeued, credited and         admitted again), admission,
        good.                                             stopped by XOFF as before, so they        run_member_admission (each
                                                          drain, and ``PENDING[q]`` shows when      member disabled in turn,
                                                          they are empty. Reason 3 keeps its        counts unchanged), dr,
                                                          precedence over reasons 1 and 2.          run_member_enable_races

DR-24   A core reset meets a write. A write of  Moderate  The core reset sets every bit below       resets, core reset in
        ``MEMBER_ENABLE`` in flight at a core             ``MEMBERS`` to 1. A write in flight when  mid-traffic (every member
        reset, or made during it, could land              the reset starts, or made during it,      disabled first, a write while
        after the reset and leave members                 gets the response that *Boarfish-VOQ      held, the read at the 12th
        refused that software takes to be                 Interface*, section 8.1 gives, and never  hclk edge and an enqueue in
        enabled.                                          takes effect after the reset, so the      the first cycle after the
                                                          register reads its reset value until the  reset), registers (reset value
                                                          first write after it.                     after a core reset)
======  ======================================  ========  ========================================  ==============================

6.1 Mutants of ECO 1
--------------------

The mutant check of the ECO's sign-off configuration, on the patched RTL
and testbench, gives the results below.

==========================  =============  ========  ==============================================
Draw                        Caught         Bar       Survivors
==========================  =============  ========  ==============================================
All logic                   28 of 30       26        13 and 23, one more proved equivalent
Control logic               17 of 20       14        90, 99 and 101
==========================  =============  ========  ==============================================

The survivors are the release's own and are kept for the reasons in
section 5.1. The draw places no mutant in the logic that the ECO adds (the
enable register and its read in the registers, and the disabled check in
the enqueue unit), and neither do the review draws of seeds 2 to 5. That
logic was therefore mutated by hand in the same kinds (each enable bit
stuck at 0 or 1, reset to 0, left without reset and with inverted write
data, the write decode and read select with every index bit inverted, each
read bit stuck, the absent bits at 1, the member index of the check with
each bit inverted or stuck, and the refusal condition). Every bench run
was repeated on each, and 134 of 135 were caught. The survivor below is
kept.

=========================  =============================================================================
Mutant                     Reason it is kept
=========================  =============================================================================
Out of range stuck at 0    Holds the member range check at 0 in the enqueue unit's refusal condition.
                           The enable bits at and above ``MEMBERS`` are constant 0, so the disabled
                           check alone refuses every member out of range with reason 3, and the
                           mutant is equivalent at the ports.
=========================  =============================================================================

The hand mutants were run in the simulator and are not part of the bench.
The review draws of seeds 2 to 5 catch only 22 or 23 of 30 mutants of
all logic and 13 to 17 of 20 of control logic, below the bars. Their
survivors are in the release's own logic, most of them in the deficits,
the backpressure timers and the arbiters, and the release's testbench on
the release's RTL leaves the same 12 survivors at seed 2. They are not
part of this change and stay open.

7 The 16-member derivative
==========================

The derivative builds release 1.1's function at 16 members, with an
outline, a placement and spare cells of its own, while releases 1.0 and
1.1 stay as released and buildable. Its plan was reviewed in the same way
as the first plan, and the findings below were added from reading
release 1.1. The runs and records named are those of the derivative.

======  ======================================  ========  ========================================  ==============================
ID      Failing case                            Severity  Fix, or reason for none                   Covered by
======  ======================================  ========  ========================================  ==============================
D16-1   Release benches read main-line files.   Serious   Release 1.0's RTL, testbench and design   bench-1.0 and bench-1.1 from
        The released testbench opens                      description stand in ``releases/1.0``.    the copies, and the rebuild
        ``tests/cases/index.txt`` from the                The locked cases stay where they are and  check (run 018: both final
        project's root, and the release's                 the main line indexes its own. Every      DEFs equal to runs 011 and 013
        design description, ECO copy and                  release target runs on a copy in the      byte for byte)
        netlist benches took the root's files,            build folder that holds only the
        so a main-line case at 16 members                 release's tree.
        would fail the releases, and an edited
        case would let them pass on cases they
        were never signed off with.

D16-2   The mutant bars fail at other seeds.    Serious   Runs aimed at those survivors: the grant  saturation, dr, xoff, bist,
        Release 1.1 met them only at its                  order on exact deficits over every        bist_faults, registers; the
        sign-off seed, and seeds 2 to 5 caught            queue, equal shares when every packet     mutant check at 16 members,
        22 or 23 of 30, with survivors in the             waits for refills, each queue alone in    seeds 1 to 5 (run record 014
        deficits, the XOFF timers and the                 every grant slot, an XOFF timeout of      Mutants at 16 members)
        member arbiters, which all grow at 16             every member at a tick of its own, every
        members.                                          other member served while one is in
                                                          XOFF, every macro faulted once in BIST,
                                                          every data bit paired with every check
                                                          bit, the TAP's pause states, a bad
                                                          free-list link, no grant after a link
                                                          error, and registers read again after
                                                          writes elsewhere. The survivors are
                                                          argued in section 7.1.

D16-3   The ``cells`` limit of 60,000 lets the  Minor     Not adopted. The derivative's member      size (run 017: 51,614 logic
        size check accept 90,000 synthesized              count is fixed at 16 by its purpose, so   cells of 90,000), run 015
        cells against about 51,000.                       its planned size is its own estimate,
                                                          and the ceiling keeps room for synthesis
                                                          settings, which alone can move the
                                                          count by half.

D16-4   Spare scan flip-flops stop the scan     Minor     The spares are the second exclusion from  Chain check and scan shift
        stitching, which collects every scan              the chains. The stitching skips them by   simulation on run 017's final
        flip-flop and stops on one whose scan             name, and the chain view lists them as    netlist (16 chains of 688 to
        input is already connected.                       unchained.                                689, no spare on a chain),
                                                                                                    the floorplan check's spare rule

D16-5   Spares sized from ECO 1's 212 logic     Minor     The specification sizes the spares from   The spare list among the
        cells fall short on buffers, since                all 276 cells, with about five spare      hand-off views and
        ECO 1 also added 64 hold buffers, and             buffers beside each spare flip-flop, for  *Boarfish-VOQ Specification*,
        a metal-only change can resize                    a change of 16 registers.                 section 10.3
        nothing.

D16-6   MEMBERS set by make alone does not      Minor     MEMBERS is a define in each design        the bench at 8, 13 and 16
        reach sign-off, which builds the RTL              description, taken by the top's           members (run record 014
        and bench from the design description,            parameter with no default and by the      Mutants at 16 members), the
        and below 12 members the member-enable            testbench. Every run picks members below  sign-off bench at 16
        race run drives member 11, which is               MEMBERS, refusals for members out of
        out of range, so its refusals pass                range are tested only below 16, and the
        without testing the enable.                       main line replays its own index of
                                                          cases, whose queues all belong to
                                                          members below 8.

D16-7   ECO 1's admission path cost release     Minor     The derivative synthesizes the path       Path figures of run 017,
        1.1 about 69 ps of setup, because the             whole. Its slack at the slow corner is    pass 3 (admission +170.8 ps,
        ECO rebuilt the admission net beside              +170.8 ps against release 1.1's +68.9 ps  worst +132.5 ps on grant to
        the frozen logic.                                 at sign-off, and the worst path is again  refill; sign-off +148.3 ps)
                                                          the scheduler's grant to refill.

D16-8   A decision takes MEMBER_ENABLE a cycle  Moderate  An assertion in the enqueue unit holds    dr, run_member_enable_races
        late. The core writes the register in             the member check of every decision to     (the assertion). The fault
        the decode cycle of the crossing, and             the enable of its own cycle. The          patch member_enable_late
        the transfer completes only after the             specification states that decisions from  delays the enable by a cycle,
        acknowledge has crossed back, so a                the cycle after the write use the new     and the assertion fails in dr
        design whose decision reads the enable            value.
        through one more register (added for
        timing, say) admits an enqueue to a
        member already disabled and still
        passes every run, which can judge only
        handshakes after the completing edge.
======  ======================================  ========  ========================================  ==============================

7.1 Mutants kept at 16 members
------------------------------

The mutant checks at the sign-off command's own draw, named S, and at
seeds 1 to 5 (run records *014 Mutants at 16 members* and *019 Mutant
survivors at 16 members*, the latter on the bench of commit 33d24cf)
leave the survivors below, named by draw and number. Each ran through
every bench run in the check itself. The table holds those kept as
equivalent or as not observable within the specification.

==========  ================================================================================
Mutant      Reason it is kept
==========  ================================================================================
Scan gates  S/23, 1/25, 2/27, 3/15, 4/22 and 5/24. Each holds or inverts one input of a scan
            output gate: ``scan_mode``, or the chain tail, which in the RTL is the tie cell
            that stands in for the chain's last register until stitching. The proof cuts the
            tie cell out, so it can't replace these mutants. With the tie at 0 the output
            reads 0 whatever ``scan_mode`` does, except for a tail held at 1 while
            ``scan_mode`` is high, for which no run on both the RTL and the stitched netlist
            can expect a value. In the stitched netlist the gate passes the chain, which the
            scan shift simulation of every chain covers.
S/11        The release's mutant 13 of section 5.1, bit 3 of the free list's allocation read
            index inverted in the odd cycles, kept for the reason given there.
S/90        The release's mutant 90 of section 5.1, the AHB-Lite slave's wait after a fabric
            reset removed, kept for the reason given there.
S/100       The release's mutant 99 of section 5.1, bit 0 of the core reset hold counter
            held at 0, kept for the reason given there.
S/102       The release's mutant 101 of section 5.1, the core reset taken off the credit
            error flag, kept for the reason given there.
1/8         Keeps the slave from raising ``ahb_hreadyout`` when the acknowledge arrives. It
            rises one ``hclk`` cycle later from the idle state, with the same read data, so
            every transfer takes one more wait state. The interface allows a transfer up to
            16 ``hclk`` cycles after its address phase and doesn't fix the number of wait
            states. Not observable within the specification.
1/105       Stops bank 0's link write buffer from draining into the macro in a cycle with no
            write to the bank and no read of the buffered word. The buffered lanes then stay
            until a later write to the bank hits or displaces their word, which writes them
            to the macro, and every read of the word merges them meanwhile, as it does while
            they wait now. A core reset empties the buffer, and the free list is rebuilt
            after it. Equivalent at the ports.
2/8         Holds bit 1 of the core reset hold counter at 0 in the handshake's wait for a
            low request, so that wait ends at a count of 2 instead of 0, two core cycles
            early, while ``core_in_reset`` stays as it was. As for mutant 99 of section 5.1,
            the interface allows either response before the 12th rising edge of ``hclk``
            after ``rst_n`` rises. Not observable within the specification.
2/24        Holds the core's copy of the fabric reset at released, so a fabric reset alone
            no longer clears the core end of the register handshake. The fabric reset drops
            the request, the handshake follows it back to idle, and the slave raises no
            request before eight cycles have passed and the acknowledge reads low, so the
            next transfer is served as before. A transfer abandoned by the reset may still
            take effect in the core, which the interface allows. Not observable within the
            specification.
3/1         Lets the read data register also load while the slave waits to raise a request,
            when the previous transfer's acknowledge may still be high. A load then needs
            that transfer to have been a read, so it loads the data that the read has
            already returned, and ``ahb_hrdata`` counts only in the last cycle of a read's
            data phase, when it holds the new read's data. Equivalent at the ports.
3/4         Holds bit 0 of ``~candidates + 1`` at 1 in the member arbiter of class 4. That
            bit always equals ``candidates[0]``, so the mutant changes it only when
            ``candidates[0]`` is 0, where the AND with ``candidates`` clears it again.
            Equivalent.
3/23        Inverts the free list's push flag where it is read, and so in its hold path too.
            Every read of the flag is qualified by the even cycle of the frame, when the
            flag holds the value loaded two cycles before, inverted twice. After a core
            reset it reads 1 in the first even cycle, inside the build of the free list,
            which sets the free count, the head and every link write over it. Equivalent at
            the ports.
4/14        Resets the free list's push flag to 1. It is loaded in the next even cycle, and
            the push that it shows in that cycle falls inside the build of the free list,
            which sets the free count, the head and every link write over it. Equivalent at
            the ports.
5/10        Holds the BIST controller's previous start value at 0, so the synchronized start
            request, a level of about 16 core cycles, starts BIST in each of its cycles
            instead of its first. Each start clears the results and the run that counts
            begins about 16 cycles later, with the same results and well within the 50,000
            cycles. A core reset that ends while the level is high would also start BIST, a
            meeting that the specification leaves open. Not observable within the
            specification.
5/16        Lets the slave copy a waiting transfer into the crossing's held request
            registers before the request may be raised, while it waits for the previous
            acknowledge to fall or for the eight cycles after a fabric reset. The core takes
            the held values only when it sees a new request, which comes as before, so only
            a core that still serves a request abandoned by a fabric reset may take the
            waiting transfer's values. That transfer has had its address phase, and a
            register write is applied at some cycle of its transfer. Not observable within
            the specification.
5/106       Keeps bank 0's BIST collar running after the last March element, so it starts
            the elements over while BIST mode lasts. Its done flag stays high and the
            controller takes results only at the rise of done, and only a core reset leaves
            BIST mode, which stops the collar. Equivalent at the ports.
==========  ================================================================================

No survivor that a run could reach is left open. S/109, 2/10, 4/94,
4/100 and 5/6 are caught by the cases, admission, registers and dr runs,
and every draw meets both bars (run record *019 Mutant survivors at 16
members*).

8 Release 2.0
=============

Release 2.0 is the derivative of section 7, signed off from a clean
clone. The findings below came from reading the derivative's first full
pass (run record *017 First pass at 16 members*), its records and
configuration, its floorplan and its pictures, without a flow run.

======  ======================================  ========  ========================================  ==============================
ID      Failing case                            Severity  Fix, or reason for none                   Covered by
======  ======================================  ========  ========================================  ==============================
R2-1    The derivative answers IDCODE           Major     IDCODE 0x1B0A6001, a part number of its   bench runs bist and resets and
        0x1B0A5001, as releases 1.0 and 1.1               own (0xB0A6), since a tester takes the    the BIST simulation of the
        do, while its 16 chains hold 688 to               pattern set by IDCODE. The one RTL        final netlist read the new
        689 bits against 585 to 587. A tester             change after the freeze, given in the     value; both failed when made
        that chooses patterns by IDCODE                   specification's freeze note and the TAP   to expect the old one. The
        shifts the wrong lengths into one of              description, section 4.1. Release 1.0's   flow, the equivalence checks
        the parts.                                        copy keeps its value.                     and the whole sign-off ran
                                                                                                    again (runs 022 and 023)

R2-2    The release digests' source is not      Major     Run 018 gives the digests' source, the    Run 018; ``make signoff-1.1``
        shown, and release 1.1 had not been               sign-off reports of runs 011 and 013,     and ``make release-rebuild-
        signed off since the derivative                   and what they show. Release 1.1 is        check`` in the release run
        changed the own checks that its                   signed off again from the release clone.  (run 023)
        sign-off target runs.

R2-3    Five mutants that a run can reach       Minor     Runs extended from the specification.     cases, admission, registers
        survive every run: S/109 (bank 4's                ``cases`` merges a buffered lane 0 and    and dr; the mutant checks at
        buffer match held at 1), 2/10 (bit 5              meets a buffered word with a write to     the sign-off draw and seeds 1
        of queue 78's pending count at                    another in every bank, ``admission``      to 5, each over both bars (run
        admission), 4/94 (a write of any                  holds 33 descriptors in every queue,      record *019 Mutant survivors
        region at index q also writes                     ``registers`` writes every read-only      at 16 members*)
        ``LIMIT[q]``), 4/100 (a refill flag               index and reads back every quantum and
        registered in the refill cycle) and               limit, and ``dr`` times every queue's
        5/6 (bit 15 of bank 6's buffered lane             refills. The bench keeps 12 runs
        0 inverted at the merge).                         (27.1 s).

R2-4    Two run records name the equivalence    Minor     The records speak of the equivalence      --
        checker's tool, and one holds its                 check, and the tool's verdict line left
        verdict line.                                     the excerpt for a sentence.

R2-5    The cells by unit of the                Minor     ``make unit-cells`` counts them from the  Run record *021 Own timing
        specification, section 4.7, came from             synthesized netlist, fails on a cell      session*
        a search outside the project and could            that no unit takes, and its rows add up
        not be renewed or checked.                        to the netlist. Section 4.7 quotes it
                                                          beside run 015's split.

R2-6    The own timing session reads the        Minor     The cause is the SPEF. The own session    Run record *021 Own timing
        worst path about 16 ps below sign-off             reads the hand-off SPEF of the layout     session*
        (+132.5 against +148.3 ps on run 017),            tool's extraction, with 9.4% more wire
        on both releases and the derivative.              capacitance than sign-off's extraction;
        A SPEF that annotates one net, or one             with sign-off's SPEF the gap is 0.3 ps.
        from before the finishing stage, also             It is kept as a setup-pessimistic model,
        gave figures.                                     and the integration notes, section 12,
                                                          give its offsets. Every own timing
                                                          session now fails unless each loaded
                                                          driver is fully annotated.

R2-7    No coverage ran below 16 members,       Minor     Coverage run once at 8 members as a       Run record *020 Coverage at 8
        so nothing showed that the bench                  record: 861 of 872 lines and 421 of 429   members*
        reaches the same code at 8.                       branches, with the same uncovered lines
                                                          and branches as at 16 members.
======  ======================================  ========  ========================================  ==============================

9 ECO 2, release 2.1
====================

ECO 2 adds ``BP_CLASS_ENABLE`` at 0x660 to release 2.0 in metal alone, on
its routed database, so that a peer's XOFF stops only the classes that
software enables. Release 2.1 is the ECO's final database. The plan of
the change was given with the requirements, the rest of the plan and
release 2.0 as it landed to a reviewer with no part in it, who worked
cases through it and recomputed its budgets in the same way as for the
first plan. Its findings and their fixes are below, followed by two
items of the release, R21-1 and R21-2. The runs named are those of the
ECO, namely the bench of the patched RTL (run 024), the mapping and
layout (run 025) and the release run of release 2.1 (run 027), which
gave SIGNOFF PASS.

======  ======================================  ========  ========================================  ==============================
ID      Failing case                            Severity  Fix, or reason for none                   Covered by
======  ======================================  ========  ========================================  ==============================
ECO2-1  The class gate drops XON or keeps the   Serious   Class c is selected when its mask bit is  Run 024 (XON to a disabled
        refresh. With ``BP_TICK`` at 0 and                1 and either its enable bit is 1 or its   class with ``BP_TICK`` at 0, a
        queue 46 (member 5, class 6) in XOFF,             state bit is XON, before the message      refreshed XOFF timing out on a
        software writes 0xBF and the peer                 register. The RTL patch has that form     disabled class), the planted
        sends XON. A select gated by the                  too, because the equivalence check        fault of ECO2-7, caught again
        enable alone drops that XON, and the              compares the register's next state.       in run 027
        queue is never granted again. A gate
        on the flag update alone still reloads
        the timer, so a peer that repeats XOFF
        every 4,096 cycles, inside the
        shortest timeout of 7,168, holds the
        queue as release 2.0 does.

ECO2-2  Copied cones overrun the spares. ECO    Serious   Edits at single points: the decode of     The ECO record, with the
        1's patch on all layers copied the                word 24, the next state of each enable    spares taken by island,
        read cones of the control words for               bit with its reset, one OR term at each   written before the layout (run
        its one new word, about 150 of its 212            read data bit, the class gates and the    025)
        cells. Eight such cones built from the            two IDCODE bits, about 45 gates and 8
        spare kinds need about 150 to 250                 flip-flops. A mapping that would need a
        gates, and the four islands by the                copied cone fails and names it.
        register bank hold 84.

ECO2-3  The project's spare and chain scripts   Serious   Both scripts read the ECO record's list   Run 025: the chain order and
        reject a taken spare. The spare                   of taken spares. Release 2.1's spare      read-back seen to fail with a
        read-back wants every ``spare_*``                 list marks those as used, and every       taken spare left off the
        input on its tie and every spare in               other spare is checked as before.         record; the read-back of the
        the list, and the chain order lists               Earlier releases sign off again from the  ECO's views with its 201 taken
        every spare flip-flop as unchained, so            release clone, because scripts that they  spares (run 027); releases
        release 2.1's read-back fails on the              run changed.                              1.0, 1.1 and 2.0 signed off
        eight registers and its chain view                                                          again (run 027)
        lists them twice.

ECO2-4  The configuration's name did not match  Serious   The configuration is                      The lock check in CI
        the locked limits. The plan first                 ``signoff/boarfish_voq_eco2.toml``, with
        named it ``boarfish_voq_m16_eco1``,               the build folder
        while the lock holds the limits                   ``build/boarfish_voq_eco2/``.
        ``boarfish_voq_eco2.limits.toml`` in
        ``signoff/``, so the configuration
        would fail the lock check when it
        first landed.

ECO2-5  The chain nearest the register bank     Minor     Each enable register is cut in between    The chain check and the scan
        can be in its ``hclk`` segment. Chain             two ``clk`` registers, never in the       shift simulation of the ECO's
        15 ends with the AHB-Lite slave's 87              ``hclk`` segment, with at most two on     final netlist (run 025, 688
        ``hclk`` registers beside the register            one chain, so the longest chain holds at  to 690; run 027, 11,571 bits)
        bank, and a ``clk`` register cut in               most 691 registers against 688.
        among them makes two domain changes,
        while no spare kind is a lockup latch.

ECO2-6  Release 2.0 can't be rebuilt byte for   Minor     The full digest from a rebuild at         The release rebuild check with
        byte. Run 023 records only the first              f88f391 whose digest begins as run 023's  three DEFs, all equal (run 027)
        digits of its final DEF's digest, and             is committed (R21-1).
        the committed digests are those of
        releases 1.0 and 1.1.

ECO2-7  The planted fault can fail for the      Minor     The fault is planted as a change of the   The faults check, failing at
        wrong reason. The XON fault lies in               ECO's RTL patch, and the run record       ``run/test=class_xon`` (run
        lines that the ECO's patch adds, so               shows that the item that fails is the     024)
        planted in ``rtl/`` it stops the patch            XON case.
        from applying, and the bench fails
        without any test seeing an XON
        dropped.

R21-1   Release 2.0's final DEF is not in the   Minor     Release 2.0's final DEF joins the         The release rebuild check with
        rebuild check. A change of a shared               rebuild check with its full SHA-256       three DEFs, all equal (run 027)
        flow script for ECO 2 could then move             digest, given below the table, from a
        release 2.0's database unseen, and the            rebuild of run 023's commit f88f391.
        ECO would start from a database that
        its release no longer builds.

R21-2   The specification's cell budget by      Minor     The budget of each unit is the target's   ``make unit-cells`` on release
        unit (section 4.7) came from run 015's            count on release 2.0's synthesized        2.0's synthesized netlist
        split, made by a search that is not in            netlist with about 5% of room, and the    (51,829 cells, rows adding up
        the project, and ``make unit-cells``              total stays at 54,500. The target         to the netlist)
        doesn't reproduce it. Under the                   assigns cells by the instance names that
        generated split the memory wrappers               synthesis keeps. No logic was added or
        stood 1,543 cells over their budget               removed.
        and the test unit 1,387 under, so the
        budget could be neither checked nor
        renewed.
======  ======================================  ========  ========================================  ==============================

The full SHA-256 digest of release 2.0's final DEF (R21-1), from the
rebuild at f88f391 whose digest begins as run 023's, is below.

    adc28c2a11f13c808729cf313de95e2ec114eb447eae52ccc82b474b4ab9c0c7

The review also checked the following and found them sound: 0x660 as
word 24 of the control region, reading 0 on release 2.0, the reset
value, the write's window, the need for XON with ``BP_TICK`` at 0 and
the timers under the gate of ECO2-1, the absence of a new crossing (the
read data stays behind the qualified acknowledge), the spare flip-flops
on leaves of the ungated core clock, so that the clock tree is kept,
chains of at most 697 registers against 688 (1.3%) even with all eight
on one chain, the IDCODE change in bits 28 and 29 alone at the 20 ns
TCK period in the two south islands, the class gates in the three east
islands, about 40 hold buffers against 120 in the north band, the
configuration's keep list, which rightly leaves out the netlist and the
logic, and its goals of no cell added or removed, which match the rule
that a replaced gate stays in place.

10 Speed grade, release 3.0
===========================

Release 3.0 runs the core clock at 1 GHz with release 2.1's function
and release 2.0's outline and pins. The plan of the speed grade and the
1 GHz part's limits were given with the requirements, the rest of the
plan and the project as release 2.1 left it to one reviewer with no
part in them, who hunted failures against the budgets and at limits,
errors and mode changes, and recomputed the shift of every watched path
to 1 GHz. The findings and their fixes are below. The runs named are
the freeze of the released parts with its rebuild checks (run 029), the
testbench made ready for any core clock (run 030), the first
placement of the unchanged RTL at 1 GHz (run 028) and its first full
pass through sign-off (run 031).

======  ======================================  ========  ========================================  ==============================
ID      Failing case                            Severity  Fix, or reason for none                   Covered by
======  ======================================  ========  ========================================  ==============================
SG-1    The released parts read the main        Serious   Before the first 1 GHz edit, releases     Run 029: the rebuild check of
        line's constraints and flow settings.             1.0 and 2.0 got their own constraints,    four DEFs at the freezing
        The 800 MHz period stands as literals             layout settings and design description    commit 012fa5c and again at
        in the clock and crossing                         under ``releases/``, every release        9f3c62f, all equal. Run 036:
        constraints, and the release tree                 target runs on a copy of its folder,      the four equal again, and
        script copies the main line's                     and synthesis of a release maps to LVT    releases 2.1, 2.0, 1.1 and 1.0
        ``constraints/`` and settings. Once               alone. The rebuild check compares four    signed off again with the
        the main line says 1,000 ps, no                   DEFs, release 2.1's against the full      release bars, each SIGNOFF PASS
        released DEF matches its digest, and a            digest of run 027's rebuild of dd6ec9a.
        re-sign-off times release 2.0 at about
        -91 ps, 2.1 at -182, 1.1 at -174 and
        1.0 at -105; keeping 1,250 in the SDC
        fails the 1 GHz part's SDC check.

SG-2    The bench top, left open, holds every   Serious   The bench is made ready for any clock     The lock check, which holds
        cycle bound of the testbench, and its             first, and the whole testbench is then    every file of ``tb/`` from the
        latency bound is 11 rather than the               locked before any timing change of the    next job on, and the latency
        RTL's 8 or 9. Registering the member              RTL. The 1 GHz part's latency goal is 9   goal in every sign-off of
        arbiters' winners adds a frame, and               cycles, the specification's RTL figure.   ``boarfish_voq_1g`` (8 cycles
        latency goes from 8 to 10 cycles while                                                      in runs 030 to 032)
        both the bench's bound and the
        requirement's 11 still pass.

SG-3    The netlist benches hard-code 800 MHz.  Serious   The BIST and unknown-output benches and   Run 030: the BIST and
        The BIST and unknown-output benches of            their TAP include take the three clock    unknown-output simulations at
        the final netlist run ``clk`` at                  periods and the IDCODE from the design    1 GHz, 400 MHz and 50 MHz
        1.25 ns and TCK at 16 core cycles, so             description before the testbench is       on run 028's stitched netlist.
        release 3.0's BIST would be shown at              locked.                                   Run 031: the same runs on the
        release 2.0's clocks, and a locked                                                          final netlist (BIST in 24,330
        file can't be mended.                                                                       cycles, 0x3B0A6001 read)

SG-4    A refill spread into the odd cycle      Serious   A restructured refill computes its        Run 030: the refill-and-charge
        meets the length charge. A queue, the             condition in the odd cycle from           case, seen to fail on an RTL
        last with a positive deficit in its               registered flags and still writes every   copy that loses one of the two
        class, granted at g and g+2 is charged            deficit in the even cycle, or the merged  updates. The refill did not
        at g+4 and g+6. A refill decided at               update is budgeted. A case in which a     change (run 031), so the
        g+5 and applied in g+6 meets the                  refill meets a charge is added to the     pipeline model stands
        second charge on the same deficit, and            bench before the lock.
        either every update becomes a
        three-operand add on the path being
        shortened or one update is lost.

SG-5    The workload offers 3,725 enqueues in   Minor     The specification (section 13.5) and the  The power and IR checks of
        10,000 cycles at any period, line rate            integration notes (section 13.1) say      ``boarfish_voq_1g`` (run 031:
        at 800 MHz and 372.5 Mpps at 1 GHz,               that the 1 GHz part's power and IR are    111.0 mW, 1.91% and 1.77%),
        while the macro powers were scaled as             measured at 372.5 Mpps offered with the   and those documents
        if the accesses grew with the clock.              macro powers scaled by the clock, and
        Power and IR are then above line rate,            that both are upper bounds.
        on the safe side, but not the peak
        workload's.
======  ======================================  ========  ========================================  ==============================

The review also checked the following and found them sound: the shift
of 242.5 ps for each path at 1 GHz and the link-follow loop's read
budget of 730 ps (about +71 ps left on release 2.0's placement), the
port budgets left inside the block (470, 345, 370 and 290 ps, thin on
the dequeue outputs and on backpressure with the class gate in), the
crossings at 2.5:1, whose cycle-counted bounds only shrink and whose
held-data bounds stay safe, the BIST sequence at 20:1 (about 27,200 of
50,000 cycles), insertion delay and skew (261.4 and 56.1 ps at
800 MHz), IR headroom (about 1.9% against 2.4%), the throughput figure,
which the bench computes from the clock period, and the new IDCODE
reaching every bench through the open files.

10.1 Enqueue port after the RTL freeze
--------------------------------------

The enqueue port's ready was changed after release 3.0's RTL freeze
(run 034), because under a held offer it let two requests wait ahead of
each new one. Ready now falls for the cycle after a handshake in an even
cycle of the frame, and the skid buffer has one entry. The change was
given with the requirements, the specification's sections 2 and 13 and
the interface's sections 3, 6.3, 8, 9 and 10 to one reviewer with no
part in it, who simulated the queue engine and the block on the new and
the old RTL with a bench of the reviewer's own and the project's
``port_cycles`` bench. The findings and their fixes are below.

======  ======================================  ========  ========================================  ==============================
ID      Failing case                            Severity  Fix, or reason for none                   Covered by
======  ======================================  ========  ========================================  ==============================
EP-1    ``make path-figures``, part of          Serious   The admission path starts at the          ``make path-figures`` on run
        ``make signoff``, watched the                     registers that feed the enqueue           034's layout (+66.9 ps), and
        admission path from the skid buffer's             candidate, with or without a skid         ``make signoff`` in run 034
        count, which the changed netlist no               count, as the path groups do.
        longer has, so it would stop with no
        register to start from and fail the
        sign-off target.

EP-2    ``enq_ready`` is still high in the      Minor     None in the RTL: ``enq_ready`` is         The reviewer's engine bench
        first cycle of BIST mode or of a link             registered, and BIST and a link error     (request taken in the cycle in
        error. A request waits in the skid                end only with a core reset, which drops   which BIST mode rose), and
        entry, BIST mode rises and a second               both requests. Release 2.1's port takes   interface section 3.1 and
        request is taken, which overwrites the            the second request the same way. The      specification section 6
        first. Neither is decided or reported.            interface and the specification now
                                                          say that such a transfer is dropped
                                                          without a report.

EP-3    Sentences still gave the old port:      Minor     The documents now give the port as it     Documents only
        the RTL freeze at 58c3119, release                is, with releases 1.0 to 2.1 as the
        3.0 with release 2.1's cycle                      exception (interface section 3.1).
        behaviour at every port and no timing
        change, and the interface's scope as
        releases 2.0 and 2.1.
======  ======================================  ========  ========================================  ==============================

The review found these sound. Held offers starting in either cycle of
the frame took 200 enqueues in 398 and 399 cycles, every one decided at
h+1 or h+2. 12,000 cycles of random offers between 10% and 100%, with
offers withdrawn, gave 4,234 handshakes, 929 decided at h+1 and 3,305 at
h+2, in handshake order, each once, every report one cycle after its
decision, and ``enq_ready`` never low two cycles running under an offer.
The skid entry is never full when a request reaches the port register in
an even cycle outside a hold. A core reset in mid-burst clears both
registers, and the next 40 requests were decided normally. The even-cycle
uses of the candidate (tail state read, pending lookup, hazard stage) are
unchanged except for the multiplexer's select, and ``LIMIT`` and
``MEMBER_ENABLE`` writes are tied to the decision, so an earlier decision
changes no promised outcome. The old engine decided 397 of 400 held
offers later than h+2.


10.2 Mutants of release 3.0
---------------------------

The mutant check on release 3.0's RTL meets both bars at the sign-off
command's draw (run 036) and at seeds 1 to 5 (run 037). Every survivor
but those below is one that section 7.1 keeps, at the same place in the
RTL. The table holds the others.

==========  ================================================================================
Mutant      Reason it is kept, or the test that catches it
==========  ================================================================================
S/90        Inverts ``!take_skid`` in the skid flag's next state. After a skid request is
            decided in an even cycle the flag stays set for the odd cycle that follows,
            where nothing is decided, and clears before the next even cycle, because
            ``enq_ready`` was low in the cycle that would have filled the port register.
            The candidate then selects the old skid data in that odd cycle, which changes
            ``enq_refuse_data`` only while ``enq_refuse_valid`` is low. A skid request held
            by a hold is dropped either way, since only a core reset ends a hold. Not
            observable within the specification. Kept by argument, not by proof.
3/0         Holds ``state[0]`` at 0 in the AHB-Lite slave's ``complete_read``, which then
            also holds in the first cycle of an ERROR response. The read data register
            loads only while the previous read's acknowledge is still high, and then
            loads the data that it already holds. ``ahb_hrdata`` has no meaning in an
            ERROR response. Equivalent at the ports.
3/109       Takes a write to bank 6 that meets the word in the bank's write buffer as a
            miss. Two writes that meet reads of one word in consecutive cycles then drain
            the buffer into the macro in the cycle of a read of that word. Not kept: it is
            observable at the ports, since the same change in every bank fails four runs
            of the locked testbench in bank 0 (run 037), whose traffic doesn't bring two
            such meetings in bank 6. ``make link-buffer`` (in CI) catches it with a wrong
            link in bank 6 (``make link-buffer-fault``). It stays a survivor of the
            sign-off command's check, which runs only the locked testbench.
==========  ================================================================================
