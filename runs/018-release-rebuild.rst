=====================================
018 Rebuild of releases 1.0 and 1.1
=====================================

Releases 1.0 and 1.1 must stay buildable while the main line moves to
16 members, and a change to a shared flow script must leave both
released databases unchanged. ``make release-rebuild-check`` rebuilds
release 1.0's final database from ``releases/1.0`` on a copy that holds
only the release's tree, applies ECO 1 on it, and compares both final
DEFs with the digests of runs 011 and 013 in
``releases/1.0/final_def.sha256``.

Reference digests
=================

The records of runs 011 and 013 give no digest. The digests come from
the sign-off command's own reports of those runs, whose ``inputs`` table
lists the SHA-256 of every file that it judged. Those reports
(``report.json`` in the sign-off folder of each run's build) were read
on the machine that made both runs, after run 013, and give::

    run 011  build/boarfish_voq/final/final.def       f6f3f5deec12afed91b9155a940421bc64d98b5385d952f0e4c79e0e8f19a1d3
    run 013  build/boarfish_voq/final/final.def       f6f3f5deec12afed91b9155a940421bc64d98b5385d952f0e4c79e0e8f19a1d3
    run 013  build/boarfish_voq_eco1/final/final.def  c286bd923ac570b48e75859d023bc56d8fc923c528486f37e6b29299fe0c88ac

The digests committed at 173e22d equal those lines. It shows that
a rebuild gives exactly the DEFs that runs 011 and 013 signed off, so
their verdicts carry over to the rebuilt databases. It does not show
that the GDS, the hand-off views or the own checks' figures are
unchanged, since only the DEFs are compared, and the reports themselves
are build output and are not in the project, so a new machine can check
the rebuild against the digests but not the digests against the
reports.

Runs
====

The check was run three times, each from an empty build folder.

=========  ==========================================  =======  =========  ============
Commit     Where                                       Threads  Minutes    Both DEFs
=========  ==========================================  =======  =========  ============
173e22d    working tree, before the layout overlay     8        18.5       equal
(branch)   working tree, with the overlay and spares   4        --         equal
13d74a9    clean clone, with every flow change of      4        22.3       equal
           the derivative up to the RTL freeze
=========  ==========================================  =======  =========  ============

The last run printed::

    sha256sum -c releases/1.0/final_def.sha256
    build/boarfish_voq/final/final.def: OK
    build/boarfish_voq_eco1/final/final.def: OK

Between the first and the last run the shared scripts gained the
overlay hook of ``flow/settings.tcl``, the spare island step of the
floorplan, the stitching's skip of spare flip-flops, the kept port nets
and the move of port buffers at placement, and the spare lines of the
chain view. Each is guarded by a setting that only ``flow/m16.tcl``
sets, and the digests show that none of them reaches the releases.
The synthesized netlist of release 1.0 also stayed equal byte for byte
when synthesis took the member count as a define instead of a
parameter. The thread count does not change either database.

Not checked
===========

- The release benches were run from their copies with the design and
  bench checks only (``make bench-1.0`` and ``make bench-1.1`` with
  ``RELEASE_BENCH_CHECKS=design,bench``, 400/400 Mpps and 8 cycles for
  both); their coverage and mutant checks were not run again, since the
  lock holds their sources.
- The whole sign-off of either release was not run again; the digests
  equal those of the databases that runs 011 and 013 signed off.
- Commits after 13d74a9 change no flow script that the releases use.
