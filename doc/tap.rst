.. ====================================================================
.. tap.rst    Boarfish-VOQ TAP instruction description
.. ====================================================================

=============================
Boarfish-VOQ TAP Instructions
=============================

1 Design
========

Boarfish-VOQ has an IEEE 1149.1 test access port that starts memory BIST on
its 12 macros and reads the result. The TAP controller follows the standard
state diagram, with a 4-bit instruction register and the data registers
below. The block has no boundary-scan register, so the boundary-scan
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

The identification register holds 0x1B0A5001 and its fields are below.

=======  ==============  ========
Bits     Field           Value
=======  ==============  ========
[31:28]  Version         0x1
[27:12]  Part number     0xB0A5
[11:1]   Manufacturer    0x000
[0]      Fixed           1
=======  ==============  ========

4.2 BYPASS
----------

The bypass register is one bit and captures 0.

4.3 MBIST_START
---------------

The start register is one bit and captures 0. Update-DR with a 1 in it
raises the start request, a level held for one TCK period. The request
crosses into the core clock, where its rising edge sets BIST mode, clears
the done bits and starts March C- on all 12 macros at once. BIST mode
follows the falling edge of ``tck`` in Update-DR within the bound given in
*Boarfish-VOQ Interface*, section 9. Update-DR with a 0 does nothing. A
start during a run starts every macro again. BIST mode ends only with a
core reset.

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

The macros are numbered as below.

=====  ==================================================
Index  Macro
=====  ==================================================
0-7    Link banks 0 to 7 (descriptor index bits [11:9])
8      Head state
9      Tail state
10     Descriptor RAM 0 (descriptor index bit 11 at 0)
11     Descriptor RAM 1 (descriptor index bit 11 at 1)
=====  ==================================================

A fail bit is shown only while its done bit is 1. Each status bit crosses
from the core clock through its own synchronizer, so a capture taken as a
macro finishes can show its done bit before its final fail bit. A status
read taken after every done bit has been read as 1 is final.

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
instruction is shifted bit 0 first.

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
15     1       1      any       Update-DR           Start request raised (section 4.3)
16     1       0      any       Run-Test/Idle
17     1,300   0      any       Run-Test/Idle       Wait for March C- (about 20,500 core cycles)
18     10      as 3   1, 0,     Run-Test/Idle       Load MBIST_STATUS (1001) as in steps 3 to 10
               to 10  0, 1
19     1       1      any       Select-DR-Scan      Read the status
20     1       0      any       Capture-DR
21     1       0      any       Shift-DR            Status captured
22     24      0      any       Shift-DR            ``tdo`` gives status bits 0 to 23
23     1       1      any       Exit1-DR            ``tdo`` gives status bit 24
24     1       1      any       Update-DR
25     1       0      any       Run-Test/Idle
26     30      as 19  any       Run-Test/Idle       Read again until every done bit is 1, then
               to 25                                once more
=====  ======  =====  ========  ==================  =============================================

BIST has passed when the final read gives every done bit at 1, every fail
bit at 0 and BIST mode at 1, which is 0x1000FFF. Steps 1 to 16 take 19 TCK
cycles, a status read with its instruction load 40 and a repeated read 30.
With the wait of step 17 the whole sequence takes 1,389 TCK cycles, about
22,200 core cycles, against the limit of 50,000.

After BIST the queue memories hold test patterns, so the block must be
given a core reset before traffic. The reset leaves the results readable.
