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
controller and scan channels. These notes give what the chip must provide
around the block. The ports, registers and protocols are specified in
*Boarfish-VOQ Interface*.

2 Clocks
========

The three clocks are mutually asynchronous in functional use, and each
enters at a fixed point of the outline.

=========  ====================  =============  ==============================================
Clock      Entry                 Frequency      Notes
=========  ====================  =============  ==============================================
``clk``    Middle of the west    800 MHz        Shared with the ingress and stack-port
           edge                                 neighbours. Insertion at most 350 ps and
                                                skew at most 80 ps at the slow corner, from
                                                the block's timing views
``hclk``   Middle of the north   400 MHz        AHB-Lite fabric clock
           edge
``tck``    South edge            50 MHz         From the chip's test controller
=========  ====================  =============  ==============================================

The chip's tree for ``clk`` must balance the neighbours' registers against
the block's insertion delay as given in its Liberty view, because the port
budgets of the west and east edges count from the mean clock arrival at the
block's registers. In the scan modes ``clk`` and ``hclk`` are driven at
100 MHz from one tester source.

``clk`` must run at least as fast as ``hclk`` whenever register transfers
are made. After an abandoned transfer the slave waits a fixed number of
``hclk`` cycles before its next request, and that wait covers a late
acknowledge from the core only at that ratio. The bound after which
transfers are served again following a core reset (*Boarfish-VOQ
Interface*, section 8.1) is counted at the nominal 800 MHz and 400 MHz. It
rests on a fixed number of ``clk`` cycles, so it grows in ``hclk`` cycles
when ``clk`` runs slower.

3 Resets
========

Each domain has its own reset, and the resets may be asserted and released
in any order, because each domain answers for the others' resets. The usual
order at power-up is below.

=====  ================================================================================
Step   Action
=====  ================================================================================
1      Start ``clk``, ``hclk`` and ``tck``, with ``rst_n``, ``ahb_hresetn`` and ``trst_n``
       low. Hold ``rst_n`` low for at least four ``clk`` cycles
2      Release ``ahb_hresetn`` synchronously to ``hclk``, as AHB-Lite does
3      Release ``rst_n``. AHB-Lite transfers get ERROR until the core is out of reset
4      Wait for ``STATUS[0]`` (free list built) or for ``enq_ready``. Program
       ``QUANTUM``, ``LIMIT``, ``CLASS_WEIGHT``, ``CREDIT_LIMIT`` and ``BP_TICK``
5      Raise ``deq_tx_empty`` from transmit to enable credits, then send traffic
=====  ================================================================================

``trst_n`` is kept low in functional use, so the TAP stays in
Test-Logic-Reset, and is released only for test access.

A core reset alone drops the queues (section 6). A fabric reset alone
abandons the AHB-Lite transfer in flight and leaves the core running. A TAP
reset alone leaves the core, the fabric slave and a BIST run untouched.

4 Credits and transmit empty
============================

Transmit returns one credit for each packet it has sent, as a one-cycle
pulse on ``deq_credit``. The credit limit must cover the credit loop, from a
grant to the return of its credit into the block, at two cycles a credit.
The reset limit of 16 covers a loop of 32 core cycles (40 ns), so a loop
longer than that needs a larger ``CREDIT_LIMIT`` to keep the port at line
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

5 Enqueue, refusals and backpressure
====================================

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

6 Reclaim of buffers after a core reset
=======================================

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
4      Resume enqueues once ``enq_ready`` is high
=====  ==========================================================================

The same procedure recovers from a link error (``STATUS[1]``), which stops
the port until a core reset, and from BIST, which leaves the queue memories
holding test patterns.

7 Scan hand-off
===============

The block has 16 scan chains, placement-ordered and balanced within 2%,
through every flip-flop of the ``clk`` and ``hclk`` domains. The TAP's
flip-flops are not on the chains. The scan-inserted netlist comes with the
chain order, including the inversion of each bit, because the ASAP7 scan
flip-flop has only an inverting output. The test ports and modes are below.

=============  =============  ===========  ======================================================
Mode           ``scan_mode``  ``scan_en``  Clocks and other inputs
=============  =============  ===========  ======================================================
``shift``      1              1            ``clk`` and ``hclk`` pulse together at 100 MHz
``capture``    1              0            One of ``clk`` and ``hclk`` pulses in each capture
                                           cycle
Functional     0              0            Scan outputs held at 0
=============  =============  ===========  ======================================================

Outside the scan modes, in functional use and in BIST, ``scan_in``,
``scan_en`` and ``scan_mode`` must be held low, because the constraints of
the ``func`` and ``mbist`` modes assume it.

In both scan modes ``trst_n`` is held low, so that the TAP, which is not
scanned, can't start BIST or change the status that the core synchronizes.
``rst_n`` and ``ahb_hresetn`` are held high during shift.

A chain that passes from one clock domain to the other holds a lockup latch
at the crossing. The latch serves shift, where ``clk`` and ``hclk`` pulse
together but reach the block through ports that the chip does not balance
against each other. It holds the last bit of one domain for half a cycle,
which covers any skew between the two clocks well beyond the block's own.

In capture, only one of ``clk`` and ``hclk`` is pulsed in each capture
cycle. The two ports are not balanced at chip level, so a hold path from
one domain to the other would otherwise depend on chip-level skew. The
block's hold repair leaves 60 ps of margin on the paths between the two
clocks as a second guard, which covers either clock arriving up to 60 ps
late. A path between the domains is tested by launching it with one
clock's capture pulse and capturing it with the other's in the next
cycle.

8 Memory BIST
=============

BIST is run from the chip's test controller through the block's TAP, as
given in *Boarfish-VOQ TAP Instructions*, section 5. Before BIST the port
must be idle. After it the block needs a core reset and the procedure of
section 6 before traffic. The results stay readable through the TAP across
that reset, until the next BIST start, provided ``trst_n`` stays high. A
core reset while ``trst_n`` is low, as at power-on, clears them.

9 Hand-off views
================

The block is handed off as the GDS, the LEF abstract, Liberty timing views
for each corner, the scan-inserted netlist with its chain order, the
extracted parasitics (SPEF), the constraints for each mode (``func``,
``shift``, ``capture``, ``mbist``) and *Boarfish-VOQ TAP Instructions*.
Signal routing stays on M1 to M7, and M8 and M9 carry power from the bumps
on a 50 um pitch, VDD and VSS alternating.
