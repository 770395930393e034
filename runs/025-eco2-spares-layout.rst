===============================================
Run 025: ECO 2 mapped onto spares and laid out
===============================================

ECO 2 (release 2.1, ``BP_CLASS_ENABLE``) was mapped onto release 2.0's
spare cells and laid out in metal on release 2.0's routed database in
the working tree, six times, and each database was judged by sign-off
runs of some checks and by the project's own checks. The start database
is release 2.0's final database as rebuilt at f88f391 (run 023's DEF,
digest adc28c2a...).

The commands were the ones below, with the sign-off command's ``--only``
runs each in its own folder.

::

    make eco2-spares          # mapping, proof, ECO record
    make eco2-handoff         # layout stage, views, GDS, picture
    signoff run signoff/boarfish_voq_eco2.toml --only frozen,structure,routing,placement,goals --out ...
    signoff run signoff/boarfish_voq_eco2.toml --only slack,electrical,clocks --out ...
    signoff run signoff/boarfish_voq_eco2.toml --only equiv,rtl,crossings,structure --out ...
    signoff run signoff/boarfish_voq_eco2.toml --only bench,size,placement,routing,constrained,exceptions,slack,power,electrical,frozen,goals,clocks --record --out ...
    make eco2-checks
    make eco2-mapping-fault

Mapping
=======

The mapping found 16 endpoints where the patched synthesis differs from
release 2.0's final netlist in simulation, and its proof added two more
that simulation had missed (read data bits whose term needs the decode
cycle and word 24 at once). All 18 have an edit point in
``eco/bp_class_enable_points.txt`` (eight read data registers, eight
message select registers, IDCODE bits 28 and 29), and every other shared
endpoint, 13,314 of them, was proved equal. The mapped netlist was then
proved equal to the patched synthesis at 13,340 endpoints. With the
class gate written on the enable alone (ECO2-1's first wrong form,
``tests/cases/eco2_points_enable_only.txt``), ``make eco2-mapping-fault``
saw the proof fail as it must:

::

    eco_spares: the mapped netlist differs from the patched synthesis at u_backpressure.message_select[0]$_DFF_P_/D
    eco2-mapping-fault: the wrong mapping failed its proof, as it must

Layouts
=======

The first mapping was synthesized for area and took 70 gates, 8
flip-flops and 27 buffers on nets over 80 um. Its layout routed clean,
moved no cell and passed the frozen check once the nets drawn again were
listed, but sign-off found setup missed by 179 ps at the enable
registers and 40 pins over the 320 ps slew limit:

::

    fail slew/func/SS: 40 pins over; worst spare_4_2/A 0.6014 ns (at most 0.32), spare_25_10/A 0.5976 ns (at most 0.32)
    fail capacitance/func/SS: 1 pins over; worst spare_15_1/QN 47.39 fF (at most 46.08)
    fail setup/func/SS: -0.17906 ns (at least 0), u_registers.core_address[1]$_DFFE_PP_/QN to spare_15_1/D; 8 of 23802 endpoints miss

The worst path ran through 16 cells that zigzagged between islands 14,
15, 22, 19 and 4, because the decode was built for area and each gate was
placed once, by the pins of release cells alone, and weak spare gates
drove nets of up to 100 um. The second mapping is timed for depth at
300 ps, moves each gate and register four times to the free spare
nearest every other pin on its nets, and buffers every net longer than
40 um with a chain of spare buffers, one for each 40 um, to each cluster
of far loads. It took 77 gates, 8 flip-flops and 85 buffers, 170 spares
in all. Electrical then passed, and setup improved to -75.5 ps on four
endpoints:

::

    PASS  frozen       26 of 26 items passed, 429 s
    PASS  electrical   25 of 25 items passed, 748 s
    FAIL  slack        94 of 96 items passed, 752 s
            fail setup/func/SS: -0.075519 ns (at least 0), u_registers.core_address[1]$_DFFE_PP_/QN to spare_7_1/D; 4 of 23802 endpoints miss, by 0.1312 ns in all

The second database's worst path ran from the address registers in the
north band down to the write data multiplexer in island 5 and back up
to island 19, because the gate that ORs the core reset into each enable
bit was drawn towards the reset's net, whose pins spread over the die.
Four more mappings followed, each judged by ``--only slack,electrical``:

=====  =====================================================  ==============================================
Pass   Change                                                 Sign-off
=====  =====================================================  ==============================================
3      Each net counts once in a gate's place, by the mean    -37.4 ps, ``bp_data[6]`` to
       of its other pins                                      ``message_select[2]``: the class gate of bit
                                                              2 got an AOI21 of island 13, 90 um south,
                                                              because islands 17, 21 and 25 hold six
4      Six class gates on AOI21 cells and two on NAND2 cells  -80.6 ps, ``core_address[2]`` to
       (a group may name its own spare kinds), all in         ``control_read[5]``: the read-back OR term
       islands 17, 21 and 25; buffer span 32 um               stood 80 um from its read register
5      Gates on the path from an endpoint's own net to the    Setup +61.2 ps, hold +8.8 ps; 5 pins of
       endpoint stand by the endpoint; a spare gate drives    the net of enable bit 5 over the slew limit
       at most four loads                                     (0.353 ns), driven by the register itself
6      Each new register drives a spare buffer beside it      slack and electrical pass: setup +61.0 ps,
       that carries its functional loads                      hold +8.8 ps
=====  =====================================================  ==============================================

The sixth mapping is the one kept. It takes 79 gates, 8 flip-flops and
112 buffers, and the layout put 2 more spare buffers in series for hold,
both on the scan input that a new register now drives (5.8 ps and -7.9
ps at the layout's estimate). The ECO record gives 269 nets new pins and
199 tie nets cut, 468 nets, from which the configuration bounds the nets
drawn again by 1,176; the layout drew 559 again (468 of the record, 4
of the hold buffers and 87 beside them), and the frozen table lists
them. The new registers sit on chains 3, 5, 7, 8 and 11, which hold 688
to 690 registers.

Each layout kept every start cell in place and size (0 added, removed,
resized or moved) and routed with no violation. The last layout gave
the figures below; release 2.0's are run 023's.

=============================  ===================  =====================
Figure                         Release 2.0 (023)    ECO 2, last layout
=============================  ===================  =====================
Setup, slow corner             +151.7 ps            +61.0 ps
Hold, all corners              +8.8 ps              +8.8 ps
Chains                         688 to 689           688 to 690
Registers on chains            11,013               11,021
Spares taken                   0                    201 of 858
Nets with new pins             --                   468 (269 and 199 ties)
Nets drawn again               --                   559 (at most 1,176)
Cells added, removed, moved    --                   0, 0, 0
=============================  ===================  =====================

Setup fell from +151.7 ps to +61.0 ps. The worst path is now ECO 2's
own: spare gates of the smallest size, buffered every 32 um, carry the
decode of word 24 and the enable bits across the north and west bands,
where release 2.0 placed the register logic that they join.

Own checks and read-back
========================

On the second database the project's own checks passed: clock insertion
261.7 ps and skew 56.1 ps, SLVT 1.0%, hold buffers 3.85%, densities, the
chain check (688 to 690, 0.29%), the scan shift of every chain, the BIST
simulation through the TAP reading 0x2B0A6001, the four injected faults
and the four-state check. Made to expect release 2.0's IDCODE (its
testbench in place of the patched one), the BIST simulation of the ECO
netlist failed as it must::

    BIST FAIL at 870.0 ns: IDCODE read 2b0a6001, expected 1b0a6001

On the last database the read-back of the views passed (10 of 10, the
spare list with 201 taken spares marked used among them), the abstract
LEF kept release 2.0's 324 pins and outline, and with one taken spare
left off the record the spare read-back failed as it must::

    spares:            spare_15_1: marked used in the list, not on the record  differs
    spares:            spare_15_1: taken but not on the record  differs

The sign-off command's equivalence check passed on the second database
(6 of 6). Its RTL check ran out of memory when four jobs shared the
machine and gave no verdict.

Not run
=======

No whole sign-off of the ECO configuration ran here, so drc, lvs, ir,
coverage, mutants, gatesim and rtl have no verdict on an ECO database in
this run; the release run judges them.
