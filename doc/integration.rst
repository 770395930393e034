.. ====================================================================
.. integration.rst    Boarfish-VOQ chip integration notes
.. ====================================================================

===============================
Boarfish-VOQ Integration Notes
===============================

1 Design
========

One Boarfish-VOQ instance serves each 200G stack port. Its west edge faces
the ingress pipeline, its east edge faces stack-port transmit and receive,
its north edge the AHB-Lite fabric, and its south edge the chip's test
controller and scan channels. The block is 138.240 x 272.160 um, routes its
signals on M1 to M7 and takes its supplies on M8 and M9 from bumps above
it. These notes give what the chip must provide around the block. The
ports, registers and protocols are specified in *Boarfish-VOQ Interface*.

These notes describe release 2.0, the 16-member derivative
``boarfish_voq_m16`` with 128 queues. It has the function of release 1.1
at 16 members, with an outline, a placement and spare cells of its own.
Release 2.1 is release 2.0 with one register added in metal alone, the
backpressure class enable, and it keeps release 2.0's ports, pins,
outline, clocks and modes. The changes that an integrator must allow for
between releases are given in section 13, and the spare cells and their
use in a change made in metal alone in section 14. Release 3.0, the
1 GHz speed grade of release 2.1, is released at commit 7f00638
(section 13.1). Releases 1.0 and 1.1 (13 members) keep the figures of their own
release runs, runs 011 and 013.

The figures in these notes come from run 022, which built the database
of the release's RTL, constraints and layout scripts from a clean clone,
ran the project's own checks on it and the sign-off command's power,
drop, clock and timing checks. The reports are in the build folder
``build/boarfish_voq_m16``, written by ``make signoff``. Each table names
the make target whose report holds its figures, so that they can be
renewed from the release build. The sign-off command's figures come from
its reports of run 022.

2 Clocks
========

2.1 Clock pins
--------------

The three clocks are mutually asynchronous in functional use. Their pins
are below, with the centre of each pin in block coordinates.

=========  ========================  =====  ==========  ==================  =================
Clock      Pin                       Layer  Functional  Scan shift and      Reset of the
                                                        capture             domain
=========  ========================  =====  ==========  ==================  =================
``clk``    West edge, y = 181.260    M4     800 MHz     100 MHz             ``rst_n``
``hclk``   North edge, x = 63.660    M5     400 MHz     100 MHz             ``ahb_hresetn``
``tck``    South edge, x = 74.892    M5     50 MHz      50 MHz              ``trst_n``
=========  ========================  =====  ==========  ==================  =================

In the scan modes ``clk`` and ``hclk`` are driven at 100 MHz from one
tester source (section 8).

``clk`` must run at least as fast as ``hclk`` whenever register transfers
are made. After an abandoned transfer the slave waits a fixed number of
``hclk`` cycles before its next request, and that wait covers a late
acknowledge from the core only at that ratio. After a core reset a
transfer is served from the third rising edge of ``hclk`` after the 16th
rising edge of ``clk`` after ``rst_n`` rises. That is within the 12 ``hclk``
edges of the bound in *Boarfish-VOQ Interface*, section 8.1, while ``clk``
runs at 1.25 ns or faster beside ``hclk`` at 2.5 ns.

2.2 Insertion delay and skew
----------------------------

The chip's tree for ``clk`` must bring the neighbours' port registers to the
block's mean clock arrival, because the port budgets of the west and east
edges count from that arrival at the block's registers. The same holds for
``hclk`` and the fabric. The figures below are taken from the clock pin,
driven by the constraints' port driver (``BUFx4_ASAP7_75t_R``), with the
extracted parasitics and the 5% early and late derates. Skew is the worst
pair of sinks with the common part of their paths credited. The limits of
the specification, at most 350 ps of insertion and 80 ps of skew, apply to
``clk`` at the slow corner. The figures are release 2.0's and 2.1's.
Release 3.0's, which differ, are in section 13.1.

=========  ======  ======  ==============  ============  ==============  ========
Clock      Corner  Sinks   Earliest (ps)   Mean (ps)     Latest (ps)     Skew
                                                                         (ps)
=========  ======  ======  ==============  ============  ==============  ========
``clk``    Slow    11,001  197.8           225.2         261.4           56.1
``clk``    Fast    11,001  111.0           129.2         153.1           38.5
``hclk``   Slow    87      225.7           243.6         261.5           13.3
``hclk``   Fast    87      134.6           146.9         159.0           11.5
=========  ======  ======  ==============  ============  ==============  ========

The figures are those of ``make clock-figures``
(``checks/clock_figures.rpt``). The ``clk`` sinks include 52 spare scan
flip-flops on leaves of the tree (section 14). The latest ``clk`` sink is a
quantum register behind its clock gate. The sign-off command's clocks check
in run 022 gave mean arrivals within 4.5 ps of these figures: 226.9 ps and
130.7 ps for ``clk``, 248.0 ps and 150.8 ps for ``hclk``, and 131.9 ps and
74.4 ps for ``tck``, at the slow and fast corners. ``tck`` reaches 111
registers, six of them on its falling edge, and needs no balancing with the
neighbours.

The Liberty views hold the insertion delay of each clock pin as its minimum
and maximum clock tree path, for the chip's tree builder to balance
against.

3 Port budgets
==============

Every input of the core and fabric domains goes into a register at the port,
and every output comes from a register. The outside delay of each
interface is below, counted from the mean clock arrival of section 2.2,
with the worst slack that the block leaves at its ports in the functional
mode, for releases 2.0 and 2.1 (release 3.0 in section 13.1). Reserved input bits that the block does not read have no timed path,
and the TAP outputs change on the falling edge of ``tck``.

=====  ================================  ========  =====  ==========  ===========  ================  ===============
Edge   Ports                             Clock     Layer  Outside     Outside      Worst             Worst
                                                          input (ps)  output (ps)  setup, slow (ps)  hold, fast (ps)
=====  ================================  ========  =====  ==========  ===========  ================  ===============
West   ``enq_*`` in                      ``clk``   M4     500                      479.7             28.1
West   ``enq_*`` out                     ``clk``   M4                 500          480.3             34.7
East   ``deq_credit``, ``deq_tx_empty``  ``clk``   M4     600                      381.0             35.1
East   ``deq_*`` out                     ``clk``   M4                 625          249.1             32.9
East   ``bp_*``                          ``clk``   M4     680                      273.9             48.3
North  ``ahb_*`` in                      ``hclk``  M5     1,100                    882.8             19.3
North  ``ahb_*`` out                     ``hclk``  M5                 1,100        1,063.5           57.5
South  ``tms``, ``tdi``                  ``tck``   M5     8,000                    11,189.9          14.4
South  ``tdo``, ``tdo_en``               ``tck``   M5                 8,000        1,282.8           10,030.0
=====  ================================  ========  =====  ==========  ===========  ================  ===============

The slacks are those of ``make port-figures`` (``checks/port_figures.rpt``). The minimum outside delay is 0 on every port.
In the scan modes every port, the scan ports included, has 4,000 ps
outside at 100 MHz. Port drivers are ``BUFx4_ASAP7_75t_R`` and loads
10 fF.

4 Resets
========

Each domain has its own reset, and each can be asserted and released alone
and in any order, because each domain answers for the others' resets. No
port accepts a transfer while the logic behind it is in reset. What the
chip must provide for each reset is below. The outcome at each port is
given in *Boarfish-VOQ Interface*, section 8.

=================  ========  ============================================================
Reset              Domain    Assertion and release
=================  ========  ============================================================
``rst_n``          Core      Asynchronous, synchronized in the block. Low for at least
                             four ``clk`` cycles with ``clk`` running
``ahb_hresetn``    Fabric    Synchronous to ``hclk``, within the AHB-Lite input budget
``trst_n``         TCK       Asserted at any time, released at any time. ``tms`` is held
                             high for the first two rising edges of ``tck`` after release
=================  ========  ============================================================

A reset of one domain alone has the effects below.

=================  =======================================================================
Reset alone        Effect
=================  =======================================================================
Core               Queues, counts, deficits, XOFF flags, credits and core registers are
                   reset and every queued descriptor is dropped (section 6). AHB-Lite
                   transfers get ERROR until the core is out of reset. BIST mode ends, and
                   the BIST results are kept
Fabric             The AHB-Lite transfer in flight is abandoned. The core runs on
TCK                The TAP returns to Test-Logic-Reset. The core, the fabric slave and a
                   BIST run are not touched
=================  =======================================================================

A core reset while ``trst_n`` is low clears the BIST results as well, which
is what happens at power-up. The usual order at power-up is below.

=====  ================================================================================
Step   Action
=====  ================================================================================
1      Start ``clk``, ``hclk`` and ``tck``, with ``rst_n``, ``ahb_hresetn`` and ``trst_n``
       low. Hold ``rst_n`` low for at least four ``clk`` cycles
2      Release ``ahb_hresetn`` synchronously to ``hclk``
3      Release ``rst_n``. AHB-Lite transfers get ERROR until the core is out of reset
4      Wait for ``STATUS[0]`` (free list built) or for ``enq_ready``. Program
       ``QUANTUM``, ``LIMIT``, ``CLASS_WEIGHT``, ``CREDIT_LIMIT`` and ``BP_TICK``,
       and clear the ``MEMBER_ENABLE`` bit of every member that is not in the stack.
       In release 2.1, clear the ``BP_CLASS_ENABLE`` bit of every lossy class
5      Raise ``deq_tx_empty`` from transmit to enable credits, then send traffic
=====  ================================================================================

``trst_n`` is kept low in functional use, so the TAP stays in
Test-Logic-Reset, and is released only for test access.

5 Credits and transmit empty
============================

Transmit returns one credit for each packet it has sent, as a one-cycle
pulse on ``deq_credit``. A credit limit of C keeps the port at one packet a
frame when each credit comes on ``deq_credit`` no later than 2C - 7 cycles
after its packet's ``deq_valid``. The reset limit of 16 allows 25 cycles, and
a slower return needs a larger ``CREDIT_LIMIT`` to keep the port at line
rate.

After a core reset the block has no record of the packets that transmit
still holds, so it makes no grant and ignores credits until
``deq_tx_empty`` is seen high. Credits pulsed before or with that first
high are ignored and not counted as errors. Once the credits are enabled
``deq_tx_empty`` is no longer read, until the next core reset.

Transmit must raise ``deq_tx_empty`` only when it holds no packet of this
port and owes no credit pulse, with its last pulse at the latest in the
cycle in which ``deq_tx_empty`` rises. Otherwise a late pulse is counted
against a packet granted after the reset, and the packets that transmit
holds can exceed the credit limit.

6 Enqueue, refusals and buffer reclaim
======================================

A refused enqueue is reported on ``enq_refuse_*`` with its descriptor, and
the buffer it names stays with its owner, the ingress pipeline, which must
release it. The report has no ready, so the receiver takes one report in any
two cycles.

A peer that keeps a queue in XOFF must repeat the XOFF message before the
refresh timer ends, that is within ``7 x BP_TICK`` core cycles of the
previous message (7,168 cycles, 9.0 us, at the reset value). Otherwise the
queue returns to XON. Messages for members beyond ``MEMBERS`` are ignored.

An output with ``deq_data[40]`` high carries the descriptor as read, with an
uncorrectable error, so its buffer address and length can't be trusted.
Transmit should drop such a packet and leave the buffer to its owner's
record rather than free the buffer it names.

A core reset drops every queued descriptor, every packet between grant and
output, and every refusal not yet reported, without a report. The block
keeps no record of them, so their buffers are reclaimed by the ingress
owner, as below.

=====  ==========================================================================
Step   Action
=====  ==========================================================================
1      Stop enqueues to the port (``enq_ready`` falls in any case) and assert
       ``rst_n``
2      Release ``rst_n`` and wait for ``deq_tx_empty`` to be high, so that
       transmit has sent or released everything it received from the port
3      Release every buffer handed to the port on ``enq_*`` that was neither
       reported as refused nor output on ``deq_data`` before the reset
4      Once ``enq_ready`` is high, clear the ``MEMBER_ENABLE`` bit of every member
       that is still away (section 7) and resume enqueues
=====  ==========================================================================

The same procedure recovers from a link error (``STATUS[1]``), which stops
the port until a core reset, and from BIST, which leaves the queue memories
holding test patterns.

7 Member leave and return
=========================

When a stack member leaves the stack, because its stack link goes down or
the unit restarts, software stops new descriptors to the member's eight
queues and lets what they hold drain to transmit. From release 1.1 on this
is done with the member's bit in ``MEMBER_ENABLE`` (*Boarfish-VOQ Interface*,
section 6.2). While the bit is 0, every enqueue to the member is refused
with reason 3 and reported, and the ingress pipeline releases its buffer as
for any refusal (section 6). The member's queues are scheduled, credited
and stopped by XOFF as usual. The sequence for member ``m`` is below.

=====  ==========================================================================
Step   Action
=====  ==========================================================================
1      Clear bit ``m`` of ``MEMBER_ENABLE`` with a read, modify and write.
       Enqueues decided after the write completes are refused
2      Read ``PENDING[q]`` of queues ``8m`` to ``8m + 7`` until all eight read 0.
       Every descriptor of the member has then been granted
3      Wait at least six core cycles (7.5 ns) after the last of these reads
       completes. Every packet of the member has then been output
4      When the member returns, set bit ``m`` again. Enqueues decided after the
       write completes are admitted
=====  ==========================================================================

An enqueue admitted while the write of step 1 is in progress is counted in
``PENDING[q]`` in its decision cycle, so the reads of step 2, which follow
the completion of the write, include it. ``PENDING[q]`` falls at the grant,
and a granted packet leaves within the grant-to-output budget of six
cycles (*Boarfish-VOQ Interface*, section 5), which step 3 covers. The bit
can be set again before the drain ends. The queues then admit behind the
descriptors they still hold, and the order within each queue is kept.

The drain needs grants, and grants need credits. It goes on only while
transmit returns credits and ``OUTSTANDING`` is below ``CREDIT_LIMIT``, and
not at all while credits are disabled after a core reset. Once output, the
member's packets are held by transmit, which returns their credits as it
sends them. ``OUTSTANDING`` counts the packets of the whole port, so it
can't show those of one member, and the sequence does not wait for their
credits.

A queue in XOFF is not granted. Without a refresh its XOFF ends by the
timeout, at most ``8 x BP_TICK`` cycles after the last XOFF message. With
``BP_TICK`` at 0 there is no timeout, and a queue left in XOFF drains only
after an XON for it. Software should bound the wait of step 2, and
``XOFF[m]`` then shows which of the member's queues are held.

``MEMBER_ENABLE`` holds the bits of every member in one word, so software
that changes it from more than one context must serialize its read, modify
and write sequences. A core reset sets every bit and drops every queued
descriptor (section 6), so a member that is still away must have its bit
cleared again before enqueues resume.

Release 1.0 has no ``MEMBER_ENABLE``, and its address reads 0 there. On
release 1.0 the same drain can be made by writing ``LIMIT[q]`` of the
member's eight queues to 0 in step 1 and restoring their values in step 4,
because a limit of 0 refuses every enqueue to its queue. The refusals then
carry reason 1 and are counted in ``REFUSE_LIMIT_COUNT``.

8 Scan
======

8.1 Protocol
------------

Every flip-flop of the ``clk`` and ``hclk`` domains is on one of 16 scan
chains. The TAP's flip-flops are not on the chains. The test ports and
modes are below.

=============  =============  ===========  ======================================================
Mode           ``scan_mode``  ``scan_en``  Clocks
=============  =============  ===========  ======================================================
``shift``      1              1            ``clk`` and ``hclk`` pulse together at 100 MHz
``capture``    1              0            One of ``clk`` and ``hclk`` pulses in each capture
                                           cycle
Functional     0              0            Scan outputs held at 0
=============  =============  ===========  ======================================================

Outside the scan modes, in functional use and in BIST, ``scan_in``,
``scan_en`` and ``scan_mode`` must be held low, because the constraints of
the ``func`` and ``mbist`` modes assume it. In both scan modes ``trst_n``
is held low, so that the TAP, which is not scanned, can't start BIST or
change the status that the core synchronizes. ``rst_n`` and
``ahb_hresetn`` are held high during shift. A full load or unload takes 689
shift cycles, 6.89 us at 100 MHz.

8.2 Chains
----------

The chains are given below, from the chain order view. Position 0 of a
chain is the register next to its scan input. Every register is an ASAP7
scan flip-flop, which has only an inverting output, so a chain inverts when
it holds an odd number of registers. The output gate at each scan output
passes the chain while ``scan_mode`` is high and does not invert.

=======  =================  ==================  =========  =======  =========
Chains   Scan inputs        Scan outputs        Registers  Lockup   Inverting
                                                           latches
=======  =================  ==================  =========  =======  =========
0 to 4   ``scan_in[0:4]``   ``scan_out[0:4]``   689        0        Yes
5 to 14  ``scan_in[5:14]``  ``scan_out[5:14]``  688        0        No
15       ``scan_in[15]``    ``scan_out[15]``    688        1        No
=======  =================  ==================  =========  =======  =========

Chain 15 holds the 601 last ``clk`` registers of the placement order at
positions 0 to 600, then the lockup latch, then the 87 ``hclk`` registers
at positions 601 to 687. Every other chain holds ``clk`` registers only.
The 52 spare flip-flops (section 14) are on no chain, and the chain order
view lists them as unchained. In release 2.1 eight of them, the
registers of ``BP_CLASS_ENABLE``, are on chains, each cut in between two
``clk`` registers and never in the ``hclk`` segment of chain 15, with at
most two on one chain. The chains of release 2.1 are given in section
13.1.

8.3 Lockup latch
----------------

The lockup latch sits where chain 15 passes from the ``clk`` domain to the
``hclk`` domain. It is clocked by ``clk``, the launching clock, and is open
while ``clk`` is low, so it holds the last ``clk`` bit for half a cycle. It
serves shift, where ``clk`` and ``hclk`` pulse together but reach the block
through pins that the chip does not balance against each other, and it
covers any skew between them well beyond the block's own.

8.4 Capture
-----------

In capture only one of ``clk`` and ``hclk`` may pulse in each capture
cycle. The two pins are not balanced at chip level, so a hold path from one
domain to the other would otherwise depend on chip-level skew. A path
between the domains is tested by launching it with one clock's capture
pulse and capturing it with the other's in the next cycle. The block's
hold repair leaves 60 ps of margin on the paths between the two clocks as
a second guard. The hold slack of those paths in the ``capture`` mode, at
the fast corner with either clock 60 ps late, is below.

==============================  ==============  ======================
Paths                           Timed (ps)      Capture clock 60 ps
                                                late (ps)
==============================  ==============  ======================
``hclk`` to ``clk``             90.2            30.2
``clk`` to ``hclk``             89.3            29.3
==============================  ==============  ======================

The figures are those of ``make capture-skew``, which ``make signoff``
runs on the final database (``checks/capture-skew.log``).

9 Memory BIST
=============

BIST is run from the chip's test controller through the block's TAP, as
given in *Boarfish-VOQ TAP Instructions*, section 5. Before BIST the port
must be idle. After it the block needs a core reset and the procedure of
section 6 before traffic. The results stay readable through the TAP across
that reset, until the next BIST start, provided ``trst_n`` stays high.

10 Power
========

10.1 Bumps
----------

VDD and VSS come from bumps on a 50 um grid that starts 25 um from the
block's origin, VDD where the sum of the column and row numbers is even.
Each bump's 16 um pad lands on the M9 straps of its net beneath it, which
are 1.5 um wide on a 5 um pitch for each net. The bumps are below, by their
centres in block coordinates.

=======  ==========================================================================
Net      Bump centres (x, y) in um
=======  ==========================================================================
VDD      (25, 25), (25, 125), (25, 225), (75, 75), (75, 175), (125, 25), (125, 125),
         (125, 225)
VSS      (25, 75), (25, 175), (75, 25), (75, 125), (75, 225), (125, 75), (125, 175)
=======  ==========================================================================

Every pad reaches three straps of its net.

10.2 Static IR drop
-------------------

The specification allows a static drop of 3% per rail at 1.25 times the
peak workload's power. Static drop scales with current, so the limit at the
workload's own power is 2.4%, which is 15 mV at 0.63 V. Drops of the levels
of a hierarchy add, so the limit is shared between them. The bumps land on
the block's own M9, so no chip grid stands between a bump and the block,
and the block takes the whole 2.4% from the bump to the cells. The drop
measured by sign-off at the workload's power is below, with what is left of
the share.

===  =========  ========  =========  ========
Net  Limit (%)  Drop (%)  Drop (mV)  Left (%)
===  =========  ========  =========  ========
VDD  2.4        1.51      10.5       0.89
VSS  2.4        1.47      10.3       0.93
===  =========  ========  =========  ========

The workload's power is 88.6 mW, of which 74.0 mW is in the macros, taken
from their typical Liberty views and the specification's 5 mW and 1.5 mW a
macro. The worst drop of both nets lies at macro clock buffers, at (59.5,
112.1) um on VDD and (48.8, 44.8) um on VSS. A chip that feeds the block
through a grid of its own instead of bumps on it must keep that grid's drop
to the block's M9 within what is left, at the same power.

The drops, the power and the places of the worst drop are the sign-off
command's in run 022.

11 Estimates
============

The macros have typical Liberty views only, and the constraints derate their
delays by 10% early and late. The figures below rest on those views, or on
fixed macro powers, and are estimates.

====================================  ============================================================
Figure                                What rests on the macro views
====================================  ============================================================
Setup and hold at macro pins          Every path into or out of a macro. The worst are 171.6 ps
                                      of setup at the slow corner and 16.2 ps of hold at the fast
                                      corner (``make port-figures``)
Link-follow loop and BIST collars     Macro read data and the collar paths of the ``mbist`` mode
Clock insertion and skew              The macros' clock pin loads, which each macro clock pin's
                                      own buffer drives
Power and IR drop                     Each macro's power, from its typical view and the
                                      specification's 5 mW (2048x39) or 1.5 mW (128x64)
====================================  ============================================================

The port timing of section 3 does not pass through a macro, because every
port has its own register.

12 Hand-off views
=================

Every view of release 2.0 is written from the final database by
``make handoff``, and ``make handoff-readback`` reads each one back in a
fresh session and records in ``views/readback.rpt`` how it compares with
the database. ``make signoff`` runs both. The views are below, by their
paths in the build folder (``build/boarfish_voq_m16``). Those of release
1.1 are written into ``build/boarfish_voq_eco1`` by ``make signoff-1.1``,
and those of release 2.1 from the ECO's final database into
``build/boarfish_voq_eco2``. The sets of different releases must not be
mixed.

=============================  =======================================  =========================================
View                           File                                     Read back
=============================  =======================================  =========================================
GDS                            ``views/boarfish_voq.gds``               Top cell and outline, macro black boxes
Abstract LEF                   ``views/boarfish_voq.lef``               Size, pin edges and layers, obstructions
Liberty, slow corner           ``views/boarfish_voq_slow.lib``          Pins, area, an arc of each port group
Liberty, fast corner           ``views/boarfish_voq_fast.lib``          Pins, area, an arc of each port group
Netlist, scan inserted         ``views/boarfish_voq.v``                 Cell count, chain registers
Scan chain order               ``views/boarfish_voq_scan_chains.txt``   Rules, equal to the stitched order
Spare cells                    ``views/boarfish_voq_spare_cells.txt``   Place, fixing and island in the DEF,
                                                                        ties and open outputs in the netlist
Parasitics                     ``views/boarfish_voq.spef``              Annotation of every driver with a load
Constraints of each mode       ``views/sdc/func.sdc``, ``shift.sdc``,   Read, worst slacks equal to the source
                               ``capture.sdc``, ``mbist.sdc``           constraints on the database
TAP instructions               *Boarfish-VOQ TAP Instructions*
=============================  =======================================  =========================================

The views differ from the database in the ways below, which the chip must
allow for.

- The kit's macros have no layout, so the GDS holds ``fakeram7_2048x39``
  and ``fakeregfile_128x64`` as empty cells, placed as in the database.
- The abstract obstructs every layer from M1 to M9 over the whole block.
  The supply pins are the M9 straps, and the signal pins sit on the edges
  on M4 (west and east) and M5 (north and south).
- The Liberty views give nominal delays for their delay arcs, while their
  setup and hold arcs hold the block's 5% derates. The chip must derate
  the instance by 5% early and late, as the block's constraints do. With
  that derate the readback of run 022 found every sampled port arc of both
  views within 2.1 ps of the database, and without it the output arcs up
  to 25 ps optimistic. The area of a view is the sum of its cells' Liberty
  areas, 19,027.6 um2, not the outline's 37,623.4 um2. The scan ports have
  no arcs, because the views are of the ``func`` mode, in which they are
  held low.
- The netlist leaves out the tap, decap and fill cells. The chains are
  stitched in the layout, so the final netlist is the scan-inserted one.
- The SPEF is the layout tool's extraction, which the block's own timing
  scripts read too. The sign-off command extracts the layout again from
  the same rules with its own tools, and finds about 9% less wire
  capacitance and 2% more wire resistance over all nets. On run 017's
  database of the 16-member derivative, run 021 (run record *021 Own
  timing session*) read the worst setup path, grant to refill, at +132.5
  ps with this SPEF and at +148.0 ps with the sign-off command's, where
  sign-off reads +148.3 ps. The remaining 0.3 ps is the timer's, since the
  block's own script in the sign-off command's timer, with its SPEF, reads
  +148.3 ps. Release 1.0's database gave +123.2, +136.9 and +137.8 ps in
  the same way. Setup read from this SPEF is therefore pessimistic, while
  hold at the fast corner reads up to 1.7 ps better than with the sign-off
  command's parasitics (``enq_*`` inputs +19.7 against +18.0 ps). Output
  ports read 27 ps less setup slack in the block's own scripts than at
  sign-off even with the sign-off command's SPEF (``deq_*`` outputs +235.8
  against +262.6 ps at the slow corner), because the layout tool's timer
  takes the clock at a port delay's reference pin early, as a capturing
  clock, and the sign-off command takes its late arrival.
- Each flat SDC names a register pin of the block as the reference of every
  port delay, the one nearest the mean clock arrival at the slow corner.

13 Changes between releases
===========================

13.1 Release 3.0 against release 2.1
------------------------------------

Release 3.0 is the 1 GHz speed grade of release 2.1. It has release
2.1's function and register map at 16 members, with ECO 2 written into
the RTL, and it is laid out anew on all layers inside release 2.0's
outline and pins (*Boarfish-VOQ Specification*, section 13). It is
released at commit 7f00638 and signed off with the release bars in run
036. Its RTL differs from release 2.1's only in the enqueue port, which
decides every transfer one or two cycles after it is taken, also behind
a burst. What the chip must allow for against release 2.1 is below.

==================  ===================================================================
Item                Change in release 3.0
==================  ===================================================================
Core clock          ``clk`` at 1 GHz in ``func`` and ``mbist``, with 30 ps of setup
                    uncertainty. ``hclk`` (400 MHz), TCK (50 MHz), the scan modes
                    (100 MHz) and every hold uncertainty are unchanged
Port budgets        The external budgets keep their figures in ps (section 3), so the
                    time left inside the block at 1 GHz is 470 ps for ``enq_*``,
                    345 ps for ``deq_*`` outputs, 370 ps for ``deq_*`` inputs and
                    290 ps for ``bp_*``
Throughput          One enqueue and one dequeue every two core cycles, 500 Mpps each
                    way. XOFF stop, packets in flight and credits are release 2.1's
Enqueue port        ``enq_ready`` is low for the cycle after a transfer that waits a
                    cycle for its decision. Refusals come two or three cycles after
                    the handshake and an empty queue's latency is 8 or 9 cycles, also
                    behind a burst, where release 2.1 took up to six and 12
                    (*Boarfish-VOQ Interface*, section 3.1)
Test                IDCODE 0x3B0A6001 (version 3). The netlist and the chains are new,
                    so the tester needs release 3.0's pattern set and chain order. BIST
                    runs at 1 GHz
Power and IR        Measured with the ``workload`` run, which offers 372.5 Mpps at
                    1 GHz, above the 297.6 Mpps of line rate, and with the macro powers
                    scaled by the clock (6.25 mW for each descriptor macro and
                    1.875 mW for each 128x64 macro). Both figures are upper bounds,
                    because at line rate the accesses per second do not grow with the
                    clock
Clock arrival       Mean ``clk`` arrival 237.1 ps at the slow corner and 138.1 ps at
                    the fast one, and ``hclk`` 236.9 and 140.2 ps, against release
                    2.1's 226.9, 130.7, 248.0 and 150.8 ps. The port budgets count
                    from these
Unchanged           Ports, pins, their positions and layers, the outline, bumps, the
                    clock pins and insertion cap (350 ps) and skew (80 ps), modes and
                    macros
==================  ===================================================================

Software written for release 2.1 runs unchanged on release 3.0. A tester
tells the two apart by IDCODE.

The figures of release 3.0's final database are below, from the
sign-off command and the project's own checks in run 034,
beside release 2.1's from run 027. Macro timing and power rest on
typical-only views and the specification's macro powers, so the
figures that include them are estimates.

=================================  ================  ================
Figure                             Release 2.1       Release 3.0
=================================  ================  ================
Core clock                         800 MHz           1 GHz
Setup slack, worst mode            +61.0 ps          +9.0 ps
Hold slack, fast corner            +8.8 ps           +7.0 ps
``clk`` insertion, slow corner     261.6 ps          279.0 ps
``clk`` skew, slow corner          56.1 ps           65.7 ps
SLVT share of cells                1.0%              18.8%
Hold buffer area                   3.85%             3.71%
Power, ``workload`` run            88.7 mW           111.3 mW
IR drop, VDD and VSS               1.51%, 1.47%      1.90%, 1.78%
Placed cells                       62,913            67,765
Spare cells                        858 (201 taken)   1,014
=================================  ================  ================

Release 2.1's SLVT and hold buffer figures are release 2.0's, since
ECO 2 changed no cell. Release 3.0's worst setup path runs from the
enqueue skid flag to a pending count, and the scheduler's path groups
end at +3.6 to +104.2 ps in the project's own timing session, which
reads up to about 16 ps under the sign-off command (section 12). A
change in metal on release 3.0 starts from those margins.

Release 3.0's port budgets count from its mean arrivals given above, and
the worst slacks that it leaves at its ports in the
functional mode are below, from ``make port-figures`` on run 034's
final database. The outside delays are those of section 3.

=====  ================================  ================  ===============
Edge   Ports                             Worst             Worst
                                         setup, slow (ps)  hold, fast (ps)
=====  ================================  ================  ===============
West   ``enq_*`` in                      245.8             24.0
West   ``enq_*`` out                     174.9             39.3
East   ``deq_credit``, ``deq_tx_empty``  174.4             23.0
East   ``deq_*`` out                     97.5              33.1
East   ``bp_*``                          41.2              21.8
North  ``ahb_*`` in                      853.0             8.7
North  ``ahb_*`` out                     1,118.8           56.2
South  ``tms``, ``tdi``                  11,246.8          12.2
South  ``tdo``, ``tdo_en``               1,277.7           10,026.5
=====  ================================  ================  ===============

13.2 Release 2.1 against release 2.0
------------------------------------

Release 2.1 is release 2.0 with ECO 2, the backpressure class enable,
made in metal alone on release 2.0's routed database, and signed off in
its release run (run 027). Its figures come from the ECO record and the
layout of run 025, which run 027 rebuilt from a clean clone with the
same figures. What software, the tester and the chip see of it against
release 2.0 is below.

==================  ===================================================================
Item                Change in release 2.1
==================  ===================================================================
Registers           ``BP_CLASS_ENABLE`` at 0x660, bits [7:0], reset 0xFF. The XOFF of a
                    disabled class is not applied, and its XON is (*Boarfish-VOQ
                    Interface*, section 5). Every other register is unchanged
Test                IDCODE 0x2B0A6001, against 0x1B0A6001 (version 2, same part
                    number). The eight new registers are on the chains, so the chain
                    lengths and order are new
Spare cells         The spares that ECO 2 took are marked as used in the spare list
                    (section 14)
Views               Every view of section 12 but the TAP instructions is written again
                    from the ECO database and replaces that of release 2.0
Unchanged           Ports, pins, their positions and layers, the outline, the order of
                    the pins in the abstract LEF, bumps, clocks, modes and macros
==================  ===================================================================

Software written for release 2.0 runs unchanged on release 2.1, because
a core reset enables every class and messages then act as in release
2.0. Software that serves both tells them apart by ``BP_CLASS_ENABLE``,
which reads 0xFF after a core reset in release 2.1 and 0 in release 2.0.
A tester tells them apart by IDCODE and must load the pattern set of
release 2.1, whose chains are below.

The table below gives release 2.1's chains. A full load shifts 690
cycles, one more than release 2.0's 689, and the chains hold 11,021
registers against 11,013. Chain 15 keeps its lockup latch before the
``hclk`` segment. Each new register is a scan flip-flop with only an
inverted output, so chains 3 and 11, which took one each, change their
inversion, while chains 5, 7 and 8 took two and keep theirs. The chain
order view names every register in shift order.

==========  =========  =============  =========  ======================
Chains      Registers  Lockup latch   Inverting  New registers
==========  =========  =============  =========  ======================
0 to 2      689        none           yes        none
3           690        none           no         enable bit 1
4           689        none           yes        none
5           690        none           no         enable bits 3 and 6
6           688        none           no         none
7           690        none           no         enable bits 0 and 4
8           690        none           no         enable bits 5 and 7
9, 10       688        none           no         none
11          689        none           yes        enable bit 2
12 to 14    688        none           no         none
15          688        1              no         none
==========  =========  =============  =========  ======================

The chip's floorplan and its routing to the block are kept, and its
timing, LVS and scan patterns are run again with release 2.1's views.

13.3 Release 2.0 against release 1.1
------------------------------------

Release 2.0 is a new part rather than a revision of release 1.1. Its
changes that the chip must allow for are below.

==================  ===================================================================
Item                Change in release 2.0
==================  ===================================================================
Members and queues  16 members and 128 queues, against 13 and 104. ``MEMBERS`` reads 16,
                    ``MEMBER_ENABLE`` resets to 0xFFFF, and the queue registers of queues
                    104 to 127 and ``XOFF[13]`` to ``XOFF[15]`` are mapped
Outline and pins    138.240 x 272.160 um, against 132.624 x 261.360 um. The ports, their
                    edges and layers are those of release 1.1, and their positions along
                    the edges are new (section 2.1 and the abstract LEF)
Bumps               The same bump grid and the same bumps, each pad reaching three
                    straps (section 10.1)
Test                IDCODE 0x1B0A6001, against 0x1B0A5001 (part number 0xB0A6). New chain
                    lengths and order (section 8.2), and 52 spare flip-flops that are on
                    no chain
Spare cells         858 spare cells in 26 islands, with a tie cell each (section 14)
Views               Every view of section 12 is new, and the spare cell list is added
==================  ===================================================================

Software written for release 1.1 runs on release 2.0 if it takes the
queue range from ``MEMBERS``, as *Boarfish-VOQ Interface*, section 6.2,
says it should. Software that wrote 13 members into its tables must be
changed. The registers, their addresses and their reset values below queue
104 and member 13 are those of release 1.1. A tester tells the parts apart
by IDCODE and must load the pattern set of release 2.0, whose chains are
about 100 bits longer.

The figures of the database that differ are below, release 1.1's from run
013 and release 2.0's from run 022.

==============================================  ===============  ===============
Figure                                          Release 1.1      Release 2.0
==============================================  ===============  ===============
Scan chain registers                            9,378            11,013
Registers per chain                             585 to 587       688 to 689
Shift cycles of a full load or unload           587              689
Inverting chains                                5 to 7, 9 to 15  0 to 4
Bits checked by the scan shift simulation       9,918            11,547
``clk`` sinks                                   9,314            11,001
``clk`` mean arrival, slow and fast (ps)        227.8, 129.3     225.2, 129.2
``clk`` insertion and skew, slow (ps)           259.9, 52.0      261.4, 56.1
Setup of ``deq_*`` out, slow (ps)               174.7            249.1
Setup at macro pins, slow (ps)                  117.5            171.6
Capture hold, ``clk`` to ``hclk`` (ps)          90.8, 30.8       89.3, 29.3
Capture hold, ``hclk`` to ``clk`` (ps)          89.3, 29.3       90.2, 30.2
Liberty area (um2)                              17,496.5         19,027.6
Workload power (mW)                             86.6             88.6
BIST cycles                                     23,944           23,944
==============================================  ===============  ===============

13.4 Release 1.1 against release 1.0
------------------------------------

The changes of release 1.1 against release 1.0 are below, for a chip that
moves from release 1.0 to 1.1.

==================  ===================================================================
Item                Change in release 1.1
==================  ===================================================================
Ports and outline   None. The pins, their positions and layers, the outline and the
                    order of the pins in the abstract LEF are those of release 1.0
Registers           ``MEMBER_ENABLE`` at 0x63C, reset with every member enabled.
                    Refusal reason 3 also covers a disabled member (section 7)
Views               Every view of section 12 but the TAP instructions is written again
                    from the ECO database and replaces that of release 1.0
Test                The TAP and its IDCODE are unchanged. The scan chain order is
                    that of the new view
==================  ===================================================================

The views of the two releases must not be mixed, because the netlist, the
parasitics, the Liberty timing and the scan chain order each describe one
database. The chip's floorplan and its routing to the block are kept, and
its timing, LVS and scan patterns are run again with the new views.

The ECO added 276 cells and removed 117, and resized or moved none. The
13 registers of ``MEMBER_ENABLE`` were stitched into chains 8 to 14, so
chain 8 now holds an even number of registers and no longer inverts. The
figures of the database that moved are below, release 1.0's from run 011
and release 1.1's from run 013.

==============================================  ===============  ===============
Figure                                          Release 1.0      Release 1.1
==============================================  ===============  ===============
Scan chain registers                            9,365            9,378
Registers per chain                             585 to 586       585 to 587
Shift cycles of a full load or unload           586              587
Inverting chains                                5 to 15          5 to 7, 9 to 15
Bits checked by the scan shift simulation       9,899            9,918
``clk`` sinks                                   9,301            9,314
``clk`` mean arrival, slow and fast (ps)        227.6, 129.2     227.8, 129.3
``clk`` earliest arrival and skew, fast (ps)    111.8, 37.8      112.0, 37.6
Setup of ``deq_*`` out, slow (ps)               192.3            174.7
Setup at macro pins, slow (ps)                  193.7            117.5
Capture hold, ``clk`` to ``hclk`` (ps)          85.8, 25.8       90.8, 30.8
Capture hold, ``hclk`` to ``clk`` (ps)          89.6, 29.6       89.3, 29.3
Liberty area (um2)                              17,479.7         17,496.5
==============================================  ===============  ===============

The capture hold figures are the timed slack and the slack with the capture
clock 60 ps late (section 8.4). Every other port slack of section 3 is
within 6.2 ps of release 1.0's, and the ``hclk`` figures of section 2.2 are
unchanged.

Software written for release 1.0 runs unchanged on release 1.1, because a
core reset enables every member. The IDCODE is the same in both releases,
so software that serves both tells them apart by ``MEMBER_ENABLE``, which
reads non-zero after a core reset only in release 1.1.

14 Spare cells
==============

The block carries 858 spare cells for a later change made in metal alone,
in 26 islands, each island with 2 scan flip-flops, 10 buffers and 21 logic
gates. Their kinds and the share they cover are given in the
specification, section 10.3. Every spare is placed and fixed, every input
of a spare is tied low by a tie cell of its own (the spare's name with
``_tie``), every output is open, and the clock pin of each spare flip-flop
is on a leaf of the ``clk`` tree. The list ``views/boarfish_voq_spare_cells.txt``
gives each spare's cell, place, orientation and island, and
``make handoff-readback`` checks it against the final DEF and netlist.

A change in metal takes up a spare in the steps below. The base layers,
the cells and their places stay as they are.

=====  ==========================================================================
Step   Action
=====  ==========================================================================
1      Choose spares in the island nearest the logic that changes. The north
       and west bands, where the scheduler, the registers and admission sit,
       hold 18 of the 26 islands
2      Cut the wire from the spare's tie cell to each input that the change
       uses, and wire that input to its new driver. Inputs that stay unused
       stay on the tie
3      Wire the spare's output to its loads, cutting their old drivers where
       the change replaces them
4      For a spare flip-flop, wire ``D``. Its clock is already on a leaf. To
       put it on a scan chain, cut the chain between two registers and wire
       ``SI`` and ``SE`` in, then hand off the new chain order; otherwise list
       it as unscanned
5      Mend hold on the new paths with spare buffers in series, at about five
       a new register, as ECO 1 needed
6      Extract the changed layout and run the whole sign-off, the scan and BIST
       simulations and the read-back of the views again
=====  ==========================================================================

The change keeps a record of the spares that it takes up, one a line with
instance, master, island and use. Given that record (``TAKEN_SPARES`` in
make), the spare list adds a column that marks each spare used or free, and
the chain order view lists only the free spare flip-flops as unchained. The
read-back then requires each used spare to have every pin wired and its
output loaded, and each used flip-flop to have ``D``, ``SI`` and ``SE`` off
its tie and a place on a chain. Every other spare is checked as before, and
one that is wired but missing from the record fails.

A spare flip-flop on a leaf adds its clock pin load to that leaf whether
it is used or not, so taking it up leaves the tree and its skew as signed
off.

ECO 2 took up spares of release 2.0 to make release 2.1: the eight
registers of ``BP_CLASS_ENABLE`` with their next state, decode and
read-back in the north and west bands, where release 2.0 placed the
register handshake, the write data and the read registers of the
control words, the class gates in islands 17, 21 and 25 at the east end
of the north band, by the backpressure message registers, the two IDCODE
bits in islands 2 and 3 by the TAP, 112 buffers for the long nets and
loads of the change, and 2 buffers for hold. The spares that it took
and those left for a later change are below, by region, from the ECO
record of run 025, each as flip-flops, buffers and logic gates. Every
island holds 2 flip-flops, 10 buffers and 21 logic gates.

=============  ========  ======  ====================  ====================
Region         Islands   Spares  Taken                 Left
=============  ========  ======  ====================  ====================
South band     0, 1      66      0 + 0 + 0 = 0         4 + 20 + 42 = 66
West band      2 to 7    198     3 + 38 + 38 = 79      9 + 22 + 88 = 119
Link cluster   8 to 10   99      0 + 10 + 0 = 10       6 + 20 + 63 = 89
East band      11 to 13  99      0 + 0 + 0 = 0         6 + 30 + 63 = 99
North band     14 to 25  396     5 + 66 + 41 = 112     19 + 54 + 211 = 284
Total          26        858     8 + 114 + 79 = 201    44 + 146 + 467 = 657
=============  ========  ======  ====================  ====================

The spare list of release 2.1 marks each taken spare as used. A taken
spare is connected, and a taken flip-flop is on its chain. Every other
spare is still tied, unchained and listed as in release 2.0, and the
read-back checks both against the ECO record.
