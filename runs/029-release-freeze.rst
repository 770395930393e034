===========================================
029 Released parts frozen before 1 GHz work
===========================================

The 1 GHz work changes the main line's constraints, layout settings and
make defaults, which releases 1.0 to 2.1 read until commit 012fa5c. At
800 MHz the core clock stood as literals in the clock, crossing and
reset constraints, and the release tree script copied the main line's
``constraints/`` and ``flow/settings.tcl`` into every release copy, so
a main line at 1,000 ps would have moved every released database
(design review, SG-1).

Freeze
======

Commit 012fa5c made the released parts independent of the main line
before any 1 GHz edit. The changes are below.

=====================================  ============================================================
Item                                   Released copy or setting
=====================================  ============================================================
Constraints                            ``releases/1.0/constraints/`` and ``releases/2.0/constraints/``,
                                       equal to the main line's at that commit. The release
                                       configurations list their SDC files from there, and each
                                       release's make passes ``CONSTRAINTS``
Layout settings                        ``releases/1.0/flow/settings.tcl``, ``releases/2.0/flow/``
                                       ``settings.tcl`` and ``m16.tcl``, read through
                                       ``LAYOUT_BASE`` and ``LAYOUT_OVERLAY``
Design description                     ``releases/2.0/design.json`` from f88f391
Release 2.0's case index               ``releases/2.0/tests/cases/main_index.txt`` and its one
                                       main-line case
Synthesis flavours                     ``SYNTH_VTS=LVT`` pinned for every release's make
Release tree script                    Copies the release's own constraints, settings and indexes
Planted fault of release 2.0           A copy of the member-enable fault against
                                       ``releases/2.0/rtl/``, built by ``make release2-source``
Release 2.1's digest                   Full SHA-256 of run 027's final DEF, a rebuild of
                                       dd6ec9a: ``98c5e7a9...b7b0``
=====================================  ============================================================

Releases 2.0 and 2.1 now run in a make of their own on
``build/release_2.0/tree/``, as releases 1.0 and 1.1 do on
``build/release_1.0/tree/``. The flow scripts source the settings named
by ``LAYOUT_BASE`` instead of a fixed path, which changes no command.

Rebuild checks
==============

``make release-rebuild-check`` rebuilt all four final databases from a
clean clone with an empty home folder and an empty build folder, with
``THREADS=4``, and compared them with the committed digests.

=========  =============================  =======  ===========================================
Commit     When                           Minutes  Result
=========  =============================  =======  ===========================================
012fa5c    The freezing commit            36.7     1.0, 1.1, 2.0 and 2.1 equal
9f3c62f    After the job's script edits   34.0     1.0, 1.1, 2.0 and 2.1 equal
=========  =============================  =======  ===========================================

Between 9f3c62f and the end of the job only the main line's own files
changed (a testbench file, a comment of ``rtl/``, the documents and the
run records), none of which a release build reads. Each run printed::

    sha256sum -c releases/1.0/final_def.sha256 releases/2.0/final_def.sha256
    build/boarfish_voq/final/final.def: OK
    build/boarfish_voq_eco1/final/final.def: OK
    build/boarfish_voq_m16/final/final.def: OK
    build/boarfish_voq_eco2/final/final.def: OK

Release 2.0's and 2.1's benches ran from their copies in a clean clone
of a4f0ab5 with an empty home folder. ``make bench-2.0`` passed the lock,
design, bench (400/400 Mpps, 8 cycles), coverage and mutant checks in
9.3 minutes, and ``make bench-2.1`` the lock, design and bench checks
with the same figures. The sign-off command's ``sdc``, ``constrained``,
``exceptions`` and ``crossings`` checks of ``boarfish_voq_m16`` passed
on release 2.0's final DEF as rebuilt in the clone of 012fa5c, with the
released constraints under ``releases/2.0/constraints/`` (40, 33, 3 and
17 items). That clone stood outside the project's usual place, so its
lock check had nothing to compare and was not applicable.

Only the final DEFs are compared. The released parts' GDS, views and
own checks were not rebuilt or signed off in this run. Scripts that
their sign-off runs changed at 012fa5c (the settings path in every
flow script and in the chain, spare, hold and read-back scripts), so
each released part signs off again in the next release run.
