==================================
012 ECO 1, first ECO databases
==================================

ECO 1 adds the member admission enable of release 1.1 (the register
``MEMBER_ENABLE`` at 0x63C and refusal reason 3 for a disabled member)
to release 1.0's routed database. The RTL change is
``eco/member_enable_rtl.patch``. Its synthesis with the release's
settings is compared with release 1.0's final netlist by
``scripts/eco_cones.py``, and ``flow/functional_eco.tcl`` applies the
result to ``build/boarfish_voq/final/final.odb``. This record covers the
first ECO databases, built in the working tree at commits 26d2a08 and
09c75ce, and the sign-off runs with ``--only`` that judged them. Run 013
is the release run.

First database: a patch that simulation alone had accepted
==========================================================

The first version of the script reused every start net whose values
matched a new net's over 2,048 random patterns, and checked the patch
by simulating both netlists at every endpoint. One rebuilt net (the old
admission net OR a net of the new enable logic) mended 77 of the 89
endpoints that differed, and the twelve control read registers got
their cones copied: 151 cells added, 108 removed. On that database the
sign-off command passed frozen, slack, crossings, structure and the
layout and deck checks, but not equivalence::

    FAIL  equiv        5 of 6 items passed, 2267 s
            fail registers: 16 of 9489 registers' next states differ from the
            synthesised netlist: u_queue_engine.enq_refuse_reason[1],
            u_queue_engine.refuse_empty, u_registers.control_read[12],
            u_registers.member_enable[0], u_registers.member_enable[10] and 11 more

Each of these differences needs a value that random patterns hardly
ever draw: a write to the control word 0x63C (ten address bits and the
handshake state), or an empty free list (13 bits at zero). The script
had reused nearly constant start nets for decodes that they were not,
and its simulation never saw the difference. The project's equivalence
check found the same database not equivalent to the patched
RTL (exit 1), which is the bad input that it was seen to fail on.

Fix
---

The script now reuses no net whose values are within 32 patterns of a
constant, proves the patched netlist equal to the new one between
registers with yosys-abc's ``cec``, and adds each counterexample to the
simulation as a lane of its own before deriving the patch again. Three
counterexamples, at ``control_read[12]``, ``member_enable[0]`` and
``enq_refuse_reason[1]``, gave a proof at 11,601 endpoints. The patch
then holds two rebuilt nets and 14 copied cones:

==============================================  ===========  ================
Rebuilt net or copied cone                      Loads moved  Endpoints mended
==============================================  ===========  ================
Admission net AND NOT (member disabled)         7            74
Refusal reason net OR (member disabled)         3            2
Data cones of the 13 enable registers           --           --
Whole cones of ``control_read[0..12]`` and      --           14
``refuse_queue``
==============================================  ===========  ================

That is 212 cells added (13 registers), 117 removed and 24 pins rewired.
On the second database the sign-off command passed ``equiv`` (6 of 6),
``rtl`` (6 of 6), ``frozen`` (7 of 7) and ``slack``, and the equivalence
check proved the final netlist equivalent to the patched RTL.

Setup margin
============

The same run read the worst setup slack at +42.4 ps, against +137.8 ps
in release 1.0: the path from ``fifo_count`` through the admission
decision now passes the rebuilt admission net, whose AND gate drove
seven loads with 17.7 fF in 75 ps. The ECO's repair ran with a setup
margin of 20 ps and left it. With the release's margin of 100 ps, repair
upsized that gate (one cell, its own estimate going from +66.3 to
+101.3 ps), and the sign-off command's slack check read +68.9 ps.

==============================  ===========  ===========  ===========
Figure                          Release 1.0  First ECO    Second ECO,
                                (run 011)                 margin 100
==============================  ===========  ===========  ===========
Setup, worst (ps)               +137.8       +42.4        +68.9
Hold, worst (ps)                +8.8         +8.8         +8.8
Cells added by the patch        --           151          212
Start cells removed             --           108          117
Registers whose next state      --           16           0
differs (sign-off ``equiv``)
==============================  ===========  ===========  ===========

Not checked
===========

These databases were built in the working tree and were not signed off
as a whole; run 013 is the release run from a clean clone.
