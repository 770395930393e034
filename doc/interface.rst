.. ====================================================================
.. interface.rst    Boarfish-VOQ ports, registers and protocols
.. ====================================================================

======================
Boarfish-VOQ Interface
======================

1 Design
========

Boarfish-VOQ takes packet descriptors from the ingress pipeline on its west
edge, queues them by destination member and traffic class, and hands them to
stack-port transmit on its east edge against packet credits. Peers stop and
restart queues with backpressure messages on the east edge. Registers are
reached over AHB-Lite on the north edge, and test access is on the south
edge. This document gives what is seen at the ports and registers, and the
outcome wherever requests meet on one queue, address or resource. Cycles are
core clock (``clk``) cycles unless another clock is named. Queue ``q`` of
member ``m`` and class ``c`` is ``q = 8 * m + c``.

This document describes releases 2.0, 2.1 and 3.0, the 16-member
derivative, with 128 queues. Release 2.1 is release 2.0 with the
backpressure class enable (``BP_CLASS_ENABLE``, section 5) added, and
release 3.0 is release 2.1 at a 1 GHz core clock, with the enqueue port of
section 3.1. Releases 1.0 and 1.1 have 13 members and 104 queues, and
release 1.1 is release 1.0 with the member admission enable
(``MEMBER_ENABLE``, section 6.2) added. Where a release differs in what
software or a tester sees, the text says so. The ports of the five
releases are the same, and their places on the outline are given in
*Boarfish-VOQ Integration Notes*, section 2.

2 Ports
=======

Every input of the core and fabric domains goes into a register at the port,
and every output comes from a register. The clock and reset ports are below.

=================  ====  =====  ============================================================
Port               Dir   Width  Function
=================  ====  =====  ============================================================
``clk``            in    1      Core clock, 1 GHz in release 3.0 and 800 MHz before, middle of
                                the west edge
``rst_n``          in    1      Core reset, active low, asynchronous, middle of the west edge
``hclk``           in    1      Fabric clock, 400 MHz, middle of the north edge
``ahb_hresetn``    in    1      Fabric reset, active low, synchronous to ``hclk``
``tck``            in    1      TAP clock, 50 MHz, south edge
``trst_n``         in    1      TAP reset, active low, asynchronous, south edge
=================  ====  =====  ============================================================

The enqueue ports are on the west edge and run on ``clk``.

======================  ====  =====  ===========================================================
Port                    Dir   Width  Function
======================  ====  =====  ===========================================================
``enq_valid``           in    1      Enqueue request
``enq_ready``           out   1      A transfer takes place at a rising edge with valid and ready
``enq_data``            in    64     [31:18] packet length in bytes, [17:0] buffer address,
                                     [38:35] member, [34:32] class, [63:39] ignored
``enq_refuse_valid``    out   1      One-cycle report of a refused enqueue
``enq_refuse_data``     out   39     ``enq_data[38:0]`` of the refused enqueue, as given
``enq_refuse_reason``   out   2      1 queue at its limit, 2 no free descriptor, 3 member out
                                     of range or disabled
======================  ====  =====  ===========================================================

The dequeue and backpressure ports are on the east edge and run on ``clk``.

==================  ====  =====  ==================================================================
Port                Dir   Width  Function
==================  ====  =====  ==================================================================
``deq_valid``       out   1      One-cycle dequeue output
``deq_data``        out   48     [31:0] descriptor after correction, [38:32] queue, [39] single
                                 error corrected, [40] uncorrectable error, [47:41] zero
``deq_credit``      in    1      Each cycle high returns one packet credit
``deq_tx_empty``    in    1      Level from transmit, high only when it holds no packet of
                                 this port and owes no credit pulse (section 4.3)
``bp_valid``        in    1      Backpressure message, one cycle a message
``bp_data``         in    32     [3:0] member, [11:4] class select mask, [19:12] state of the
                                 selected classes (1 XOFF, 0 XON), [31:20] ignored
==================  ====  =====  ==================================================================

The AHB-Lite slave ports are on the north edge and run on ``hclk``.

====================  ====  =====  ===============================================
Port                  Dir   Width  Function
====================  ====  =====  ===============================================
``ahb_hsel``          in    1      Slave select
``ahb_haddr``         in    12     Byte address
``ahb_htrans``        in    2      Transfer type
``ahb_hwrite``        in    1      Write
``ahb_hsize``         in    3      Transfer size, 2 (word) only
``ahb_hwdata``        in    32     Write data
``ahb_hready``        in    1      Previous transfer complete on the bus
``ahb_hreadyout``     out   1      Transfer done
``ahb_hresp``         out   1      0 OKAY, 1 ERROR
``ahb_hrdata``        out   32     Read data
====================  ====  =====  ===============================================

The slave does not use ``ahb_htrans[0]``, so NONSEQ and SEQ transfers are
alike, nor the bits of ``ahb_hwdata`` that no register holds ([31:25] and
[23:18]).

The test ports are on the south edge.

=================  ====  =====  ===================================================================
Port               Dir   Width  Function
=================  ====  =====  ===================================================================
``tms``            in    1      TAP mode select, sampled on the rising edge of ``tck``
``tdi``            in    1      TAP data in, sampled on the rising edge of ``tck``
``tdo``            out   1      TAP data out, changes on the falling edge of ``tck``
``tdo_en``         out   1      TAP data out enable, high in Shift-IR and Shift-DR only, changes on
                                the falling edge of ``tck`` and goes low at once with ``trst_n``
``scan_mode``      in    1      Scan mode, held low outside the scan modes
``scan_en``        in    1      Scan shift enable and clock-gate test enable, held low outside
                                the scan modes
``scan_in``        in    16     Chain inputs, held low outside the scan modes
``scan_out``       out   16     Chain outputs, held at 0 while ``scan_mode`` is 0
=================  ====  =====  ===================================================================

3 Enqueue
=========

3.1 Handshake
-------------

An enqueue is transferred at a rising edge of ``clk`` at which
``enq_valid`` and ``enq_ready`` are both high. ``enq_data`` must be stable
while ``enq_valid`` is high and not yet taken, and ``enq_valid`` may fall
before its transfer is taken. ``enq_ready`` can be high in consecutive
cycles, and under a sustained offer the block takes one enqueue every two
cycles. Every transfer is decided one or two cycles after it is taken.

``enq_ready`` is low while the core is in reset, while the free list is
being built after a core reset, in BIST mode, and after a link error.
Otherwise it is low for one cycle at a time, after a transfer that waits a
cycle for its decision. Every transfer is either admitted or refused and
reported, and a refused enqueue counts as taken. The exception is a
transfer not yet decided when BIST mode is set or a link error is flagged,
one taken in that cycle included, since ``enq_ready`` falls a cycle later.
It is dropped without a report.

In releases 1.0 to 2.1 ``enq_ready`` also rises while two earlier
transfers wait for their decisions. After enqueues taken in consecutive
cycles, a sustained offer then keeps two transfers ahead of each new one,
so a refusal can be reported in the sixth cycle after its handshake and an
enqueue to an empty queue can reach ``deq_valid`` 12 cycles after its
handshake. From an idle port they keep the figures of this section.

The packet length is any value from 0 to 16,383. It is stored and charged as
given.

3.2 Admission
-------------

Each enqueue is decided in one cycle, in the order of the handshakes. The
checks are taken in the order below, and the first that applies decides.

=====  =================================================  ==========================  ======
Check  Condition                                          Outcome                     Reason
=====  =================================================  ==========================  ======
1      Member (``enq_data[38:35]``) >= ``MEMBERS``,       Refused                     3
       or its ``MEMBER_ENABLE`` bit is 0
2      ``PENDING[q]`` >= ``LIMIT[q]``                     Refused                     1
3      No free descriptor (free count 0)                  Refused                     2
4      Otherwise                                          Admitted                    None
=====  =================================================  ==========================  ======

An admitted enqueue increments ``PENDING[q]`` and decrements the free count
in the decision cycle. The free count includes allocations in flight, so the
next decision sees both changes. Checks 2 and 3 are taken together, before
the pending count increments, so a queue below its limit is refused with
reason 2 when the free list is empty, and its pending count does not
change. A ``LIMIT`` of 0 refuses every enqueue to its queue.

A member is disabled by clearing its bit in ``MEMBER_ENABLE``. Enqueues to
it are then refused with reason 3, reported as in section 3.3 and counted
in ``REFUSE_QUEUE_COUNT``. They allocate no descriptor and change no
pending count. The member's queues keep the descriptors they hold, which
are scheduled, output, credited and stopped by XOFF as before, so the
queues drain and each ``PENDING[q]`` reads 0 once its queue is empty.
Setting the bit again admits the member's enqueues again. The decisions that
use a write are given in section 6.3. In release 1.0 check 1 is the member
range alone.

3.3 Refusal report
------------------

A refused enqueue is reported for one cycle on ``enq_refuse_valid``, with
``enq_refuse_data`` equal to ``enq_data[38:0]`` as given and the reason on
``enq_refuse_reason``. Reports come in handshake order, at most one in any
two consecutive cycles, in the second or third cycle after the cycle of the
handshake (releases 1.0 to 2.1 in section 3.1). The report has no ready
signal, and its receiver must take every report, because the buffer of a
refused descriptor is released by its owner.
``enq_refuse_data`` and ``enq_refuse_reason`` have no meaning while
``enq_refuse_valid`` is low.

4 Dequeue
=========

4.1 Output
----------

A dequeued packet is shown for one cycle with ``deq_valid`` high.
``deq_valid`` is never high in two consecutive cycles. Transmit must take
every output, since the credits bound what it is sent. ``deq_data`` carries
the descriptor, its queue and the error flags of section 7.1, and has no
meaning while ``deq_valid`` is low, except that bits [47:41] are always 0.
Descriptors of one queue leave in the order in which they were admitted, and every admitted
descriptor leaves exactly once, unless a core reset, BIST or a link error
intervenes.

4.2 Scheduling
--------------

A queue is eligible for a grant when all of the following hold:

* its pending count is not zero
* its deficit is positive
* it is not in XOFF
* credits are enabled and ``OUTSTANDING`` is below ``CREDIT_LIMIT``
* the free list is built, BIST mode is off and no link error is flagged

One grant at most is made every two cycles. Within a class, the grant goes
to the next eligible member in round-robin order after the member last
granted in that class. Across classes, each class has a budget of
``CLASS_WEIGHT[c]`` grants a round (a weight of 0 counts as 1). The grant
goes to the next class in round-robin order after the class last granted
that has an eligible queue and budget left. When no class with an eligible
queue has budget left, every budget is reloaded from ``CLASS_WEIGHT`` as the
next grant is made. No reload takes place while no queue is eligible, for
example while the credits are spent, so the class weights hold while the
port is limited by credits.

Each queue has a signed deficit, 0 after reset. The packet length is taken
off the deficit when the descriptor is read, a few cycles after the grant.
When a class has queues with a non-zero pending count that are not in XOFF,
and none of them has a positive deficit, every such queue receives
``QUANTUM[q]`` at the next scheduling decision, and the refilled queues
compete in that same decision. A queue that is in XOFF or has
nothing pending receives nothing. The deficit saturates and never wraps.

A queue keeps its deficit when it empties and starts from that value when
it is next admitted. A ``QUANTUM`` of 0 is not special. Refills then add
nothing, so the queue is granted until its deficit is spent and then waits
until its quantum is raised.

No grant slot is lost to a refill when ``QUANTUM[q]`` is at least three
times the largest packet of queue ``q``, because three grants of one queue
can be decided before the first is charged. The excess of a queue over its
quantum in one round is at most three packets, and it is taken off the next
round. The order of grants across queues depends on the internal cycle at
which lengths are charged, so a reference model checks order within each
queue, eligibility and these bounds rather than the exact order across
queues.

4.3 Credits
-----------

Credits are counted in packets. ``OUTSTANDING`` rises by one at each grant
and falls by one for each cycle in which ``deq_credit`` is high. No grant is
made while ``OUTSTANDING`` is at or above ``CREDIT_LIMIT``. While
``CREDIT_LIMIT`` is not lowered, the packets output since credits were
enabled minus the credits returned never exceed it. A credit that arrives
while ``OUTSTANDING`` is 0 is ignored and counted in
``CREDIT_ERROR_COUNT``.

After a core reset ``OUTSTANDING`` is 0 and credits are disabled
(``STATUS[2]`` is 0). While they are disabled no grant is made, and credit
pulses are ignored and not counted, because transmit may still hold packets
sent before the reset. Credits are enabled in the cycle after
``deq_tx_empty`` is first sampled high once the core reset has ended. A
credit pulse sampled in the same cycle as that first high is ignored too.
After that ``deq_tx_empty`` is not used until the next core reset.

Transmit must raise ``deq_tx_empty`` only when it holds no packet of this
port and owes no credit pulse, so its last pulse comes no later than the
cycle in which ``deq_tx_empty`` rises. A pulse owed after that would be
counted against a packet granted after the reset, and the packets at
transmit could then exceed ``CREDIT_LIMIT``.

5 Backpressure
==============

A message is taken in each cycle in which ``bp_valid`` is high. For each
class ``c`` whose bit in the mask ``bp_data[11:4]`` is 1, the XOFF flag of
queue (``bp_data[3:0]``, ``c``) takes the state bit ``bp_data[12 + c]``. A
message for a member at or above ``MEMBERS`` is ignored. Messages in
consecutive cycles are applied in order.

An XOFF state also loads the queue's refresh timer with 8. A prescaler gives
a tick every ``BP_TICK`` cycles, and each tick decrements the timer of every
queue in XOFF. When a timer reaches 0 the queue returns to XON. Without a
refresh, an XOFF therefore lasts between ``7 x BP_TICK`` and
``8 x BP_TICK`` cycles, which is 7,168 to 8,192 cycles (9.0 to 10.2 us) at
the reset value. With ``BP_TICK`` at 0 there are no ticks and XOFF lasts
until an XON.

XOFF stops only grants. A message that sets XOFF in cycle ``m`` stops the
queue's grants from cycle ``m + 4``, and packets granted before that still
leave. With the grant-to-output budget of six cycles, at most five packets
of that queue appear on ``deq_valid`` after cycle ``m``, and none after
cycle ``m + 9``. An XON takes the same path, so after an XON in cycle ``m``
the queue can be granted again from cycle ``m + 4``.

In release 2.1 the register ``BP_CLASS_ENABLE`` (section 6.2) sets the
classes whose XOFF is applied, so that a peer's XOFF can stop the
lossless classes alone while the lossy ones are still granted. A message
selects class ``c`` when its mask bit ``bp_data[4 + c]`` is 1 and either
bit ``c`` of ``BP_CLASS_ENABLE`` is 1 or the state bit ``bp_data[12 + c]``
is 0 (XON). A selected class is applied as above. For a disabled class an
XOFF state is therefore not applied, so it neither sets the flag nor
loads the refresh timer, while an XON state is applied as usual. The
other classes of the same message follow their own bits. At the reset
value 0xFF every class is enabled and messages act as in release 2.0.

Clearing a class's bit does not clear its flags. A flag that is in XOFF
when its class is disabled returns to XON at the next XON for its queue
or at its timeout, which no later XOFF can put off, so the timeout comes
at most ``8 x BP_TICK`` cycles after the last XOFF that was applied. With
``BP_TICK`` at 0 there is no timeout and the flag waits for an XON, which
is why a disabled class still takes XON. ``XOFF[m]`` shows every flag, a
disabled class's included.

6 Registers
===========

6.1 AHB-Lite transfers
----------------------

A transfer is taken in an address phase in which ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` are high. NONSEQ and SEQ transfers are
served alike. IDLE and BUSY transfers, and cycles without ``ahb_hsel``, get
a zero-wait OKAY.

Only word transfers are served (``ahb_hsize`` 2 with ``ahb_haddr[1:0]`` 0).
Any other size or alignment gets an ERROR response and has no effect. Every
register transfer crosses into the core domain and back, so it has wait
states, and it completes within 16 ``hclk`` cycles of its address phase.
Read data is valid in the last cycle of the data phase. An ERROR response
takes two cycles, the first with ``ahb_hreadyout`` low and ``ahb_hresp``
high and the second with both high.

Unmapped addresses read 0 and ignore writes, with OKAY. Writes to read-only
registers are ignored with OKAY. Unused bits read 0. At ``MEMBERS`` below
16 the addresses of queues ``q >= 8 x MEMBERS`` and of ``XOFF[m]`` for
``m >= MEMBERS`` are unmapped.

6.2 Register map
----------------

Every register is in the core domain and is reset by the core reset.

===============  ===========================  =======  ============  ====================
Address          Name                         Bits     Access        Reset
===============  ===========================  =======  ============  ====================
0x000 + 4q       ``QUANTUM[q]`` (bytes)       [15:0]   RW            27,648
0x200 + 4q       ``LIMIT[q]`` (descriptors)   [12:0]   RW            512
0x400 + 4q       ``PENDING[q]``               [12:0]   RO            0
0x600 + 4c       ``CLASS_WEIGHT[c]``          [7:0]    RW            1
0x620            ``CREDIT_LIMIT`` (packets)   [7:0]    RW            16
0x624            ``BP_TICK`` (cycles)         [15:0]   RW            1,024
0x628            ``STATUS``                   [3:0]    RO            0
0x62C            ``FREE_COUNT``               [12:0]   RO            4,096 once built
0x630            ``OUTSTANDING``              [8:0]    RO            0
0x634            ``INJECT``                   [24:0]   RW            0
0x638            ``MEMBERS``                  [4:0]    RO            16 (1.x: 13)
0x63C            ``MEMBER_ENABLE``            [15:0]   RW            0xFFFF (1.x: 0x1FFF)
0x640            ``ENQ_COUNT``                [31:0]   RO            0
0x644            ``DEQ_COUNT``                [31:0]   RO            0
0x648            ``REFUSE_LIMIT_COUNT``       [31:0]   RO            0
0x64C            ``REFUSE_EMPTY_COUNT``       [31:0]   RO            0
0x650            ``REFUSE_QUEUE_COUNT``       [31:0]   RO            0
0x654            ``ECC_CORRECTED_COUNT``      [31:0]   RO            0
0x658            ``ECC_UNCORRECTABLE_COUNT``  [31:0]   RO            0
0x65C            ``CREDIT_ERROR_COUNT``       [31:0]   RO            0
0x660            ``BP_CLASS_ENABLE``          [7:0]    RW            0xFF (2.1 only)
0x680 + 4m       ``XOFF[m]``                  [7:0]    RO            0
===============  ===========================  =======  ============  ====================

``FREE_COUNT`` reads 4,096 once ``STATUS[0]`` is 1, and its value during the
build has no meaning. ``MEMBERS`` is a constant, the member count that the
block was built for, from which software finds the queue range.
``PENDING[q]`` is the number of descriptors of queue ``q`` admitted and not
yet granted. It rises at each admission and falls at each grant.
``XOFF[m]`` bit ``c`` is the XOFF flag of class ``c`` of member ``m``.

``MEMBER_ENABLE`` bit ``m`` enables admission to the eight queues of member
``m`` (section 3.2). The core reset sets every bit below ``MEMBERS``, which
gives 0xFFFF at 16 members and 0x1FFF at the 13 members of release 1.x.
Bits at and above ``MEMBERS`` read 0 and ignore writes. At 16 members no
member is out of range, so reason 3 comes only from a disabled member. Release 1.0 has no ``MEMBER_ENABLE``. Its address is unmapped
there, so it reads 0 and ignores writes, and every enqueue to a member
below ``MEMBERS`` goes on to the limit and free checks.

``BP_CLASS_ENABLE`` bit ``c`` enables XOFF for class ``c`` of every member
(section 5). It is word 24 of the control region and exists in release
2.1 only. The core reset sets it to 0xFF, and bits [31:8] read 0 and
ignore writes. In releases 2.0, 1.1 and 1.0 the address is unmapped, so
it reads 0 and ignores writes, and every XOFF is applied. Software tells
release 2.1 from release 2.0 by this register, which reads 0xFF after a
core reset only in release 2.1, and a tester by IDCODE (*Boarfish-VOQ TAP
Instructions*, section 4.1).

The counters are 32 bits, wrap, and count the events below.

===========================  ============================================================
Counter                      Event
===========================  ============================================================
``ENQ_COUNT``                An admitted enqueue (refused ones are not counted)
``DEQ_COUNT``                A cycle with ``deq_valid`` high
``REFUSE_LIMIT_COUNT``       A refusal with reason 1
``REFUSE_EMPTY_COUNT``       A refusal with reason 2
``REFUSE_QUEUE_COUNT``       A refusal with reason 3
``ECC_CORRECTED_COUNT``      An output with ``deq_data[39]`` high
``ECC_UNCORRECTABLE_COUNT``  An output with ``deq_data[40]`` high
``CREDIT_ERROR_COUNT``       A credit ignored while credits are enabled and none is
                             outstanding
===========================  ============================================================

The status bits are below.

====  ======================  ================================================
Bit   Name                    Meaning
====  ======================  ================================================
0     Free list built         The free list holds every descriptor after reset
1     Link error              A link check failed. Held until a core reset
2     Credits enabled         ``deq_tx_empty`` has been seen since the reset
3     BIST mode               BIST has been started. Held until a core reset
====  ======================  ================================================

``INJECT`` arms error injection for tests. Its fields are below.

=======  ============  ==================================================================
Bits     Name          Meaning
=======  ============  ==================================================================
[5:0]    Bit a         Bit of the stored 39-bit descriptor word (0 to 38) to flip
[13:8]   Bit b         Second bit to flip
[16]     Flip a        Flip bit a in the next descriptor write. Clears when used
[17]     Flip b        Flip bit b in the next descriptor write. Clears when used
[24]     Corrupt link  Invert check bit 0 of the next link write. Clears when used
=======  ============  ==================================================================

The stored word holds the descriptor in bits [31:0] and its check bits in
bits [38:32]. A bit number from 39 to 63 flips nothing, and with a equal to
b and both flips set the two flips cancel. The descriptor written next is
that of the next admitted enqueue. A link is written only when a descriptor
is appended behind another in its queue and when a descriptor is released
to the free list, so a test arms bit 24 with no release pending. An enqueue
to an empty queue writes no link, and the build of the free list after
reset is never corrupted.

6.3 Effect of writes and reads
------------------------------

A register write is applied in one core cycle during the transfer. The cycle
in which each value is used is given below. Where a use falls during the
transfer, either the old or the new value may be used.

====================  ========================================================================
Register              Used
====================  ========================================================================
``QUANTUM[q]``        By refills after the transfer completes. A refill in the cycle after
                      the write can decide on the old value while the deficit receives
                      the new one
``LIMIT[q]``          By admission decisions after the transfer completes
``MEMBER_ENABLE``     By admission decisions after the transfer completes. An enqueue
                      admitted on the old value stays queued and is output as usual
``CLASS_WEIGHT[c]``   At budget reloads after the transfer completes
``CREDIT_LIMIT``      By grants from the cycle after the write, at the latest once the
                      transfer completes. Lowered below ``OUTSTANDING``, it stops grants
                      until enough credits return
``BP_TICK``           The interval running at the write ends at the old or the new value, and
                      later intervals use the new value
``INJECT``            By the next descriptor or link write after the transfer completes
``BP_CLASS_ENABLE``   By backpressure messages taken after the transfer completes. Clearing
                      a bit leaves a flag already in XOFF as it is (section 5)
====================  ========================================================================

A read of a changing register (``PENDING``, ``FREE_COUNT``, ``OUTSTANDING``,
the counters, ``XOFF``) returns its value in one core cycle during the
transfer. An event is counted within eight cycles of its port event.

7 Errors
========

7.1 Descriptor errors
---------------------

Each stored descriptor carries a (39,32) SEC-DED code. The outcomes at the
dequeue output are below.

===================  =====================================  =====  =====  ==========================
Stored word          ``deq_data[31:0]``                     [39]   [40]   Counter
===================  =====================================  =====  =====  ==========================
No error             Descriptor                             0      0      None
One bit in error     Corrected descriptor                   1      0      ``ECC_CORRECTED_COUNT``
Two bits in error    Data bits as read                      0      1      ``ECC_UNCORRECTABLE_COUNT``
===================  =====================================  =====  =====  ==========================

A single error in a check bit leaves the descriptor unchanged and is
flagged as corrected. The queue number in ``deq_data[38:32]`` is not
stored in the descriptor and is always right. A packet with an
uncorrectable error is still output, is charged with the length as read,
and its descriptor index is released as usual.

7.2 Link errors
---------------

Each 12-bit link carries four check bits that detect errors but can't
correct them. When a link read fails its check, in the link follow of a
dequeue or in a free-list allocation, the engine stops. ``STATUS[1]`` is
set, ``enq_ready`` stays low, no grant is made and ``deq_valid`` stays low
until a core reset. The packet whose link failed may or may not be output,
and none is output after it. Enqueues already taken and not yet decided
stay undecided and are dropped by the core reset, without a report.
Registers stay accessible, and the core reset is the only way out.

8 Resets
========

8.1 Core reset
--------------

``rst_n`` must stay low for at least four ``clk`` cycles with ``clk``
running. It passes a two-stage synchronizer and a register, so the core
reset starts no later than the fourth rising edge of ``clk`` after
``rst_n`` falls and ends no later than the fourth rising edge after
``rst_n`` rises. From the fifth rising edge after ``rst_n`` rises, every
core port works as below. A transfer taken between the fall of
``rst_n`` and the start of the reset is dropped by it.

=====================  ====================================================================
Port or function       During and after a core reset alone
=====================  ====================================================================
``enq_ready``          Low, and high again once the free list is built, no later than 140
                       cycles after ``rst_n`` rises
``enq_refuse_valid``   Low. Reports not yet given are lost
``deq_valid``          Low. Packets in flight are lost
``deq_credit``         Ignored until credits are enabled by ``deq_tx_empty``
``bp_valid``           Ignored during the reset. Messages from the fifth edge are applied
Queues                 Every queue empty, every descriptor free, deficits 0, XOFF cleared.
                       The round robins start from class 0 and member 0 with every class
                       budget empty, so the first grant goes to the lowest eligible class
                       and member and reloads the budgets
Registers              Reset values, with every member enabled in ``MEMBER_ENABLE`` and,
                       in release 2.1, every class in ``BP_CLASS_ENABLE``. ``STATUS`` 0, or
                       0x4 once ``deq_tx_empty`` has been seen, until the free list is
                       built
AHB-Lite               ERROR for every transfer while the core is in reset, for a
                       transfer in flight when it starts, and for a short window after it.
                       ERROR responses begin no later than eight ``hclk`` cycles after
                       ``rst_n`` falls. A transfer whose address phase is at or after the
                       12th rising edge of ``hclk`` after ``rst_n`` rises is served.
                       Before these bounds either response is allowed
TAP and BIST results   Unchanged, unless ``trst_n`` is low at the same time (section 8.3).
                       BIST mode ends
=====================  ====================================================================

8.2 Fabric reset
----------------

``ahb_hresetn`` is sampled on the rising edge of ``hclk``. While it is low
the slave takes no transfer and drives ``ahb_hreadyout`` high and
``ahb_hresp`` OKAY. A transfer in flight is abandoned, and a write in it may
or may not take effect. Core registers keep their values and the queues run
on. A transfer whose address phase is in the first cycle after
``ahb_hresetn`` is sampled high is served normally. It may have more wait
states than usual, because the slave raises no request to the core for
eight ``hclk`` cycles after the reset, and not until the acknowledge of
the abandoned transfer reads low.

8.3 TAP reset
-------------

``trst_n`` low puts the TAP in Test-Logic-Reset at once, with IDCODE
selected. After ``trst_n`` rises the TAP stays in Test-Logic-Reset for the
first two rising edges of ``tck``, with ``tms`` to be held high, and
follows ``tms`` from the third. A BIST run goes on, and the results are
kept. The core and the AHB-Lite slave are not affected.

The BIST results survive a core reset alone and a TAP reset alone. A core
reset while ``trst_n`` is low, as at power-on, clears them, so that the
status never reads unknown. ``trst_n`` must therefore stay high from a BIST
start until the status has been read after the core reset that ends BIST.

9 BIST entry and exit
=====================

BIST is started by the TAP (*Boarfish-VOQ TAP Instructions*, section 4). It
must be started with the port idle, with no packet queued or in flight,
because the collars take the macros at once. Packets in flight at a start
are output with undefined contents or not at all.

=====================================  ==================================================
Event                                  Outcome
=====================================  ==================================================
Update-DR of MBIST_START with 1        BIST mode set and ``enq_ready`` low within 8
                                       ``clk`` cycles of the rising edge of ``tck`` that
                                       leaves Update-DR. Done bits cleared, March C-
                                       started on all 12 macros
During the run                         ``enq_ready`` low, no grant, ``deq_valid`` low.
                                       AHB-Lite served as usual
End of the run                         A done bit for each macro, a fail bit for each
                                       failing macro. BIST mode stays set
MBIST_START again                      Done bits cleared and every macro started again
Core reset, ``trst_n`` high            BIST mode ends, the free list is rebuilt and
                                       credits wait for ``deq_tx_empty``. Results kept.
                                       A run in progress stops, and the macros not done
                                       keep their done bit at 0
Core reset, ``trst_n`` low             As above, and the results are cleared
TAP reset or fabric reset alone        No effect on the run or the results
=====================================  ==================================================

The start request rises at the rising edge of ``tck`` that leaves
Update-DR and is taken in the core clock domain. A start request raised
while the core is in reset (section 8.1) and before ``rst_n`` rises starts
nothing. One raised less than two ``clk`` cycles after ``rst_n`` rises may
start BIST or nothing, and one raised later starts BIST after the reset. A
core reset that begins after BIST mode is set ends BIST.

10 Where requests meet
======================

The outcome of each case in which two requests meet on one queue, address
or resource is below. Where the order is free, either outcome is allowed.

=======================================================  ===================================================
Case                                                     Outcome
=======================================================  ===================================================
Admission decision and a grant of the same queue         Decisions fall in the even cycle of the frame and
                                                         grants in the odd one, so a decision sees every
                                                         grant made before it
Two enqueues to one queue in consecutive frames          The second decision sees the first increment
Two enqueues when one descriptor is free                 The first is admitted, the second refused (2)
Enqueue at its limit with the free list empty            Refused with reason 1
Enqueue below its limit with the free list empty         Refused with reason 2, pending count unchanged
Enqueue to a queue whose last packet is being dequeued   Both done, the hazard stage forwards the empty
                                                         state. Order kept
Grants of one queue in consecutive frames                One output for each, next head forwarded
Link read and write of one word in one cycle             The write waits in the bank's write buffer, and
                                                         the read returns the buffered lanes merged
Release and allocation of descriptors in one frame       A released descriptor is counted free once linked,
                                                         and is admitted again no later than ten cycles
                                                         after its ``deq_valid``
Grant and credit pulse in one cycle                      ``OUTSTANDING`` unchanged, also from 0, and no
                                                         error. The grant is four cycles before its
                                                         ``deq_valid``. A pulse one cycle before the
                                                         grant with nothing outstanding is an error, as
                                                         the next row gives
Credit pulse with ``OUTSTANDING`` 0, credits enabled     Ignored, ``CREDIT_ERROR_COUNT`` + 1
Credit pulse before credits are enabled                  Ignored, not counted
XOFF message and a grant of the queue                    Grants until cycle ``m + 3`` may pass
                                                         (section 5)
XOFF message and a tick for its queue in one cycle       The message wins, and the timer restarts
                                                         at 8
Two messages for one queue in consecutive cycles         Applied in order, the later holds
Write of ``BP_CLASS_ENABLE`` and a message (2.1)         Old or new value during the transfer
XOFF for a disabled class whose flag is in XOFF (2.1)    Not applied. The timer runs on, and the flag
                                                         clears at an XON or the timeout
Refill and an XOFF of the same queue in one cycle        Order free
Write of ``QUANTUM`` and a refill                        Old or new value during the transfer, and
                                                         one decision may differ from the deficit
                                                         (section 6.3)
Write of ``LIMIT`` and an admission decision             Old or new value during the transfer
Write of ``MEMBER_ENABLE`` and an admission decision     Old or new value during the transfer. An
                                                         enqueue admitted on the old value is kept
Enqueue to a disabled member with descriptors queued     Refused with reason 3. The queued descriptors
                                                         are output in order as usual
Write of ``CREDIT_LIMIT`` and a grant                    Old or new value during the transfer
Read of a changing register                              Value of one core cycle during the transfer
Two errors in one descriptor                             Output flagged in bit 40, charged as read,
                                                         released
Core reset and an AHB-Lite transfer                      ERROR (section 8.1)
Fabric reset and a transfer in flight                    Abandoned, a write may or may not take effect
BIST start with packets queued                           Contents undefined until a core reset
=======================================================  ===================================================
