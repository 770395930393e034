===============================
009 Macro clock pins and skew
===============================

Run 007 measured 70.1 ps of core clock skew against the specification's
80 ps, with the clock pins of the link banks as the latest sinks. The
flow was run from synthesis to the final database twice at 13 members
with 8 threads, before and after the change below, and the project's
clock tree check read each final DEF with its extracted SPEF at the slow
corner. The first build (commit c254ec1, the committed flow with the TDO
enable) gave 61.4 ps, lower than run 007 but with the same latest sinks.

Cause
=====

The macros' clock pins are taken off the tree before it is built and
hung on it afterwards, each macro on a BUFx12 of its own driven from the
parent net of the nearest leaf buffer. A 1R1W macro has two clock pins
of 25 fF each, so its buffer drove 50 fF and the wire to both pins,
twice a leaf's load. Its delay was 75.5 ps against 44.6 to 53.0 ps for
the leaf buffers, and the link banks arrived at 260.5 to 268.8 ps, while
90% of the registers had arrived by 250.6 ps. The two descriptor
macros, with one clock pin each, arrived at 247.3 ps, inside the
registers' band, which confirms the load as the cause::

    clkbuf_3_1__f_clk/Y (BUFx12)   fanout 28   61.5 fF   71.2 ps   186.4
    clock_macro_9/Y (BUFx12)       fanout 2    50.4 fF   75.5 ps   261.9
    g_bank[6].u_bank.u_macro/rclk                          7.0 ps   268.8

Fix
===

Each macro clock pin now gets its own buffer beside it
(``flow/cts.tcl``), 22 buffers in place of 12. The router also left two
end-of-line violations on M5 in the first build after the change, and
the route stage now calls the detailed router again from its wires, up
to three times, which closed them in the second call.

=================================  ======================  ======================
Figure (slow corner, SPEF)         Before (c254ec1)        After
=================================  ======================  ======================
Insertion delay (ps)               268.8                   266.0
Skew with CRPR (ps)                61.4                    60.4
Latest sink                        Link bank 6 ``rclk``    Link write buffer
                                                           register of bank 3
Macro clock pins (ps)              247.3 to 268.8          246.3 to 258.8
Register pins, 10th to 90th (ps)   237.4 to 250.6          237.4 to 250.6
Earliest sink, early (ps)          199.7                   198.4
=================================  ======================  ======================

What is left
============

The macros are no longer the latest sinks. The remaining skew is the
tree builder's own balance and the derate. The builder reported a tree
of 222.4 to 244.4 ps (22.0 ps of skew) and, by the timer with the 5%
early and late derates, 56.0 ps between registers before any sink was
hung on the tree. The tree parts at its root buffer, so the common path
that CRPR credits is only about 7 ps long. Routing added about 7 ps to
the leaves beside the link columns, whose registers are now the latest.

A tighter limit for the tree builder (25 ps in place of 40) built the
same tree, since the builder keeps 37 ps back for what legalization and
routing may add and its tree was already at 22 ps. The limit was left at
40 ps. A longer common trunk would earn more CRPR credit, but a trunk
that the flow builds itself leaves the gated branches unbalanced, and
was not tried.

Not checked
===========

Only the clock tree check and the flow's own timing reports were read on
these two builds. The whole sign-off of this change is the closure run.
