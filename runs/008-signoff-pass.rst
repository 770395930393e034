=================================
008 Whole sign-off, pending empty
=================================

Run 007 passed every check, but its verdict was SIGNOFF FAIL, because
the two pending rows of the IR drop still stood after its new grid had
mended the drop. With the rows removed, the whole sign-off command was
run again on run 007's final database (the same DEF, GDS and netlists),
with no rebuild.

Result
======

Every check passed, and the record check found all 21 recorded figures
of run 007 within 2%. The report's last lines::

    PASS  slack        96 of 96 items passed, 661 s
    PASS  ir           2 of 2 items passed, 2074 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... power_mw=86.518 period_ns=1.25 setup_slack_ns=0.12921
             hold_slack_ns=0.007846 ...
    SIGNOFF PASS boarfish_voq: 29 passed; not applicable: frozen,
             antenna, rebuilt, levels, faults

The project's own checks of run 007 (clock insertion 291.1 ps and skew
70.1 ps, SLVT 2.5%, hold buffers 4.42%, region density, scan chains,
scan shift, BIST, unknown outputs and capture hold with 60 ps of skew)
all passed on the same database, so the design is signed off.

Not checked
===========

The database was not rebuilt for this run. Run 007 was built while
the flow's settings file held one more setting that no command used; it
was deleted before the flow was committed, which changes no command but
makes the next build redo every stage. A rebuild from the committed flow
has not been signed off yet.
