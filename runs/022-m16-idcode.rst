=====================================
022 The derivative's own IDCODE
=====================================

The derivative answered IDCODE 0x1B0A5001, the code of releases 1.0 and
1.1, although its chains are about 100 bits longer. Commit c9e3949 gives
it 0x1B0A6001, part number 0xB0A6, in the TAP's RTL, and the testbench,
the netlist benches and the unit benches expect the new value. It is the
one change of the RTL after the freeze. This run took the changed RTL
through the whole flow and the project's own checks, and renewed the
sign-off record, before the release run.

The new value was first seen to fail the old expectation. The bench run
``bist`` at 16 members in the simulator, with the testbench's value put
back to 0x1B0A5001 in a scratch copy, failed on every IDCODE read::

    BENCH ERROR [bist] cycle 597: IDCODE right after trst_n read 1b0a6001, expected 1b0a5001
    BENCH ERROR [bist] cycle 1067: IDCODE after loading IDCODE read 1b0a6001, expected 1b0a5001
    BENCH ERROR [bist] cycle 2147: IDCODE read through Pause-DR 1b0a6001, expected 1b0a5001

The BIST simulation of this run's final netlist, with the old value in a
scratch copy of ``tb/netlist_tap.svh``, failed the same way, and passes
with the committed value::

    BIST FAIL at 870.0 ns: IDCODE read 1b0a6001, expected 1b0a5001

Flow and own checks
===================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit
c9e3949 with an empty build folder. The final database and its views
were built in about 11 minutes. The sign-off command passed lock,
placement, size, structure, design, grid and crossings, and was then
killed by the kernel for memory, while mutant and timing runs of runs
019 and 021 shared the machine. Every own check, the netlist simulations
and the read-back of the views ran on after it and passed::

    clock_insertion_ps  261.4  limit 350.0  PASS
    clock_skew_ps        56.1  limit  80.0  PASS  ... CRPR 7.5 ps
    slvt_share_pct 1.0 (limit 32): PASS
    hold_buffer_area_pct 3.85 (4454 buffers, 368.6 um2; limit under 8): PASS
    PASS  balance              688 to 689 registers, 0.15% (limit 2%)
    capture_hold_hclk_to_clk_ps 90.2 timed, 30.2 with clk 60 ps late, 0 endpoints failing
    capture_hold_clk_to_hclk_ps 89.3 timed, 29.3 with hclk 60 ps late, 0 endpoints failing
    SCAN PASS: 16 chains of 688 to 689 registers, 11547 bits checked
    BIST PASS: 12 macros done and passing in 23944 core cycles
    BIST FAULTS PASS: 4 fault windows failed exactly their macros, then 12 macros passed in 23295 core cycles
    XCHECK PASS
    handoff-readback: passed

The equivalence check proved both the stitched and the final netlist
equal to the changed RTL, with the scan inputs held at 0.

Record
======

The sign-off command then ran on the same database with
``--only size,placement,routing,slack,constrained,power,record --record``,
which passed all six checks and wrote their figures into
``runs/signoff.csv``::

    PASS  slack        96 of 96 items passed, 891 s
    PASS  power        5 of 5 items passed, 1264 s
    figures: synth_cells=51829 die_area_um2=37623 core_area_um2=35869 cell_area_um2=9568 wire_length_um=6.0788e+05 power_mw=88.636 period_ns=1.25 setup_slack_ns=0.15168 hold_slack_ns=0.008815 timed_endpoints=95243

A third run, ``--only ir,clocks``, on the same database passed both::

    PASS  ir           2 of 2 items passed, 1228 s
            drop/VDD: 1.5057 % (at most 2.4), 10.5 mV at clock_macro_16 (59.508, 112.05)
            drop/VSS: 1.4693 % (at most 2.4), 10.3 mV at clock_macro_4 (48.762, 44.82)
    PASS  clocks       44 of 44 items passed, 1698 s

The placement differs from run 017's, although only a constant changed,
and the wire length fell by 3.2%, beyond the record's 2%. A release run
against run 017's row would have failed the record check, so the rows
were committed before it.

=================================  ============  ============
Figure                             Run 017       Run 022
=================================  ============  ============
Setup, sign-off (ps)               +148.3        +151.7
Hold, sign-off (ps)                +9.5          +8.8
Power (mW)                         88.66         88.64
Wire length (um)                   628,229       607,877
Cell area (um2)                    9,549.5       9,568.0
Synthesized cells                  51,830        51,829
Clock insertion, skew (ps)         249.2, 55.9   261.4, 56.1
SLVT share                         3.1%          1.0%
Hold buffers                       3.47%         3.85%
Capture hold, 60 ps late (ps)      +22.9         +29.3
Worst path, own session (ps)       +132.5        +135.8
Admission path, own session (ps)   +170.8        +189.0
IR drop, VDD and VSS               1.53%, 1.51%  1.51%, 1.47%
=================================  ============  ============

Not run
=======

The whole sign-off did not complete in this run. Of its checks, bench,
coverage, mutants, gatesim, equiv, rtl, macros, antenna, drc, lvs,
corners, parasitics, electrical, sdc, exceptions, goals and faults were
not run on this database; the release run judges them all. The spare
list's read-back was added after commit c9e3949 and did not run here.
