=====================================
007 Power grid and the frozen outline
=====================================

The flow was run from a clean build to GDS and the hand-off views at
13 members with 8 threads (``make signoff``), followed by the sign-off
command on the final database and the project's own checks. It is the
first run with the frozen outline, the denser power grid and the hold
margin between ``clk`` and ``hclk``.

Static IR drop
==============

Run 006 dropped 6.58% on VDD and 6.14% on VSS, against the
specification's 2.4% at the workload's power::

    fail drop/VDD: 6.5769 % (at most 2.4), 46 mV at
         u_queue_engine.u_link_memory.g_bank[6].u_bank.u_macro (57.76, 97.104)
    fail drop/VSS: 6.1393 % (at most 2.4), 43 mV at
         u_queue_engine.u_link_memory.g_bank[2].u_bank.u_macro (33.194, 96.72)

The sign-off power analysis puts 59.3 mW of the 86.5 mW in the ten
128x64 macros (4.4 mW each from their Liberty view and the
specification's 1.5 mW), so the two link columns draw two thirds of the
current. The voltages that sign-off wrote for each pin showed a broad
drop of 30 to 41 mV over the whole west half of the die below the north
band, with the link macros 5 mV worse than the cells beside them, and
only 15 to 20 mV near the VDD bumps. Most of the drop therefore lay in
carrying the current sideways from the bumps, on one 1.6 um M8 and M9
strap for each rail every 50 um (12.5 ohm/sq for each rail) and M7 at
10.8 um, and the rest in the M5 straps that alone met the macros' M4
bars.

The grid was rebuilt from the cause, as the floorplan document derives:
a full M8 and M9 mesh of 1.5 um straps at 5.0 um for each rail, M7 at
5.4 um, and M5 straps at 1.08 um over the macros' supply bars. Each
bump's 16 um pad now feeds the three straps of its rail beneath it, at
nine points. The drop was estimated on run 006's routed database with
the grid rebuilt and the sign-off power of each instance, an estimate
that gave the sign-off figures exactly on the old grid.

Frozen outline
==============

The RTL is frozen, so the outline was set from 54% of run 006's final
area of cells, taps and macros (17,818.6 um2), with the height twice the
width and the die rounded to the steps of the floorplan. The floorplan
rules are unchanged. The west link column again moved by -0.006 um to keep
3 nm between its pin edge and the nearest M3 track.

==============================  =================  =================
Figure                          Run 006            Frozen
==============================  =================  =================
Die (um)                        129.600 x 254.880  132.624 x 261.360
Core (um)                       125.280 x 250.560  128.304 x 257.040
die_area_um2                    33,032.4           34,662.6
core_area_um2                   31,390.2           32,979.3
==============================  =================  =================

The floorplan check held the placed design to 54% from below as well,
which a frozen outline sized from a final database can't meet (52.6%
after placement). With a frozen die it now checks the die against it
and the utilization against the ceiling alone.

Capture hold between the clocks
===============================

The capture mode times ``clk`` and ``hclk`` as one pair, but the chip
delivers them through separate trees. A new check,
``scripts/capture_skew.tcl`` (``make capture-skew``), times the hold
between the two clocks in capture at the fast corner, and again with
either clock 60 ps late. On run 006 it failed::

    capture_hold_hclk_to_clk_ps 9.1 timed, -50.9 with clk 60 ps late, 32 endpoints failing
    capture_hold_clk_to_hclk_ps -0.1 timed, -60.1 with hclk 60 ps late, 34 endpoints failing

Its first version read the SDC before marking the tree as built, so
port budgets counted from an ideal clock and the fabric reset port
read -122 ps. It now reads the SDC as the flow does. The flow's
constraints give the paths between the two clocks a hold uncertainty
of 70 ps (10 ps and 60 ps of skew), so that hold repair leaves that
margin.

Results
=======

The verdict was ``SIGNOFF FAIL`` with 27 checks passed and one failed.
The IR drop check met its limit on both rails, and failed only on the
pending rows of run 006, which no longer matched a failure::

    fail pending/drop/VDD: nothing fails under the pending row boarfish_voq:ir:drop/VDD: remove the row
    fail pending/drop/VSS: nothing fails under the pending row boarfish_voq:ir:drop/VSS: remove the row

Both rows were removed after the run, which leaves the pending list
empty. Setup and hold below are the sign-off command's, worst over all
modes and corners, with extracted parasitics.

==============================  ===============  ===============
Figure                          Run 006          This run
==============================  ===============  ===============
IR drop, VDD                    6.58% (46 mV)    1.38% (9.6 mV)
IR drop, VSS                    6.14% (43 mV)    1.47% (10.3 mV)
Workload power                  86.5 mW          86.5 mW
Setup WNS (ps)                  +185.2           +129.2
Hold WNS (ps)                   -2.2             +7.8
Router violations               0                0
Die area (um2)                  33,032.4         34,662.6
Failing checks                  5                1 (stale rows)
==============================  ===============  ===============

The estimate on run 006's placement had given 1.41% and 1.46%. The
project's own checks on the final database and netlist all passed.
Their figures are listed below.

==============================  ==============  ============
Check                           Figure          Limit
==============================  ==============  ============
Clock insertion, slow corner    291.1 ps        350 ps
Clock skew, slow corner         70.1 ps         80 ps
SLVT share                      2.5% of cells   32%
Hold buffers                    4.42% of area   under 8%
Densest region (link cluster)   45.9%           60%
Capture hold, clk 60 ps late    +29.5 ps        0 ps
Capture hold, hclk 60 ps late   +30.0 ps        0 ps
Scan chains                     585 to 586      within 2%
Scan shift simulation           9,899 bits      pass
BIST simulation                 23,944 cycles   50,000
Unknown outputs after reset     1,692 cycles    pass
==============================  ==============  ============

Open items
==========

- Clock skew rose from 55.6 ps to 70.1 ps in the larger outline, with
  the link macro clock pins latest, and leaves 9.9 ps to the limit.
- The drop was judged at the workload's power against the 2.4% that
  the specification's 3% at 1.25 times that power allows. The block's
  share of a drop across the hierarchy is for chip integration to set.
- The whole sign-off ran once on this flow. The pending rows were
  removed after it, and a partial run of power and IR drop on the same
  database with the list empty then passed both checks
  (``SIGNOFF PARTIAL``, 2 passed). Every other check had passed in the
  whole run, so the next whole run is expected to pass.
- The grid settings lost one unused value after the run, which changes
  no command of the flow.
