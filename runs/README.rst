====
Runs
====

Every run that decided something has a record in this folder, failed
runs too. The table lists them with the stage reached and the figures
of that stage. Timing is at the slow corner, with ideal clocks before
the clock tree; DRC is counted only once routed.

====  ==============================  ===========  =========  ========  ==========  ===========  =====  ==========
Run   Record                          Stage        WNS (ps)   TNS (ps)  Hold (ps)   Overflow     DRC    Area (um2)
====  ==============================  ===========  =========  ========  ==========  ===========  =====  ==========
001   ``001-first-placement``         placement    -49.2      -55.8     +11.2       none         --     19,702
002   ``002-members-sizing``          placement    +4.3       0.0       --          --           --     --
003   ``003-members-sizing``          placement    +82.6      0.0       +7.8        none         --     17,345
004   ``004-link-channel-density``    placement    +84.2      0.0       +12.7       none         --     17,306
005   ``005-scheduler-congestion``    placement    +84.2      0.0       +9.5        none         --     17,336
006   ``006-first-signoff``           GDS          +185.2     0.0       -2.2        none         0      17,819
007   ``007-grid-and-outline``        GDS          +129.2     0.0       +7.8        none         0      17,821
008   ``008-signoff-pass``            sign-off     +129.2     0.0       +7.8        none         0      17,821
009   ``009-macro-clock-pins``        GDS          --         --        --          none         0      --
010   ``010-closure``                 sign-off     +116.4     0.0       +8.8        none         0      17,615
011   ``011-release-1.0``             sign-off     +137.8     0.0       +8.8        none         0      17,603
012   ``012-eco1-first-database``     sign-off     +68.9      0.0       +8.8        none         0      --
013   ``013-release-1.1``             sign-off     +68.9      0.0       +8.8        none         0      17,620
014   ``014-m16-mutants``             RTL          --         --        --          --           --     --
015   ``015-m16-sizing``              placement    -21.1      -21.1     -27.5       none         --     18,848
016   ``016-m16-floorplan-spares``    placement    +97.6      0.0       -12.7       none         --     18,807
017   ``017-m16-first-pass``          sign-off     +148.3     0.0       +9.5        none         0      19,132
018   ``018-release-rebuild``         GDS          --         --        --          --           --     --
019   ``019-m16-mutant-survivors``    RTL          --         --        --          --           --     --
020   ``020-coverage-8-members``      RTL          --         --        --          --           --     --
021   ``021-own-timing-session``      synthesis    --         --        --          --           --     --
022   ``022-m16-idcode``              GDS          +151.7     0.0       +8.8        none         0      19,151
023   ``023-release-2.0``             sign-off     +151.7     0.0       +8.8        none         0      19,151
024   ``024-eco2-bench``              RTL          --         --        --          --           --     --
025   ``025-eco2-spares-layout``      sign-off     +61.0      0.0       +8.8        none         0      19,151
026   ``026-eco2-record``             sign-off     +61.0      0.0       +8.8        none         --     19,151
027   ``027-release-2.1``             sign-off     +61.0      0.0       +8.8        none         0      19,151
028   ``028-1g-placement``            placement    +74.3      0.0       -11.9       none         --     19,104
029   ``029-release-freeze``          GDS          --         --        --          --           --     --
030   ``030-testbench-any-clock``     RTL          --         --        --          --           --     --
031   ``031-1g-first-pass``           sign-off     +45.3      0.0       +9.3        none         0      19,528
032   ``032-1g-record``               sign-off     +45.3      0.0       +9.3        none         --     19,528
033   ``033-1g-signoff``              sign-off     +51.8      0.0       +9.7        none         0      19,589
034   ``034-1g-enqueue-port``         sign-off     +9.0       0.0       +7.0        none         0      19,541
035   ``035-1g-signoff-pass``         sign-off     +9.0       0.0       +7.0        none         0      19,541
036   ``036-release-3.0``             sign-off     +9.0       0.0       +7.0        none         0      19,541
037   ``037-release-3.0-draws``       sign-off     --         --        --          --           0      --
====  ==============================  ===========  =========  ========  ==========  ===========  =====  ==========

Runs 006 to 008 and 010 to 013 give the sign-off command's figures on the final database,
worst over all modes and corners with extracted parasitics. Area is
that of all cells, taps and macros. Runs 002 and 003 list their
run at the chosen number of members (11, then 13), and their records
give the others. Run 003 supersedes run 002. Overflow is over the full
capacity of a gcell edge at global route; edges over the adjusted
capacity are counted in the records. Run 009 read only the clock tree
check and the flow's reports, and its record gives those figures.
Runs 014 to 017 are the 16-member derivative. Run 014 gives mutant
draws of the RTL only, runs 015 and 016 placements with ideal clocks
(hold before repair), and run 017 the sign-off command's figures of its
last pass. Run 018 rebuilt releases 1.0 and 1.1 and compared their final
DEFs, and has no figures of its own. Runs 019 and 020 are mutant and
coverage checks of the 16-member RTL, and run 021 timed run 017's
database again in the project's own session and synthesized the main
line for the cells by unit; none has figures of the table's kind. Run
022 gives the sign-off command's figures of the checks that it ran on
the database with the derivative's own IDCODE, and run 023 is the
release run of release 2.0, whose final DEF equals run 022's. Run 024
is the bench, mutant and coverage checks of ECO 2's patched RTL, and
run 025 ECO 2 mapped onto release 2.0's spares and laid out in metal,
whose row gives the sign-off command's figures of the checks that it ran
on the last of its layouts; the area is unchanged, since the change
takes up cells that release 2.0 placed. Run 026 is the sign-off
command's record run of the figure checks on that layout, which wrote
release 2.1's row of ``signoff.csv``; it ran no DRC. Run 027 is the release run of
release 2.1, whose figures equal run 026's, with release 2.0 signed off
again beside it, and releases 1.1 and 1.0 after it. Runs 012 and 013 are ECO 1 on release 1.0's database. Run 012's row gives
its last database, judged by sign-off runs of some checks only, whose
record gives the figures of the first one too; run 013 is the release
run of release 1.1. Run 028 is the first placement of the
1 GHz part, release 3.0, on release 2.1's RTL, with ideal clocks and
hold before repair. Run 029 is the freeze of the released parts with
the rebuild of their four final databases, and run 030 the testbench
made ready for any core clock, at 1.25 and 1.0 ns. Run 031 is the first
full pass of release 3.0 at 1 GHz, whose sign-off run passed every check
but the record, and run 032 the record run of the figure checks on the
same database, which wrote release 3.0's row of ``signoff.csv``. Run 031's
pins were not release 2.0's, so run 033 repeated the pass with them,
wrote the row again and gave SIGNOFF PASS on that database. Run 034 is
release 3.0 with the enqueue port mended, laid out again, with the
clock split on the routed database; its row gives the sign-off
command's figures, which ended SIGNOFF OPEN on the locked bench's dr
run. Run 035 signed off run 034's database again with the corrected
locked bench, to SIGNOFF PASS, and its figures equal run 034's. Run 036
is the release run of release 3.0 from a clean clone, whose final DEF
equals run 034's, with the four released parts rebuilt and signed off
again after it. Run 037 ran the mutant check at seeds 1 to 5 and the
DRC check at seeds 1 to 4 on run 036's database; its row gives the DRC
count of those draws.
