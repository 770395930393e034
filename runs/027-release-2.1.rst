===============
027 Release 2.1
===============

Release 2.1 is commit dd6ec9a: release 2.0's database with ECO 2, the
backpressure class enable, made in metal on its spare cells. The commit
was cloned twice, each clone with its build folder linked to an empty
folder and with an empty home folder, and nothing in either clone was
edited during the runs::

    env HOME=<empty> make eco2-signoff SIGNOFF_FLAGS=--release     # first clone
    env HOME=<empty> make release-rebuild-check                    # second clone, beside it
    env HOME=<empty> make signoff SIGNOFF_FLAGS=--release          # second clone, afterwards
    env HOME=<empty> make signoff-1.1                              # second clone, then
    env HOME=<empty> make signoff-1.0                              # second clone, last

``make eco2-signoff`` builds release 2.0's database from the main line's
sources, patches a copy of them with ECO 2, synthesizes the copy, maps
the difference onto the spares, lays it out on release 2.0's routed
database, writes every view, runs the sign-off command on the ECO's
configuration and then the project's own checks, the equivalence check,
the read-back of the views, the abstract view's pins and the figures of
the integration notes.

Release 2.1
===========

``make eco2-signoff SIGNOFF_FLAGS=--release`` took 75 minutes 34
seconds and ended with exit status 0. Release 2.0's final DEF, built on
the way, has the digest of run 023 (adc28c2a...), and ECO 2's final DEF
has the digest 98c5e7a9... (SHA-256). The sign-off command gave::

    PASS  lock         2 of 2 items passed, 1 s
    PASS  placement    4 of 4 items passed, 122 s
    PASS  size         2 of 2 items passed, 154 s
    PASS  grid         7 of 7 items passed, 187 s
    PASS  structure    7 of 7 items passed, 188 s
    PASS  design       14 of 14 items passed, 253 s
    PASS  frozen       26 of 26 items passed, 636 s
    PASS  bench        17 of 17 items passed, 664 s
    PASS  parasitics   3 of 3 items passed, 847 s
    PASS  electrical   25 of 25 items passed, 850 s
    PASS  macros       11 of 11 items passed, 859 s
    PASS  corners      17 of 17 items passed, 916 s
    PASS  slack        96 of 96 items passed, 918 s
    PASS  coverage     3 of 3 items passed, 940 s
    PASS  crossings    17 of 17 items passed, 1017 s
    PASS  lvs          7 of 7 items passed, 1144 s
    PASS  equiv        6 of 6 items passed, 1271 s
    PASS  routing      5 of 5 items passed, 1834 s
    PASS  gatesim      24 of 24 items passed, 1935 s
    PASS  drc          3 of 3 items passed, 2210 s
    PASS  rtl          6 of 6 items passed, 2262 s
    PASS  power        5 of 5 items passed, 2316 s
    PASS  mutants      2 of 2 items passed, 2391 s
    PASS  exceptions   3 of 3 items passed, 2409 s
    PASS  constrained  33 of 33 items passed, 2410 s
    PASS  clocks       44 of 44 items passed, 2410 s
    PASS  sdc          40 of 40 items passed, 2411 s
    PASS  ir           2 of 2 items passed, 2572 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       1 of 1 items passed, 190 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... synth_cells=51563 ... wire_length_um=6.1442e+05 power_mw=88.661 period_ns=1.25 setup_slack_ns=0.060977 hold_slack_ns=0.008811 timed_endpoints=95307 ...
    SIGNOFF PASS boarfish_voq_eco2: 31 passed; not applicable: antenna, rebuilt, levels

The release bars applied, nothing was pending, and the record check
compared every figure with the row of run 026 and found each equal.
From the checks' items:

- frozen: every start cell in place and master, ports, pins, pin order,
  outline, base layers and clock tree as in release 2.0, and changes on
  the metal and via layers only on the 559 nets of the except list.
- goals: 0 cells moved, resized, added or removed, 559 nets rerouted
  (at most 1,176), 400 Mpps each way, 8 cycles of empty-queue latency,
  die area 37,623 um2.
- ir: 1.51% (10.5 mV) on VDD and 1.47% (10.3 mV) on VSS, at most 2.4%,
  at 88.66 mW of workload power.
- mutants: 28 of 30 (one more proved equivalent) and 17 of 20 in control
  logic, with the survivors S/11, S/23, S/90, S/100 and S/102 of release
  2.0, which the design review, section 7.1, keeps.
- coverage: 863 of 874 lines and 424 of 432 branches of the patched RTL.
- faults: ``bp_class_xon_dropped`` was caught by
  ``bench:run/test=class_xon,seed=5`` at an XON to a disabled class with
  ``BP_TICK`` at 0.
- drc: the deck's 258 rules ran on 79 of the die's 392 windows, which
  the command draws; the other windows were not checked in this run.
  118,249 markers in 14 rules that stock blocks break too were not
  judged by the command, as in earlier release runs.
- lvs: 0 shorts, 0 of 65,194 nets open, 324 ports labelled; the kit has
  no LVS deck, so the metal was traced to the cells' pins and no device
  was extracted.

The project's own checks, the netlist simulations, the equivalence
check and the read-back then passed on the same database::

    clock_insertion_ps  261.6  limit 350.0  PASS
    clock_skew_ps        56.1  limit  80.0  PASS  ... CRPR 7.5 ps
    slvt_share_pct 1.0 (limit 32): PASS
    hold_buffer_area_pct 3.85 (4454 buffers, 368.6 um2; limit under 8): PASS
    region_density (limit 60% of free area): PASS
    balance              688 to 690 registers, 0.29% (limit 2%)
    scan chains: passed (0 rules failed)
    capture_hold_hclk_to_clk_ps 90.2 timed, 30.2 with clk 60 ps late, 0 endpoints failing
    capture_hold_clk_to_hclk_ps 89.4 timed, 29.4 with hclk 60 ps late, 0 endpoints failing
    SCAN PASS: 16 chains of 688 to 690 registers, 11571 bits checked
    BIST PASS: 12 macros done and passing in 23944 core cycles
    BIST FAULTS PASS: 4 fault windows failed exactly their macros, then 12 macros passed in 23295 core cycles
    XCHECK PASS
    rename_spares: 8 spare flip-flops named as their registers
    Verdict: EQUIVALENT (exit 0) ...
    spares: passed
    handoff-readback: passed
    lef pins: passed, 324 pins and the outline 138.24 x 272.16 um equal to build/boarfish_voq_m16/views/boarfish_voq.lef

The BIST simulation read IDCODE 0x2B0A6001 through the TAP before the
start (it fails on any other value). The equivalence check proved the
ECO's final netlist, with the eight taken spare flip-flops named as their
registers, equal to the patched RTL with the scan inputs held at 0. The
read-back covered the views of release 2.1 with the spare list held to
the ECO's record of taken spares. The own hold-buffer check counts the
cells that the flow inserted as hold buffers; the two spare buffers that
the layout stage put in series for hold are spares and are not in its
4,454.

The ECO record and the layout stage's report agree: 201 spares taken
(79 gates, 112 buffers, 8 flip-flops, 2 hold buffers), 472 nets with new
pins, 0 router violations, 657 spares left free.

Releases 1.0, 1.1 and 2.0
=========================

``make release-rebuild-check`` took 25 minutes 28 seconds beside the
release run, and all three final DEFs equal their digests::

    sha256sum -c releases/1.0/final_def.sha256
    build/boarfish_voq/final/final.def: OK
    build/boarfish_voq_eco1/final/final.def: OK
    build/boarfish_voq_m16/final/final.def: OK

Release 2.0 was then signed off again in the second clone, because the
spare list, chain order and spare read-back scripts and the make files
that release 2.1 changed are run by its views and checks too.
``make signoff SIGNOFF_FLAGS=--release`` found the final database up to
date, wrote the views again, took 69 minutes 22 seconds and ended with
exit status 0::

    PASS  lock         2 of 2 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 813 s
    PASS  lvs          7 of 7 items passed, 834 s
    PASS  slack        96 of 96 items passed, 1587 s
    PASS  drc          3 of 3 items passed, 2288 s
    PASS  ir           2 of 2 items passed, 2512 s
    PASS  mutants      2 of 2 items passed, 2616 s
    PASS  rtl          7 of 7 items passed, 3148 s
    PASS  clocks       44 of 44 items passed, 3246 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       1 of 1 items passed, 305 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... synth_cells=51829 ... wire_length_um=6.0788e+05 power_mw=88.636 period_ns=1.25 setup_slack_ns=0.15168 hold_slack_ns=0.008815 ...
    SIGNOFF PASS boarfish_voq_m16: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every figure equals run 023's, and the own checks gave run 023's
figures again: insertion 261.4 ps, skew 56.1 ps, SLVT 1.0%, hold
buffers 3.85%, chains of 688 to 689, 11,547 scan bits, BIST in 23,944
cycles, four faults, capture hold +29.3 ps, and the read-back passed
with the spare list of 858 free spares.

Releases 1.1 and 1.0 were then signed off again in the second clone,
one after the other, for the same reason::

    env HOME=<empty> make signoff-1.1
    env HOME=<empty> make signoff-1.0

``make signoff-1.1`` took 57 minutes 11 seconds and ended with exit
status 0::

    PASS  frozen       7 of 7 items passed, 579 s
    PASS  slack        96 of 96 items passed, 1018 s
    PASS  equiv        6 of 6 items passed, 1117 s
    PASS  drc          3 of 3 items passed, 2116 s
    PASS  mutants      2 of 2 items passed, 2415 s
    PASS  ir           2 of 2 items passed, 2637 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... wire_length_um=5.5862e+05 power_mw=86.594 period_ns=1.25 setup_slack_ns=0.068916 hold_slack_ns=0.008778 ...
    SIGNOFF PASS boarfish_voq_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure equals run 013's, and the own checks gave run 013's figures
again: insertion 259.9 ps, skew 52.0 ps, SLVT 2.6%, hold buffers 4.21%,
chains of 585 to 587, 9,918 scan bits, BIST in 23,944 cycles, four
faults, capture hold +29.3 ps; the equivalence check proved the ECO's
final netlist equal to the patched RTL, the read-back passed, and the
abstract view keeps release 1.0's 324 pins and outline.

``make signoff-1.0`` took 41 minutes 44 seconds and ended with exit
status 0::

    PASS  equiv        6 of 6 items passed, 801 s
    PASS  slack        96 of 96 items passed, 821 s
    PASS  drc          3 of 3 items passed, 1548 s
    PASS  ir           2 of 2 items passed, 1641 s
    PASS  mutants      2 of 2 items passed, 1733 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... power_mw=86.565 period_ns=1.25 setup_slack_ns=0.13781 hold_slack_ns=0.008763 ...
    SIGNOFF PASS boarfish_voq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures are run 011's (setup +137.8 ps, 86.565 mW), and the own
checks passed with insertion 259.9 ps, skew 52.0 ps, SLVT 2.7%, hold
buffers 4.16%, chains of 585 to 586, 9,899 scan bits, BIST in 23,944
cycles and four faults, and the read-back passed.

Against release 2.0
===================

=====================================  ===================  ===================
Figure                                 Release 2.0 (023)    Release 2.1 (027)
=====================================  ===================  ===================
Setup, sign-off                        +151.7 ps            +61.0 ps
Hold, sign-off                         +8.8 ps              +8.8 ps
Clock insertion, skew, own check       261.4, 56.1 ps       261.6, 56.1 ps
SLVT share                             1.0%                 1.0%
Hold buffers                           3.85%                3.85% (and 2 spares)
IR drop, VDD and VSS                   1.51%, 1.47%         1.51%, 1.47%
Workload power                         88.6 mW              88.7 mW
Scan chains                            688 to 689           688 to 690
Scan bits checked                      11,547               11,571
Capture hold, 60 ps late               +29.3 ps             +29.4 ps
Densest region                         48.8%                48.8%
Placed cells                           62,913               62,913
Synthesized cells                      51,829               51,563
Wire length                            607,877 um           614,420 um
Mutants, sign-off draw                 28/30, 17/20         28/30, 17/20
Coverage, lines and branches           857/868, 420/428     863/874, 424/432
Spares taken                           --                   201 of 858
Nets drawn again                       --                   559
IDCODE                                 0x1B0A6001           0x2B0A6001
=====================================  ===================  ===================

The synthesized cells of release 2.1 are the patched RTL's synthesis,
which the equivalence and rtl checks use; the layout holds release 2.0's
62,913 cells. The worst setup path, +56.2 ps in the project's own
session at the slow corner, ends at ``u_backpressure.message_select[2]``,
one of ECO 2's class gates.

Picture
=======

``make eco2-layout-picture`` in the release clone wrote
``doc/images/eco2_layout.png``, the final layout with each of the 201
taken spares marked in white.

Other DRC draws
===============

The DRC check ran alone three more times on release 2.1's GDS in the
first clone, with other draws of windows::

    signoff run signoff/boarfish_voq_eco2.toml --only drc --seed N -j 4 --out build/boarfish_voq_eco2/so_drcN

Seeds 1, 2 and 3 each passed on 79 windows, with no violation (2,570,
1,903 and 2,510 s, beside the other runs). The draws may overlap, and
the windows that no draw took were not checked.

Not run
=======

- No mutant was drawn in ECO 2's lines; the bad RTL copies of run 024
  stand in for them.
- The mutant draws at seeds 1 to 5 on the patched RTL were not run
  again; run 024 ran them on the same sources.
- The project's own equivalence check of release 2.0's final netlist
  (``make equivalence``) was not run; the sign-off command's equiv check
  passed on it.
