.. ====================================================================
.. tap.rst    Boarfish-VOQ TAP instruction description
.. ====================================================================

=============================
Boarfish-VOQ TAP Instructions
=============================

1 Design
========

Boarfish-VOQ has an IEEE 1149.1 test access port that starts memory BIST on
its 12 macros and reads the result. This description is of release 2.1,
and releases 2.0, 1.1 and 1.0 differ from it only in the IDCODE (section
4.1). The TAP controller follows the standard state diagram, with a 4-bit
instruction register and the data registers below. The block has no boundary-scan register, so the boundary-scan
instructions are not provided and their codes select BYPASS.

The TAP runs on ``tck`` at up to 50 MHz. ``tms`` and ``tdi`` are sampled on
the rising edge of ``tck``, and ``tdo`` changes on the falling edge. Every
register shifts from ``tdi`` toward ``tdo``, bit 0 first out. The output
enable ``tdo_en`` is registered on the falling edge of ``tck`` with ``tdo``
and is high only while the controller is in Shift-IR or Shift-DR, so that the
chip can tri-state the TDO pad or chain TAPs. It goes low at once when
``trst_n`` is asserted. The value of ``tdo`` has no meaning while ``tdo_en``
is low. The TAP's flip-flops are not on the scan chains.

2 Reset
=======

``trst_n`` low puts the TAP in Test-Logic-Reset at once, with IDCODE in the
instruction register. After ``trst_n`` rises the TAP stays in
Test-Logic-Reset for the first two rising edges of ``tck``, and ``tms``
must be held high for them. From the third edge it follows ``tms``. Five
edges with ``tms`` high also reach Test-Logic-Reset from any state. A TAP
reset doesn't stop a BIST run or clear its results.

3 Instructions
==============

The instruction register captures 0001 in Capture-IR. The instructions are
below, and every code not listed selects BYPASS.

======  ================  =====================  =====
Code    Instruction       Data register          Bits
======  ================  =====================  =====
0001    IDCODE            Device identification  32
1000    MBIST_START       BIST start             1
1001    MBIST_STATUS      BIST status            25
1111    BYPASS            Bypass                 1
======  ================  =====================  =====

IDCODE is selected after reset, so a data scan straight after reset reads
the identification.

4 Data registers
================

4.1 IDCODE
----------

The identification register holds the value of its release, given
below with its fields.

=======  ==============  ===========  ===========  ===========
Bits     Field           Release 2.1  Release 2.0  Release 1.x
=======  ==============  ===========  ===========  ===========
[31:0]   Whole register  0x2B0A6001   0x1B0A6001   0x1B0A5001
[31:28]  Version         0x2          0x1          0x1
[27:12]  Part number     0xB0A6       0xB0A6       0xB0A5
[11:1]   Manufacturer    0x000        0x000        0x000
[0]      Fixed           1            1            1
=======  ==============  ===========  ===========  ===========

A tester chooses the scan pattern set by IDCODE. The derivative's 16
chains hold 688 to 689 bits in release 2.0 against 585 to 587 in release
1.x, so the derivative is a part of its own for test, with its own part
number. Release 2.1 is a revision of the derivative and keeps its part
number with version 2. Its eight new registers join the chains, so some
of its chains are longer than release 2.0's. They hold
688 to 690 bits: chains 3, 5, 7 and 8 hold 690, chains 0 to 2, 4 and
11 hold 689, and the others 688.

4.2 BYPASS
----------

The bypass register is one bit and captures 0.

4.3 MBIST_START
---------------

The start register is one bit and captures 0. Update-DR with a 1 in it
raises the start request, a level held for one TCK period. The request
crosses into the core clock, where its rising edge sets BIST mode, clears
the done bits and starts March C- on all 12 macros at once. BIST mode
follows the rising edge of ``tck`` that leaves Update-DR within 8 ``clk``
cycles, the bound given in *Boarfish-VOQ Interface*, section 9. Update-DR
with a 0 does nothing. A start during a run starts every macro again. BIST
mode ends only with a core reset.

4.4 MBIST_STATUS
----------------

The status register captures the BIST state in Capture-DR. Bits shifted in
are discarded. Its fields are below.

=======  ===========  =========================================================
Bits     Field        Meaning
=======  ===========  =========================================================
[11:0]   Done         Bit ``i`` is 1 once macro ``i`` has finished March C-
[23:12]  Fail         Bit ``12 + i`` is 1 if macro ``i`` failed
[24]     BIST mode    1 from the start until the next core reset
=======  ===========  =========================================================

The status bits of each macro are given below, with the macro's instance
in the netlist and the core cycles that March C- takes on it.

=====  ========  ========  =========================================================  ================  ===========
Index  Done bit  Fail bit  Instance                                                   Macro             Core cycles
=====  ========  ========  =========================================================  ================  ===========
0      0         12        ``u_queue_engine.u_link_memory.g_bank[0].u_bank.u_macro``  Link bank 0       1,280
1      1         13        ``u_queue_engine.u_link_memory.g_bank[1].u_bank.u_macro``  Link bank 1       1,280
2      2         14        ``u_queue_engine.u_link_memory.g_bank[2].u_bank.u_macro``  Link bank 2       1,280
3      3         15        ``u_queue_engine.u_link_memory.g_bank[3].u_bank.u_macro``  Link bank 3       1,280
4      4         16        ``u_queue_engine.u_link_memory.g_bank[4].u_bank.u_macro``  Link bank 4       1,280
5      5         17        ``u_queue_engine.u_link_memory.g_bank[5].u_bank.u_macro``  Link bank 5       1,280
6      6         18        ``u_queue_engine.u_link_memory.g_bank[6].u_bank.u_macro``  Link bank 6       1,280
7      7         19        ``u_queue_engine.u_link_memory.g_bank[7].u_bank.u_macro``  Link bank 7       1,280
8      8         20        ``u_queue_engine.u_head_state.u_macro``                    Head state        1,280
9      9         21        ``u_queue_engine.u_tail_state.u_macro``                    Tail state        1,280
10     10        22        ``u_queue_engine.g_descriptor[0].u_descriptor.u_macro``    Descriptor RAM 0  20,480
11     11        23        ``u_queue_engine.g_descriptor[1].u_descriptor.u_macro``    Descriptor RAM 1  20,480
=====  ========  ========  =========================================================  ================  ===========

Link bank ``b`` holds the links of descriptor indices whose bits [11:9] are
``b``, and descriptor RAM ``m`` the descriptors whose index bit 11 is ``m``.
The link banks and the head and tail state are ``fakeregfile_128x64`` macros,
the descriptor RAMs ``fakeram7_2048x39``. March C- takes ten operations a
word, each in its own cycle.

A run in which only macro ``i`` fails ends with 0x1000FFF plus bit
``12 + i``. Descriptor RAM 1 failing alone, for example, reads 0x1800FFF,
and 0x0800FFF after the core reset that ends BIST. The injected-fault run
of the final netlist (``make sim-bist-faults``) reads exactly these words
for a fault in descriptor RAM 1, link bank 5, the tail state and descriptor
RAM 0 in turn.

A fail bit is shown only while its done bit is 1. Each status bit crosses
from the core clock through its own synchronizer, and the TAP delays each
done bit by one more TCK cycle before it qualifies the fail bit. A fail bit
is set in the same core cycle as its done bit, so it has left its
synchronizer by the time the done bit is shown. A status read that shows a
done bit at 1 therefore holds that macro's final fail bit.

A start clears the done bits, so the fail bits are hidden until each macro
finishes again. A core reset alone or a TAP reset alone leaves the results
as they are. A core reset while ``trst_n`` is low, as at power-on, clears
them, so that the status never reads unknown. ``trst_n`` is therefore kept
high from the start until the status has been read after the core reset
that ends BIST.

5 BIST sequence
===============

The sequence below runs BIST and reads the result, starting from the release
of ``trst_n``. Each row is one rising edge of ``tck`` or a run of them, with
the values of ``tms`` and ``tdi`` at that edge and the state reached. An
instruction is shifted bit 0 first, and ``tdo`` is sampled at the rising
edge.

=====  ======  =====  ========  ==================  =============================================
Step   Edges   tms    tdi       State after         Note
=====  ======  =====  ========  ==================  =============================================
1      2       1      any       Test-Logic-Reset    Held after ``trst_n`` rises
2      1       0      any       Run-Test/Idle
3      1       1      any       Select-DR-Scan      Load MBIST_START (1000)
4      1       1      any       Select-IR-Scan
5      1       0      any       Capture-IR
6      1       0      any       Shift-IR            0001 captured
7      3       0      0, 0, 0   Shift-IR            IR bits 0 to 2. ``tdo`` gives 1, 0, 0
8      1       1      1         Exit1-IR            IR bit 3. ``tdo`` gives 0
9      1       1      any       Update-IR           MBIST_START selected on the falling edge
10     1       0      any       Run-Test/Idle
11     1       1      any       Select-DR-Scan      Shift a 1 into the start register
12     1       0      any       Capture-DR
13     1       0      any       Shift-DR
14     1       1      1         Exit1-DR
15     1       1      any       Update-DR
16     1       0      any       Run-Test/Idle       Start request raised for one TCK period
17     1,300   0      any       Run-Test/Idle       Wait for March C- (see below)
18     10      as 3   1, 0,     Run-Test/Idle       Load MBIST_STATUS (1001) as in steps 3 to 10
               to 10  0, 1
19     1       1      any       Select-DR-Scan      Read the status
20     1       0      any       Capture-DR
21     1       0      any       Shift-DR            Status captured
22     24      0      any       Shift-DR            ``tdo`` gives status bits 0 to 23
23     1       1      any       Exit1-DR            ``tdo`` gives status bit 24
24     1       1      any       Update-DR
25     1       0      any       Run-Test/Idle
=====  ======  =====  ========  ==================  =============================================

``tdo_en`` rises on the falling edge of ``tck`` after steps 6, 13 and 21,
and falls on the falling edge after steps 8, 14 and 23, so it is high at
exactly the rising edges at which ``tdo`` carries a register bit.

BIST has passed when the read gives every done bit at 1, every fail bit at 0
and BIST mode at 1, which is 0x1000FFF. The read is final, as section 4.4
gives. If a done bit reads 0, steps 19 to 25 are repeated, 30 TCK cycles a
read, until every done bit is 1.

The wait of step 17 is derived below in core cycles, at 16 core cycles a
TCK cycle, from the rising edge of step 16 to the capture of step 21.

=================================================================  ===========
Interval                                                           Core cycles
=================================================================  ===========
Start request through its synchronizer and edge detect             4
March C- on a descriptor RAM, 10 x 2,048                           20,480
Compare, collar done and the controller's done register            4
Status synchronizer and done qualification in the TAP, 4 TCK       64
Done shown at the TAP                                              20,552
Step 21 capture, 1,313 TCK after step 16                           21,008
Margin                                                             456
=================================================================  ===========

Steps 1 to 16 take 19 TCK cycles, the wait 1,300 and the status read with
its instruction load 40. The whole sequence takes 1,359 TCK cycles, which
is 21,744 core cycles, against the limit of 50,000.

The BIST simulation of the final netlist (``make sim-bist``) reads IDCODE
before the start and then reads the status every 100 TCK cycles. In run
022, on release 2.0's database, ``make signoff`` ran it on the final
netlist. It read IDCODE 0x1B0A6001 first, then the status 0x1000FFF
after 23,944 core cycles, as in releases 1.0 and 1.1, and 0x0000FFF after
the core reset that followed. The simulation fails on any other IDCODE.
On release 2.1's final netlist it runs from the ECO's patched testbench
and expects 0x2B0A6001.

After BIST the queue memories hold test patterns, so the block must be
given a core reset before traffic. The reset leaves the results readable.
