====
Runs
====

Every run that decided something has a record in this folder, failed
runs too. The table lists them with the stage reached and the figures
of that stage. Timing is at the slow corner, with ideal clocks before
the clock tree; DRC is counted only once routed.

====  ==========================  ===========  =========  ========  ==========  ===========  =====  ==========
Run   Record                      Stage        WNS (ps)   TNS (ps)  Hold (ps)   Overflow     DRC    Area (um2)
====  ==========================  ===========  =========  ========  ==========  ===========  =====  ==========
001   ``001-first-placement``     placement    -49.2      -55.8     +11.2       none         --     19,702
002   ``002-members-sizing``      placement    +4.3       0.0       --          --           --     --
====  ==========================  ===========  =========  ========  ==========  ===========  =====  ==========

Area is that of all cells, taps and macros. Run 002 lists its run at
11 members; the record gives the others.
