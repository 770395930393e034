=====================
013 Release 1.1 run
=====================

Release 1.1 is commit a7e4ba4: release 1.0 with ECO 1, the member
admission enable. It was cloned into a folder of its own, with an empty
build folder and an empty home folder, and ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` rebuilt release 1.0's database from the locked
RTL, derived and applied ECO 1, wrote the hand-off views and ran the
whole sign-off command on the configuration ``boarfish_voq_eco1``, then
the project's own checks, the equivalence of the ECO's netlist with the
patched RTL, the read-back of every view and the clock and port figures.
Nothing in that clone was edited during the run, which took 63 minutes.
Both final DEFs, release 1.0's and the ECO's, equal byte for byte the
ones built in the working tree at the same commit.

The request
===========

When a stack member leaves the stack, software must stop new
descriptors to its eight queues while they drain, and admit them again
when it returns. Release 1.0 admits every enqueue to a member below
``MEMBERS``. ECO 1 adds ``MEMBER_ENABLE`` at 0x63C (reset to 0x1FFF by
the core reset); an enqueue to a disabled member is refused with reason
3 and counted in ``REFUSE_QUEUE_COUNT``, and the member's queues drain as
before. No port changes.

The patch
=========

``eco/member_enable_rtl.patch`` adds the register in the registers unit
(13 bits, the bits at and above ``MEMBERS`` read 0), its read at index
15 of the control region, and the disabled check beside the range check
in the enqueue unit. ``eco/member_enable_tb.patch`` adds the cases of
the design review, section 6, to five existing runs of the testbench
and models the register in the scoreboard.

Cones
=====

``scripts/eco_cones.py`` compared the synthesis of the patched RTL (45,116
cells) with release 1.0's final netlist. Before the patch, 90 endpoints
differed in simulation. The record (``build/boarfish_voq_eco1/cones/record.txt``)
gives::

    point _018309_ gate eco1_fix_0 AND2 with inverted operand cells 14 loads_moved 7 endpoints_mended 74
    point _018311_ gate eco1_fix_1 OR2 cells 1 loads_moved 3 endpoints_mended 2
    endpoint u_queue_engine.refuse_queue$_SDFF_PP0_/D cone 1
    endpoint u_registers.control_read[0]$_DFFE_PP_/D cone 33
    ...  (control_read[1] to [12], 4 to 29 cells each)
    cells_added 212
    cells_removed 117
    pins_rewired 24
    nets_touched 615
    proof: equal at 11601 endpoints between registers after 3 counterexamples

The admission net is rebuilt as the old net AND NOT the enable bit of
the candidate's member, and one refusal reason net as the old net OR
that bit; the 13 control read registers and ``refuse_queue`` get their
whole cones. The 117 removed gates are the old gates that these cones
replace, listed in the configuration's ``[frozen]`` exceptions.

Layout
======

``flow/functional_eco.tcl`` placed the 212 cells beside their loads with
every start cell locked, hung the 13 enable registers on the leaves of
the core clock tree of their nearest registers, and stitched them two to
a chain into chains 8 to 14, at most 21.3 um from their successors. Repair
ran with every start cell dont-touch: it upsized one new gate for setup
and added 64 hold buffers, on the new scan and data paths. The router
took up 643 nets with their wires destroyed and finished with no
violation::

    ECO: 276 cells added, 117 removed, 0 resized, 0 moved, 643 nets routed again

Sign-off
========

The sign-off command gave SIGNOFF PASS, 29 checks passed and 5 not
applicable::

    PASS  frozen       7 of 7 items passed, 414 s
    PASS  slack        96 of 96 items passed, 660 s
    PASS  equiv        6 of 6 items passed, 846 s
    PASS  rtl          6 of 6 items passed
    PASS  mutants      2 of 2 items passed, 1914 s
    PASS  ir           2 of 2 items passed
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS boarfish_voq_eco1: 29 passed; not applicable: antenna,
             rebuilt, levels, faults, record

The frozen check found no change to the ports, pins, pin order, outline,
placement or clock tree beyond the listed exceptions, and no listed name
that matches no change. The ECO's goals:

=================  =======  ===========================================
Figure             Run 013  Bound, from the ECO record before the run
=================  =======  ===========================================
cells_moved        0        0
cells_resized      0        0
cells_removed      117      117, the patch's removed gates
cells_added        276      424, the patch's 212 cells and one buffer each
nets_rerouted      805      1,308, twice the 615 touched nets and three
                            more for each new register
=================  =======  ===========================================

Before and after
================

The figures are the sign-off command's unless marked as the project's
own check.

=====================================  ===================  =====================  =====================
Figure                                 Limit                Release 1.0 (run 011)  Release 1.1 (run 013)
=====================================  ===================  =====================  =====================
Setup, slow corner                     0                    +137.8 ps              +68.9 ps
Hold, fast corner                      0                    +8.8 ps                +8.8 ps
IR drop VDD, VSS                       2.4%                 1.53%, 1.56%           1.53%, 1.56%
Power, workload                        --                   86.6 mW                86.6 mW
Router violations, DRC, LVS            none                 0, pass, pass          0, pass, pass
Coverage, lines and branches           90%                  98.4%, 95.3%           98.4%, 95.3%
Mutants, all and control               85%, 70%             93.3%, 85.0%           93.3%, 85.0%
Synthesized cells                      72,000               44,938                 45,116
Placed cells                           about 48,000         52,952                 53,111
Clock insertion, own check             350 ps               259.9 ps               259.9 ps
Clock skew, own check                  80 ps                52.0 ps                52.0 ps
SLVT share, own check                  32%                  2.7%                   2.6%
Hold buffers, own check                under 8%             4.16%                  4.21%
Densest region, own check              60%                  45.8%                  45.8%
Scan chains, own check                 16, within 2%        585 to 586             585 to 587
Capture hold, either clock 60 ps late  0                    +25.8 ps               +29.3 ps
=====================================  ===================  =====================  =====================

Setup lost 68.9 ps. The worst path now runs from the skid buffer's
count (``fifo_count[1]``) through the admission decision and the rebuilt
admission net to the free count (``free_count[8]``), and the next ones
end at the free count and the scheduler's ready flags; in release 1.0 the scheduler path from grant to
deficit refill was the worst at +137.8 ps. Run 012 gives how the margin
of the ECO's repair was set. The ``mbist`` mode, which times the same
paths with different case analysis, reads +138.0 ps.

Own checks and netlist simulations
==================================

Every own check passed on the ECO database::

    clock_insertion_ps  259.9  limit 350.0  PASS
    clock_skew_ps        52.0  limit  80.0  PASS  ... CRPR 7.1 ps
    slvt_share_pct 2.6 (limit 32): PASS
    hold_buffer_area_pct 4.21 (4087 buffers, 338.4 um2; limit under 8): PASS
    region_density (limit 60% of free area): PASS
    scan chains: passed (0 rules failed)
    capture_skew: PASS
    SCAN PASS: 16 chains of 585 to 587 registers, 9918 bits checked
    BIST PASS: 12 macros done and passing in 23944 core cycles
    BIST FAULTS PASS: 4 fault windows failed exactly their macros, then
        12 macros passed in 23295 core cycles
    XCHECK PASS
    handoff-readback: passed

The equivalence check of the ECO's final netlist against the patched RTL
ended with exit 0, equivalent.

Hand-off views
==============

All views lie in ``build/boarfish_voq_eco1/views/`` under the names of
release 1.0's. The read-back found every sampled port arc of both
Liberty views within 3.7 ps of the database, the LEF and GDS of the
die's size, the netlist equal to the database without taps and fill, and
the chain order equal to the ECO's stitched order.

Not checked
===========

The check that the abstract view keeps release 1.0's pins
(``make eco1-lef-pins``) was added after the release commit; it was run
on this run's views afterwards and passed (324 pins and the outline equal
to release 1.0's). The record check compared nothing, because this run
wrote the configuration's rows into ``runs/signoff.csv``. ``make model``
was not run again, since the ECO changes neither the message protocol nor
the pipeline that the models hold. The hand mutants of the new logic
(design review, section 6.1) were run in the simulator, outside this run.
