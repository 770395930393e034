==========================
026 ECO 2 record figures
==========================

The record row of ``boarfish_voq_eco2`` in ``runs/signoff.csv`` comes
from a ``--record`` run of the sign-off command on the last layout of
run 025, in the working tree, with every check that gives a recorded
figure and the ECO's frozen table and goals::

    signoff run signoff/boarfish_voq_eco2.toml --only bench,size,placement,routing,constrained,exceptions,slack,power,frozen,goals --record --out build/boarfish_voq_eco2/so_rec2

It gave::

    PASS  placement    4 of 4 items passed, 91 s
    PASS  size         2 of 2 items passed, 98 s
    PASS  bench        17 of 17 items passed, 265 s
    PASS  frozen       26 of 26 items passed, 403 s
    PASS  slack        96 of 96 items passed, 516 s
    PASS  routing      5 of 5 items passed, 1047 s
    PASS  power        5 of 5 items passed, 1052 s
    PASS  exceptions   3 of 3 items passed, 1829 s
    PASS  constrained  33 of 33 items passed, 1830 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=51563 die_area_um2=37623 core_area_um2=35869 cell_area_um2=9568 wire_length_um=6.1442e+05 power_mw=88.661 period_ns=1.25 setup_slack_ns=0.060977 hold_slack_ns=0.008811 timed_endpoints=95307 ...
    SIGNOFF PARTIAL boarfish_voq_eco2 (not signed off): 10 passed; not applicable: record; ...

The frozen table held every start cell in place and master, the base
layers, ports, pins, pin order, outline and clock tree, and allowed the
559 nets that its except list names to change on the metal and via
layers. The goals held 0 cells moved, resized, added and removed, and 559
nets rerouted against the bound of 1,176. The row was committed before
the release run (run 027), whose record check compares with it.

A first ``--record`` run on the second layout of run 025 had written a
row with setup at -75.5 ps; this run replaced it. The remaining checks
(lock, design, coverage, mutants, gatesim, equiv, rtl, structure,
crossings, electrical, clocks, grid, ir, drc, lvs and the rest) were not
part of this run; the release run runs them all.
