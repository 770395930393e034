=================
036 Release 3.0
=================

Release 3.0 is commit 7f00638: the 1 GHz speed grade, run 034's layout
of the frozen RTL, signed off in the working tree in run 035. The later
commit changes only a paragraph of the interface. The commit was cloned
once, with its build folder linked to an empty folder and with an empty
home folder, and nothing in the clone was edited during the runs::

    env HOME=<empty> make signoff SIGNOFF_FLAGS=--release
    env HOME=<empty> make release-rebuild-check                    # beside it
    env HOME=<empty> make eco2-signoff SIGNOFF_FLAGS=--release     # then one at a time
    env HOME=<empty> make signoff-2.0 SIGNOFF_FLAGS=--release
    env HOME=<empty> make signoff-1.1 SIGNOFF_FLAGS=--release
    env HOME=<empty> make signoff-1.0 SIGNOFF_FLAGS=--release

The sign-off runs went one at a time, because release 2.1's alone took
up to 40 GB of the machine's 47 GB.

Release 3.0
===========

``make signoff SIGNOFF_FLAGS=--release`` built the main line from
synthesis to GDS and the views, ran the sign-off command with the
release bars and then the project's own checks, in 28 minutes 53
seconds, and ended with exit status 0. The final DEF has the digest
857e53a8... (SHA-256), that of run 034's database in the working tree.
The GDS has the same size as run 034's and differs from it only in the
date fields of its library and structure headers (211 records). The
sign-off command gave::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  placement    4 of 4 items passed, 33 s
    PASS  size         2 of 2 items passed, 34 s
    PASS  structure    7 of 7 items passed, 45 s
    PASS  grid         7 of 7 items passed, 56 s
    PASS  design       14 of 14 items passed, 81 s
    PASS  equiv        6 of 6 items passed, 266 s
    PASS  lvs          7 of 7 items passed, 303 s
    PASS  crossings    17 of 17 items passed, 316 s
    PASS  coverage     3 of 3 items passed, 425 s
    PASS  parasitics   3 of 3 items passed, 471 s
    PASS  electrical   25 of 25 items passed, 473 s
    PASS  slack        96 of 96 items passed, 477 s
    PASS  corners      17 of 17 items passed, 479 s
    PASS  bench        17 of 17 items passed, 632 s
    PASS  macros       11 of 11 items passed, 644 s
    PASS  gatesim      24 of 24 items passed, 866 s
    PASS  rtl          6 of 6 items passed, 868 s
    PASS  routing      5 of 5 items passed, 884 s
    PASS  drc          3 of 3 items passed, 891 s
    PASS  constrained  33 of 33 items passed, 975 s
    PASS  clocks       44 of 44 items passed, 976 s
    PASS  exceptions   3 of 3 items passed, 976 s
    PASS  sdc          40 of 40 items passed, 976 s
    PASS  power        5 of 5 items passed, 985 s
    PASS  mutants      2 of 2 items passed, 1053 s
    PASS  ir           2 of 2 items passed, 1096 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       2 of 2 items passed, 168 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... synth_cells=52945 ... wire_length_um=7.7105e+05 power_mw=111.31 period_ns=1 setup_slack_ns=0.008974 hold_slack_ns=0.007008 timed_endpoints=94987 ...
    SIGNOFF PASS boarfish_voq_1g: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The release bars applied and nothing was pending. The record check
found all 21 figures equal to the row of run 034. The mutant survivors
are those of run 035: 11, 23, 91, 101 and 103, which the design review
keeps (section 7.1), and 90, kept by the argument in run 035's record.
The planted faults ran on copies without 200 built files of over 1 MB,
as the command notes for a project of over 3 GB, and both were caught.

The project's own checks then passed on the same database with run
035's figures::

    clock_insertion_ps  279.0  limit 350.0  PASS
    clock_skew_ps        65.7  limit  80.0  PASS  ... CRPR 5.9 ps
    slvt_share_pct 18.8 (limit 32): PASS
    hold_buffer_area_pct 3.71 (4443 buffers, 369.2 um2; limit under 8): PASS
    core_utilization_pct 55.0 (cells and taps 10163.0 um2, macros 9582.9 um2, core 35869.1 um2)
    region_density (limit 60% of free area): PASS
    PASS  balance              686 to 687 registers, 0.15% (limit 2%)
    capture_hold_hclk_to_clk_ps 97.6 timed, 37.6 with clk 60 ps late, 0 endpoints failing
    capture_hold_clk_to_hclk_ps 83.9 timed, 23.9 with hclk 60 ps late, 0 endpoints failing
    SCAN PASS: 16 chains of 686 to 687 registers, 11515 bits checked
    BIST PASS: 12 macros done and passing in 24330 core cycles
    BIST FAULTS PASS: 4 fault windows failed exactly their macros, then 12 macros passed in 23520 core cycles
    XCHECK PASS
    handoff-readback: passed
    worst                   0.6  u_queue_engine.skid_valid$_SDFF_PP0_ to u_scheduler.u_pending_counts.count[0][5]$_SDFFE_PP0P_
    lef pins: passed, 324 pins and the outline 138.24 x 272.16 um equal to build/boarfish_voq_m16/views/boarfish_voq.lef

The abstract view was compared with release 2.0's, which the same make
built from its own copy on the way.

Released parts
==============

``make release-rebuild-check`` ran beside release 3.0's build and took
18 minutes. All four final DEFs equal their digests::

    build/boarfish_voq/final/final.def: OK
    build/boarfish_voq_eco1/final/final.def: OK
    build/boarfish_voq_m16/final/final.def: OK
    build/boarfish_voq_eco2/final/final.def: OK

Each released part was then signed off again with the release bars,
because scripts that its build and sign-off run changed for release
3.0: the floorplan, placement and repair stages, the chain order, path
figure and read-back scripts, the release tree script and the make
files. Each found its final database up to date and wrote its views
again. Every sign-off figure equals its release run's, and every
own check gave its release run's figures.

=======  ==================  =========  =======================  =====================================
Release  Target              Minutes    Verdict                  Figures, as in the release run
=======  ==================  =========  =======================  =====================================
2.1      ``eco2-signoff``    24.0       SIGNOFF PASS, 31 passed  Run 027: setup +61.0 ps, hold +8.8 ps,
                                                                 88.66 mW, insertion 261.6 ps, skew
                                                                 56.1 ps, 688 to 690 a chain,
                                                                 11,571 scan bits, BIST 23,944 cycles
2.0      ``signoff-2.0``     21.2       SIGNOFF PASS, 30 passed  Run 023: setup +151.7 ps, hold
                                                                 +8.8 ps, 88.64 mW, insertion
                                                                 261.4 ps, skew 56.1 ps, 688 to 689 a
                                                                 chain, 11,547 scan bits, BIST 23,944
                                                                 cycles
1.1      ``signoff-1.1``     16.6       SIGNOFF PASS, 30 passed  Run 013: setup +68.9 ps, hold +8.8 ps,
                                                                 86.59 mW, insertion 259.9 ps, skew
                                                                 52.0 ps, 585 to 587 a chain, 9,918
                                                                 scan bits, BIST 23,944 cycles
1.0      ``signoff-1.0``     17.1       SIGNOFF PASS, 29 passed  Run 011: setup +137.8 ps, hold
                                                                 +8.8 ps, 86.57 mW, insertion
                                                                 259.9 ps, skew 52.0 ps, 585 to 586 a
                                                                 chain, 9,899 scan bits, BIST 23,944
                                                                 cycles
=======  ==================  =========  =======================  =====================================

Release 2.1's sign-off included its frozen check against release 2.0
(26 of 26), its goals (9 of 9) and its planted fault, and its final
netlist was proved equal to the patched RTL. Release 1.1's frozen check
passed 7 of 7 and its netlist was proved equal to its patched RTL. Each
release's read-back of its views passed. The abstract views of
releases 2.1 and 1.1 kept the pins and outline of releases 2.0 and 1.0,
which have no such check of their own.

Not run or left open
====================

- One placement seed for each layout. The sign-off DRC took 79 of 392
  windows for release 3.0.
- The setup margin of release 3.0 is +9.0 ps at sign-off and +0.6 ps in
  the project's own timing session, on the path from the skid flag to a
  pending count.
- Mutant 90 of release 3.0's draw is kept by argument, not by proof.
