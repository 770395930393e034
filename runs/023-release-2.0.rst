==========================
023 Release 2.0
==========================

Release 2.0 is commit f88f391, the 16-member derivative with its own
IDCODE. The commit was cloned into a folder of its own, with the build
folder linked to an empty folder and an empty home folder, and the runs
below were made there one after another, the rebuild check beside the
sign-off command's run. Nothing in the clone was edited during them::

    env -i HOME=<empty> PATH=... PDK_ROOT=... PYTHON_EXE=... FLOW_HOME=... make signoff SIGNOFF_FLAGS=--release
    env -i HOME=<empty> ... make release-rebuild-check
    env -i HOME=<empty> ... make eco1-handoff
    env -i HOME=<empty> ... make signoff-1.1

``make eco1-handoff`` wrote release 1.1's views while the derivative's
own checks ran, and ``make signoff-1.1``, which depends on it, found them
up to date.

Release 2.0
===========

``make signoff SIGNOFF_FLAGS=--release`` took 58 minutes 38 seconds.
The flow built the final database in 8 minutes, and its final DEF equals
run 022's byte for byte (SHA-256 adc28c2a...), so the figures that the
documents quote from run 022 are this database's. The sign-off command
gave, in part::

    PASS  lock         2 of 2 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 804 s
    PASS  lvs          7 of 7 items passed, 964 s
    PASS  electrical   25 of 25 items passed, 1053 s
    PASS  slack        96 of 96 items passed, 1069 s
    PASS  coverage     3 of 3 items passed, 1154 s
    PASS  bench        17 of 17 items passed, 1328 s
    PASS  gatesim      24 of 24 items passed, 1746 s
    PASS  drc          3 of 3 items passed, 1828 s
    PASS  rtl          6 of 6 items passed, 1900 s
    PASS  ir           2 of 2 items passed, 2087 s
    PASS  mutants      2 of 2 items passed, 2117 s
    PASS  clocks       44 of 44 items passed, 2408 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       1 of 1 items passed, 300 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... synth_cells=51829 ... wire_length_um=6.0788e+05 power_mw=88.636 period_ns=1.25 setup_slack_ns=0.15168 hold_slack_ns=0.008815 ...
    SIGNOFF PASS boarfish_voq_m16: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The release bars applied, the pending list was empty, and the record
check compared every figure with the rows of run 022. The mutant draw
caught 28 of 30 (one more proved equivalent) and 17 of 20 in control
logic, with the survivors S/11, S/23, S/90, S/100 and S/102 that the
design review, section 7.1, keeps. Coverage was 857 of 868 lines and
420 of 428 branches. The fault ``member_enable_late`` was caught by the
``dr`` run's assertion.

Every own check, the netlist simulations and the read-back of the views
then passed on the same database::

    clock_insertion_ps  261.4  limit 350.0  PASS
    clock_skew_ps        56.1  limit  80.0  PASS  ... CRPR 7.5 ps
    slvt_share_pct 1.0 (limit 32): PASS
    hold_buffer_area_pct 3.85 (4454 buffers, 368.6 um2; limit under 8): PASS
    region_density (limit 60% of free area): PASS
    scan chains: passed (0 rules failed)
    capture_skew: PASS
    SCAN PASS: 16 chains of 688 to 689 registers, 11547 bits checked
    BIST PASS: 12 macros done and passing in 23944 core cycles
    BIST FAULTS PASS: 4 fault windows failed exactly their macros, then 12 macros passed in 23295 core cycles
    XCHECK PASS
    spares: passed
    handoff-readback: passed

The BIST simulation read IDCODE 0x1B0A6001 through the TAP before the
start. The project's own equivalence check, which ``make signoff`` does
not run, was run afterwards in the same clone with
``make equivalence EQUIVALENCE_NETLIST=build/boarfish_voq_m16/final/final.v``
and proved the final netlist equal to the RTL, with the scan inputs held
at 0. The read-back covered ten views, the spare list among them (858
spares, none unlisted, none moved or connected).

Releases 1.0 and 1.1
====================

``make release-rebuild-check`` took 24 minutes 30 seconds beside the
sign-off command's run, and both final DEFs equal the digests of runs 011
and 013::

    sha256sum -c releases/1.0/final_def.sha256
    build/boarfish_voq/final/final.def: OK
    build/boarfish_voq_eco1/final/final.def: OK

``make signoff-1.1`` took 43 minutes 22 seconds, with the views of
``make eco1-handoff`` in place. It gave SIGNOFF PASS for release 1.1,
with the record check against run 013's rows::

    PASS  frozen       7 of 7 items passed, 508 s
    PASS  slack        96 of 96 items passed, 724 s
    PASS  equiv        6 of 6 items passed, 744 s
    PASS  lvs          7 of 7 items passed, 972 s
    PASS  mutants      2 of 2 items passed, 2051 s
    PASS  ir           2 of 2 items passed, 2130 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... wire_length_um=5.5862e+05 power_mw=86.594 period_ns=1.25 setup_slack_ns=0.068916 hold_slack_ns=0.008778 ...
    SIGNOFF PASS boarfish_voq_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure equals run 013's. The own checks ran with the scripts that
the derivative changed since run 013 (region density, chains and their
read-back, and the timing sessions that now refuse a SPEF with an
unannotated driver), and each passed with run 013's figures: insertion
259.9 ps, skew 52.0 ps, SLVT 2.6%, hold buffers 4.21%, densest region
45.8%, chains of 585 to 587, 9,918 scan bits, BIST in 23,944 cycles,
four faults, capture hold +29.3 ps. The equivalence check proved the
ECO's final netlist equal to the patched RTL, the read-back passed for
nine views, and the abstract view keeps release 1.0's 324 pins and
outline.

Against run 017 and release 1.1
===============================

=====================================  ===================  ===================  ===================
Figure                                 Release 1.1 (013)    Run 017              Release 2.0 (023)
=====================================  ===================  ===================  ===================
Setup, sign-off                        +68.9 ps             +148.3 ps            +151.7 ps
Hold, sign-off                         +8.8 ps              +9.5 ps              +8.8 ps
Clock insertion, skew, own check       259.9, 52.0 ps       249.2, 55.9 ps       261.4, 56.1 ps
SLVT share                             2.6%                 3.1%                 1.0%
Hold buffers                           4.21%                3.47%                3.85%
IR drop, VDD and VSS                   1.53%, 1.56%         1.53%, 1.51%         1.51%, 1.47%
Workload power                         86.6 mW              88.7 mW              88.6 mW
Scan chains                            585 to 587           688 to 689           688 to 689
Scan bits checked                      9,918                11,547               11,547
Capture hold, 60 ps late               +29.3 ps             +22.9 ps             +29.3 ps
Densest region                         45.8%                49.8%                48.8%
Placed cells                           53,111               62,801               62,913
Synthesized cells                      45,116               51,830               51,829
Wire length                            558,622 um           628,229 um           607,877 um
Mutants, sign-off draw                 28/30, 17/20         28/30, 16/20         28/30, 17/20
IDCODE                                 0x1B0A5001           0x1B0A5001           0x1B0A6001
=====================================  ===================  ===================  ===================

Not run
=======

- The benches of releases 1.0 and 1.1 (``make bench-1.0``,
  ``make bench-1.1``) and the Murphi models (``make model``) were not run.
- The sign-off command's DRC ran on 79 of the die's 392 windows, as it
  does by default.
