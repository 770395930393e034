=========================================
001 First placement at 16 members
=========================================

The first RTL was taken through synthesis, floorplan, scan swap, power
grid, global placement with scan stitching, repair and detailed
placement at ``MEMBERS`` = 16, with 8 threads. The flow reached
placement in under two minutes. The stage stopped at its last check,
because two endpoints were unconstrained.

Results
=======

The placed figures, at the slow corner with ideal clocks, are below.

==========================  ===================
Figure                      Value
==========================  ===================
Synthesized cells           62,209 (11,235 registers)
Placed cells (no taps)      65,909
Scan flops, chains          11,125 on 16 chains of 695 and 696, one lockup latch
Die                         137.808 x 272.160 um
Utilization, placed         55.1% (cells, taps and macros)
Setup WNS, TNS              -49.2 ps, -55.8 ps
Link-follow loop slack      +304 ps from the read data, +463 ps into the address
Global route                3 gcell edges over the adjusted capacity, all with free tracks
==========================  ===================

The worst path runs from a ``QUANTUM`` register of the register bank
through the deficit arithmetic (seven full adders) and the member and
class arbiters to ``u_scheduler.grant_queue``: 35 cells, of which two
drive about 15 fF of wire across the north band::

    u_registers.g_queue[45].quantum[0]/QN     69.2
    _076901_/CON (FAx1)  ...  _089843_/Y      386.4
    _111261_/Y (AND3x1, 15.0 fF)              967.9
    _113362_/Y (OR3x1, 14.4 fF)              1133.5
    u_scheduler.grant_queue[3]/D             1229.7   slack -49.2

The miss lies within the -62 ps that placement may leave. Its cause is
logic depth in the grant decision, not the floorplan, so it goes back to
the scheduler's RTL if the tree and repair do not close it.

Density and congestion
======================

Region densities after detailed placement are listed below.

============  =========  ==========  =========
Region        Free um2   Cells um2   Density
============  =========  ==========  =========
South          1,280.4        42.9       3.4%
West           5,491.2     2,454.9      44.7%
Link cluster   2,320.7     1,464.7      63.1%
East           1,633.0       825.9      50.6%
North         11,793.5     5,330.8      45.2%
============  =========  ==========  =========

The link cluster's channels are over the 60% limit. A loop channel four
sites wider (17.28 um, tried in run 002 at 11 members) filled to 64.0%,
because the placer drew more of the queue engine into the room, so the
width went back to 16.20 um and the limit is to be held by a partial
placement blockage over the channels. The north band, the expected congestion risk, stayed at 45% with one site of
padding, and global routing found no overflow there.

Open items
==========

- ``u_reset_sync.u_sync.stage1/D`` and
  ``u_bist_controller.u_tap_reset_sync.stage1/D`` have no constraint:
  the flow constraints bound ``rst_n`` and ``trst_n`` to the
  synchronizers' first stages in no mode. This fails ``ci-flow`` until
  the constraints cover them.
- The placed count is 37% over the 48,000 of the plan (see run 002).
- Hold, the clock tree and routing were not run.
