=========================
006 First whole sign-off
=========================

The flow was run from a clean build to GDS and the hand-off views at
13 members with 8 threads (``make signoff``), followed by the sign-off
command on the final database and the project's own checks. Scan
stitching now runs only in its own stage after placement, ``trst_n``
gets a port buffer at placement, and the flow's constraints give
``rst_n`` and ``trst_n`` the minimum input delays of the scan modes
with their hold and removal checks kept.

Routing at the west link column
===============================

With the earlier floorplan the router left 436 violations, 400 of them
on M4 along x = 37.3 um, the east pin edge of the mirrored west link
column. The macros' M4 pins are 24 nm deep, and the M3 track at
37.377 um ran 3 nm inside the pin edge at 37.380 um::

    400 M4 37.3     (violations by layer and x, first route)
     12 M5 37.4
      5 M2 21.3

Moving the column by -0.006 um routed clean, and by +0.030 um gave
2,383 violations. The floorplan now reads the M3 track grid and moves
each link column, by less than half a pitch, until the nearest M3 track
stands 3 nm outside its pin edge; it stops if an M3 track runs through
the pins of the descriptor macros. The west link column moved to
29.014 um. Detailed routing and the ECO route then ended with no
violation.

Fabric reset bound
==================

The fabric tree is balanced to the core tree's mean arrival, because
the scan modes time ``clk`` and ``hclk`` as one pair. Without it, 33
scan-mode hold checks failed, by up to -179 ps. With it, the bound of
``ahb_hresetn`` into the core's fabric-reset synchronizer, 1,250 ps
after a 1,100 ps input delay counted from the balanced ``hclk``
arrival, failed by -148 ps at the slow corner. The core samples that
reset through a two-stage synchronizer, so the bound is now one fabric
period (2,500 ps).

Results
=======

Setup and hold below are the sign-off command's, worst over all modes
and corners, with extracted parasitics. The earlier column is the
back end's first trial with the previous floorplan and constraints.

==============================  =============  =============
Figure                          First trial    This run
==============================  =============  =============
Router violations               436            0
Setup WNS (ps)                  -148.4         +185.2
Hold WNS (ps)                   -47.2          -2.2
Failing timing items            18             2
Port without a buffer           ``trst_n``     none
==============================  =============  =============

The verdict was ``SIGNOFF FAIL`` with 23 checks passed (placement,
macros, grid, routing, DRC, LVS, equivalence with synthesis and the RTL,
structure, size, electrical, clocks, SDC, constrained, exceptions,
corners, parasitics, bench, coverage, gate-level simulation, goals) and
five failed::

    fail hold/shift/FF: -0.00221 ns, u_registers.core_in_reset$_SDFF_PP1_/QN
         to u_ahb_slave.u_core_reset_sync.stage1$_DFF_P_/D; 1 of 20430 endpoints miss
    fail hold/capture/FF: -0.00221 ns, the same path
    fail unlisted/func: u_tap_reset_sync.stage2 (tck) to
         u_bist_controller.u_tap_reset_sync.stage1 (clk)
    fail unlisted/capture: u_ahb_slave.ahb_hrdata[20] (hclk) to scan_out[15] (clk)
    fail pending/*: nothing fails under the pending row boarfish_voq:mutants
    error run: power.workload is plusargs, or one of the bench's runs (power, ir)

The project's own checks on the final database and netlist all passed.
Their figures are listed below.

==============================  ==============  ============
Check                           Figure          Limit
==============================  ==============  ============
Clock insertion, slow corner    266.8 ps        350 ps
Clock skew, slow corner         55.6 ps         80 ps
SLVT share                      3.1% of cells   32%
Hold buffers                    3.69% of area   under 8%
Densest region (east band)      52.7%           60%
Scan chains                     585 to 586      within 2%
Scan shift simulation           9,899 bits      pass
BIST simulation                 23,944 cycles   50,000
Unknown outputs after reset     1,692 cycles    pass
==============================  ==============  ============

The run took 46 minutes on 8 threads, 20 of them in the flow to GDS and
the views, and at most 15 GB.

Open items
==========

Each failure was mended after the run.

- The only hold miss crosses from ``clk`` to ``hclk``, which the scan
  modes time as one synchronous pair. The flow's constraints dropped
  the hold checks of the register crossing as the functional modes do,
  so hold repair never saw it. Those three false paths now stand in a
  file of their own that only the functional and BIST modes read. The
  back end taken again with this change gave, in a sign-off run of the
  slack check alone, setup +183.1 ps and hold +10.1 ps, with all 96
  items passing and no routing violation.
- The crossing of the TAP's synchronized reset into the BIST
  controller's synchronizer, and the path from the last scan chain's
  fabric register to its scan output in the scan modes, are listed in
  the sign-off configuration. The crossings check then passed, 17 of 17.
- The workload of the power analysis is named by the bench's plusargs.
- The bench now catches 26 of 30 mutants and 17 of 20 in control logic,
  so the pending row of the mutants was removed.

A partial run of power, IR drop and crossings on the same database
then gave 86.5 mW for the workload, and an IR drop over the limit on
both rails, which stands in the pending list::

    fail drop/VDD: 6.5769 % (at most 2.4), 46 mV at
         u_queue_engine.u_link_memory.g_bank[6].u_bank.u_macro (57.76, 97.104)
    fail drop/VSS: 6.1393 % (at most 2.4), 43 mV at
         u_queue_engine.u_link_memory.g_bank[2].u_bank.u_macro (33.194, 96.72)

The worst points lie on the link macros in the middle of the die, which
reach the grid only through their M4 supply bars and the M5 straps.

Not checked: the whole sign-off was run once. Power, IR drop and the
mended hold were judged by partial runs, and a whole run on the mended
flow is still to be made.
