==================================
032 Record figures at 1 GHz
==================================

The record row of ``boarfish_voq_1g`` in ``runs/signoff.csv`` comes
from a ``--record`` run of the sign-off command on run 031's final
database, in the working tree at commit 348cefb, with every check that
gives a recorded figure::

    signoff run signoff/boarfish_voq_1g.toml --only bench,size,placement,routing,constrained,exceptions,slack,power,goals --record --out build/boarfish_voq_1g/so_record

It gave::

    PASS  bench        17 of 17 items passed, 217 s
    PASS  slack        96 of 96 items passed, 524 s
    PASS  power        5 of 5 items passed, 876 s
    PASS  constrained  33 of 33 items passed, 1843 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PARTIAL boarfish_voq_1g (not signed off): 9 passed; not applicable: record; ...

Every figure equals run 031's whole sign-off run on the same database:
setup +45.3 ps, hold +9.3 ps, 111.0 mW, 769,953 um of wire, 53,322
synthesized cells, 500 Mpps each way and 8 cycles of latency. The run
ran no DRC and no check that records nothing. The next whole sign-off
run compares its figures with this row.

Run 031's pins turned out to differ from release 2.0's, so run 033
replaced this row with the figures of the layout with release 2.0's
pins.
