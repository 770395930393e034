.. ====================================================================
.. spec.rst    Boarfish-VOQ specification
.. ====================================================================

==========================
Boarfish-VOQ Specification
==========================

1 Design
========

Boarfish-VOQ is the egress virtual-output queue manager of one 200G stack
port of a stackable Ethernet switch. The switch has four stack ports and one
instance of the block for each. The block keeps one linked-list queue of
packet descriptors for each destination stack member and traffic class, and
the descriptors point into the chip's shared packet buffer. The block is
built in ASAP7 with a core clock of 800 MHz and carries full scan and memory
BIST.

The block accepts one enqueue and one dequeue every two core cycles, which
is 400 Mpps each way against the 297.6 Mpps of 64-byte packets at 200G.
Queues are served by deficit round robin across the members of each class
and by weighted round robin across the eight classes, at whole-packet
granularity, as in the line-card receive scheduler of *Design and
Implementation of the PL4 Interface System of a High-Density Gigabit
Ethernet Line Card*, chapter 3. Per-member, per-class flow control from the
peers stops grants in the manner of the output backpressure of *Research on
the Parallel Switching Architecture of Routers*, section 2.2. Together these
form the queueing and scheduling stage of a traffic manager, as laid out in
*High-Performance Router Design and Implementation*, sections 3.3 and 3.5.

The block is one flat level, ``boarfish_voq``. No unit is hardened as a
partition, because about 48,000 cells and 12 macros sign off flat, and a
partition edge would cut the link-follow loop and add its delay to the
clock insertion cap.

This specification describes release 2.0, the 16-member derivative
``boarfish_voq_m16``, release 2.1, and releases 1.0 and 1.1 where they
differ. Release 3.0, the 1 GHz speed grade of release 2.1, is described
in section 13. Release 1.1 is release 1.0 with ECO 1, the member admission
enable (section 2.8), made on the released database, with the ports and
the outline of release 1.0 and 13 members. Release 2.1 is release 2.0
with ECO 2, the backpressure class enable (section 2.9), made in metal
alone on release 2.0's routed database (section 10.4). The derivative has
the function of release 1.1 at 16 members, with the same ports, clocks,
modes, macros, BIST and targets, an outline and placement of its own
(*Boarfish-VOQ Floorplan*, section 10) and spare cells (section 10.3).

The derivative's RTL is frozen. From the freeze on, its outline is set and
locked (die area 37,623.4 um2), and a change of its function is made as
an ECO on its database, as ECO 1 was on release 1.0's. The RTL has changed
once since the freeze, in the TAP's IDCODE, whose part number is 0xB0A6 in
place of release 1.x's 0xB0A5. The derivative's scan chains are about 100
bits longer than those of release 1.x, and a tester chooses its pattern set
by IDCODE, so the two parts must answer with different codes. Release 2.1
answers 0x2B0A6001, the same part number with version 2, because ECO 2
lengthens some of its chains and a tester must tell the revision from
release 2.0 (0x1B0A6001).

1.1 Units
---------

The block contains the units below. The core clock ``clk`` runs every unit
except the AHB-Lite slave (``hclk``) and the TAP (``tck``).

==================  ===============================================================
Unit                Function
==================  ===============================================================
Enqueue             Port registers and skid buffer, queue lookup, admission,
                    free-list allocation, SEC-DED encoding, descriptor and tail
                    link write, refusal report
Dequeue             Head lookup, link follow, descriptor read with SEC-DED
                    correction, length charge, output register, descriptor
                    release
Hazard stage        Forwards head, tail, next pointer and list-empty state
                    between operations on one queue that are still in flight
Scheduler           Pending counts, eligibility, deficit round robin across
                    members, weighted round robin across classes, packet
                    credits, one grant every two cycles
Backpressure        XOFF flag and refresh timer for each member and class, and
                    in release 2.1 the class enable on each message's select
Registers           Quanta, limits, class weights, member enables, credits,
                    timeout, status and counters in the core domain, reached from
                    the AHB-Lite slave through a request and acknowledge crossing
Test                IEEE 1149.1 TAP, BIST controller, a March C- collar in every
                    SRAM wrapper, scan ports
==================  ===============================================================

1.2 Sizing parameter
--------------------

The number of stack members is the parameter ``MEMBERS``, which may be set
from 8 to 16. Release 1.x is built with 13 members and the main line with
16, the full stack. The queue count is ``8 * MEMBERS``, 104 queues at 13
members and 128 at 16, and queue ``q`` of member ``m`` and class ``c`` is
``q = 8 * m + c``. Every macro, port and register field keeps its full
width at every setting, so the throughput and the descriptor count do not
change with ``MEMBERS``. The read-only register ``MEMBERS`` reports the
value (*Boarfish-VOQ Interface*, section 6.2).

Each configuration sets ``MEMBERS`` once, as the define ``MEMBERS`` in its
design description. The top module's parameter takes the define and has no
default, so a build without it fails to compile. The testbench reads the
same define, and synthesis, sign-off and the benches of every level take
it from the same place, so they can't disagree on the member count. The
testbench passes at 8, 13 and 16 members (run record *014 Mutants at 16
members*).

For release 1.x the value is the one whose placed cell count comes nearest
48,000. The derivative's value is 16 by its purpose, the full stack, and
its planned size follows from it (section 4.7). The choice uses placed
counts, because synthesis leaves out timing repair, the
hold buffers at about 1,500 macro inputs and the clock tree. The placed
counts of the current RTL, taps and macros excluded, are below. They are
recorded in the run record *003 Sizing of MEMBERS by placed count*.

=========  ============
MEMBERS    Placed cells
=========  ============
12         45,519
13         48,721
14         51,411
16         55,061
=========  ============

13 members come 721 cells (1.5%) over 48,000 and 12 members 2,481 under, so
``MEMBERS`` is 13. The clock tree and the hold buffers add to every size
alike and do not change the choice.

2 Pipeline
==========

2.1 Two-cycle frame
-------------------

A free-running phase bit divides time into frames of two core cycles, an
even and an odd cycle. Each pipeline owns fixed cycles on every port of the
link and state macros, so the enqueue and the dequeue never compete for a
port. Free-list allocation (a link read) and descriptor release (a link
write) use the cycles that the enqueue and dequeue link accesses leave
free. The scheduler decides and refills in the even cycle, and its grant is
valid in the odd cycle (``grant_slot``).

The table below gives the work and the macro accesses of each cycle of the
frame. Each link bank and state macro is 1R1W, so a cycle may hold one read
and one write of each.

==========================  =====================================  =====================================
Function                    Even cycle                             Odd cycle
==========================  =====================================  =====================================
Scheduler                   Decision and refills                   Grant valid, charges applied
Enqueue                     Admission decision, tail and head      Descriptor write
                            writes, tail link write
Dequeue                     Link follow and descriptor read        Head and tail read of the grant, next
                                                                   head write
Link memory, read           Link follow                            Allocation (free-list head)
Link memory, write          Tail link of the enqueue               Release to the free list
Tail state, read            Tail of the queue being decided        Tail of the granted queue
Head state, write           Head of a queue that was empty         Next head after a dequeue
Descriptor RAM              Read                                   Write
==========================  =====================================  =====================================

A read and a write of the same link word in one cycle are never issued to a
macro, because its read-during-write result is not documented. Each link
bank has a small write buffer. A write that meets a read of its word is held
there and written in a later cycle without such a read, and until then its
lanes replace the macro's data in every read of that word. A state read
that meets a write of the same queue is dropped, because the hazard stage
already forwards that queue's newest value.

2.2 Stage tables
----------------

The stage tables below follow the RTL. Cycle ``d`` is the even cycle of an
admission decision and cycle ``g`` the odd cycle in which a grant is valid.

================  ============================================================================
Enqueue cycle     Step
================  ============================================================================
h                 Handshake, ``enq_data`` into the port register
h+1 or h+2        Decision ``d`` (even), at h+1 from the port register, at h+2 from the
                  skid buffer. Member range and enable, ``PENDING[q]`` against
                  ``LIMIT[q]``, free count. Allocation of the free-list head, SEC-DED
                  encoding, error injection. ``admit_valid``, pending count and free
                  count change at the end of ``d``. Tail state read
d+1               Descriptor write. Refusal report on ``enq_refuse_*``. List-empty flag
                  cleared
d+2               Tail state write, head write if the list was empty, otherwise the tail
                  link write
d+3               Last stage seen by the hazard stage
================  ============================================================================

================  ============================================================================
Scheduler cycle   Step
================  ============================================================================
d                 ``admit_valid``. Pending count and deficit next state
d+1               Eligibility bits registered
d+2 (even)        Member arbitration in each class and class arbitration, or a refill
d+3 (odd) = g     ``grant_valid``. Pending count decrement, ``OUTSTANDING`` increment
================  ============================================================================

================  ============================================================================
Dequeue cycle     Step
================  ============================================================================
g                 Head and tail state read of the granted queue
g+1               Head and tail from the macros or the hazard stage. Link follow read and
                  descriptor read at the head. Release of the head to the free list. Last
                  packet when head equals tail
g+2               Next head from the link read data, head state write. Link check
g+3               Next head registered for a grant of the same queue. Descriptor
                  read data registered, SEC-DED correction
g+4               ``deq_valid`` and ``deq_data`` from the output registers. Length charged
                  to the deficit in the same cycle
================  ============================================================================

The budgets fix the latency from an enqueue handshake on an empty, eligible
queue to its ``deq_valid``, with the scheduler idle and a credit available.
The RTL meets each with the figure given.

=========================================  ============  =========
Segment                                    Budget        RTL
=========================================  ============  =========
Handshake to admission decision            2             1 or 2
Decision to grant, slot parity included    3             3
Grant to ``deq_valid``                     6             4
Total                                      11            8 or 9
=========================================  ============  =========

The figures also hold behind a burst of enqueues, because ``enq_ready``
falls for the cycle after a handshake whose request must wait in the skid
buffer, so no request waits behind another. Releases 1.0 to 2.1 hold them
only from an idle port (*Boarfish-VOQ Interface*, section 3.1).

2.3 Link-follow loop
--------------------

Back-to-back grants of one queue need its next head one frame after the
first head is read. The link read of a follow is issued in the even cycle
``g+1``, and its data appears at the macro output in ``g+2``. The
allocation read of that odd cycle replaces the output in ``g+3``, before
the next follow read, so the follow data must be held in a register.

The link-follow recurrence is therefore two single-cycle paths across one
frame. The first runs from the link macro read data through the lane select
(four links a word) and the bank select (eight macros) to the next-head
register. The second runs from that register through the head bypass of
the hazard stage and the fan-out to the eight read-address buses back to
the link read address of ``g+3``. The two paths are the block's critical
paths, and the link cluster of the floorplan is built around them.

The architecture plan fixed the loop to one cycle with no register inside
it. Its own frame rules that out, because a follow read in an even cycle
is always followed by an allocation read in the odd cycle. The change was
reviewed as an architecture change (*Boarfish-VOQ Design Review*,
section 4).

2.4 Hazard stage
----------------

Queue state is read by one pipeline and written by the other a few cycles
later. The hazard stage compares the queue numbers in flight and forwards
the newest head, tail, next pointer and list-empty flag to a later operation
on the same queue. The cases it covers are an enqueue behind an enqueue, a
dequeue behind a dequeue (back-to-back grants), and a dequeue that empties
the queue while an enqueue is in flight.

An enqueue that makes the head of an empty queue is never forwarded into a
dequeue in flight, because that case can't arise. A grant one cycle after
an enqueue's decision was taken on a pending count without that enqueue,
so an older descriptor of the queue keeps the list non-empty. The pipeline
model confirms it (*Boarfish-VOQ Model Checking*, section 4), and the RTL
has no such bypass.

2.5 Pending counts and eligibility
----------------------------------

Each queue has a pending count in flip-flops, the descriptors admitted and
not yet granted. Admission increments it in the decision cycle and the grant
decrements it in the grant cycle, so a queue that holds one packet can't be
granted twice. The list-empty flag that the enqueue uses to write the head
is separate and is forwarded by the hazard stage.

A queue is eligible for a grant when its pending count is not zero, its
deficit is positive, it is not in XOFF, a credit is available, and the
engine is not held (free-list build, BIST mode or link error). The
eligibility bits are registered next to each queue's state, so a change
reaches the arbiters in the following cycle and the queues' state does
not fan into the arbiters through wide logic in one cycle.

2.6 Deficit and refill
----------------------

The length of a packet is held in its descriptor, so it is charged to the
deficit after the descriptor is read, a few cycles after the grant. The
scheduler decides on the sign of the deficit. When a class has queues that
are pending and out of XOFF but none of them has a positive deficit, every
such queue receives its quantum in the even cycle of the frame, which
carries no grant. The refilled queues compete in that same cycle's
decision, on flags that the charge cycle before it registered from the
deficit plus the quantum. The refill starts the class's next round and
costs no grant slot. Charges are applied only in the odd cycle, so a refill
and a charge never meet in one queue.

The outcomes at the ports, including an empty queue's deficit, a quantum of
0 and a quantum written between a charge and a refill, are given in
*Boarfish-VOQ Interface*, section 4.2.

2.7 Model checking
------------------

The queue operations and the enqueue, dequeue and hazard pipeline are
model-checked in Murphi at the smallest size at which requests collide,
before the RTL of these units. The models, their sizes, what they leave out
and what they found are described in *Boarfish-VOQ Model Checking*. Each
counterexample is replayed by the testbench's ``cases`` run.

2.8 Admission and member enable
-------------------------------

The admission decision in cycle ``d`` takes the member check first, and
then the limit and the free count together. The checks and their refusal
reasons are given in *Boarfish-VOQ Interface*, section 3.2. In release 1.1
the member check refuses with reason 3 both a member at or above
``MEMBERS`` and a member whose bit in ``MEMBER_ENABLE`` is 0, so a disabled
member keeps the precedence of an absent one over reasons 1 and 2.

``MEMBER_ENABLE`` holds one flip-flop for each member below ``MEMBERS``, 16
in the main line and 13 in release 1.1. They are set by the core reset and
written at word 15 of the control region (0x63C). The bits of members at
and above ``MEMBERS`` are tied to 0. The decision selects the bit with the
member field of the queue number (``q[6:3]``) beside the range compare, so
the enable adds no cycle to the decision. A refused enqueue allocates
nothing and leaves the pending counts alone, as every refusal does.

A write reaches the register in the decode cycle of the core end of the
crossing, and every decision from the next cycle on uses the new value. The
transfer completes only after the acknowledge has crossed back to the
fabric, several core cycles later, so the ports can't tell a decision that
used the register a cycle late from one that used it at once. An assertion
in the enqueue unit therefore holds every decision's member check to the
enable of its own cycle, and a fault that delays the enable by one cycle is
seen to fail it in the ``dr`` run.

The enable gates admission only. The scheduler, the dequeue and the
backpressure don't read it, so the queues of a disabled member are granted,
output, charged and stopped by XOFF as before, and their pending counts
fall to 0 as they drain to transmit. Software uses it to stop new
descriptors to a member that has left the stack, because its stack link
went down or the unit restarted, while what its queues hold is sent, and to
admit them again when the member returns (*Boarfish-VOQ Integration
Notes*, section 7).

Release 1.0 has no member enable. Its member check is the range compare
alone, and 0x63C is unmapped there. A member that leaves the stack then
keeps being admitted up to the limits of its queues.

2.9 Backpressure class enable
-----------------------------

The system's flow control makes some traffic classes lossless and the
rest lossy, as priority flow control is enabled per priority on an
Ethernet port. A peer's XOFF must then stop only the lossless classes. In
release 2.0 an XOFF for a lossy class stalls its queues, while the shared
packet buffer could drop for that class instead. Release 2.1 adds
``BP_CLASS_ENABLE`` at word 24 of the control region (0x660), eight
flip-flops set to 0xFF by the core reset, so that every class takes XOFF
as in release 2.0 until software writes the register.

The enable gates the class select of a message before the message
register. Select bit ``c`` of the register loads

    select[c] = bp_data[4 + c] AND (BP_CLASS_ENABLE[c] OR NOT bp_data[12 + c])

so a disabled class's XOFF addresses no queue, sets no flag and reloads
no refresh timer, while its XON is applied as before. A gate on the flag
update alone would fail, because a peer that refreshes XOFF within the
shortest timeout (7,168 cycles at the reset value of ``BP_TICK``) would
still reload the timer and hold a flag set before the write for good.
Gating the select with the enable alone would drop XON as well, and with
``BP_TICK`` at 0 a flag set before the write would then never clear.
With the gate above, a flag in XOFF when its class is disabled clears at
the next XON or at its timeout. The flags, timers, ``XOFF[m]`` reads, the scheduler,
admission and every other register are those of release 2.0.

The write reaches the register in the decode cycle of the core end of
the crossing, so every message taken after the transfer completes uses
the new value, and a message taken during the transfer may use either.
The RTL change is written in the same form as the gate above, because
the equivalence check of the ECO compares the message register's next
state. The outcomes at the ports are given in *Boarfish-VOQ Interface*,
sections 5 and 6.3.

3 Memories
==========

3.1 Macros
----------

The 12 macros are the ASAP7 platform's, each behind a project wrapper that
also holds its BIST collar.

====================  =====  =======================  ===============  =====================================
Use                   Count  Macro                    Size (um)        Organisation
====================  =====  =======================  ===============  =====================================
Descriptors           2      ``fakeram7_2048x39``     20.33 x 166.60   Single port, 32 data and 7 check bits
Links and free list   8      ``fakeregfile_128x64``   8.36 x 33.60     1R1W with bit mask, 4 links a word
Head state            1      ``fakeregfile_128x64``   8.36 x 33.60     1R1W, one word a queue
Tail state            1      ``fakeregfile_128x64``   8.36 x 33.60     1R1W, one word a queue
====================  =====  =======================  ===============  =====================================

Every pin of these macros lies on M4 at the west edge in R0. Read data
appears 218 ps after the clock in the typical-only Liberty view, so every
path through a macro carries a 10% derate, and figures that rest on these
views are estimates. The project's behavioural models of both macros keep
their port names. A write to ``fakeram7_2048x39`` replaces the word. A read
and a write of the same word of ``fakeregfile_128x64`` in one cycle return X
for the whole read word and raise an error, as does a read together with a
write on ``fakeram7_2048x39``.

For the verification of BIST, both models take injected faults from the
plusarg ``+mem_fault``, whose format is given in the models. A fault is a
bit stuck at 0 or at 1, or an alias in which a write to one word also lands
in a second word. It applies to every instance whose hierarchical name
contains a given part, within a window of clock cycles. Without the
plusarg the models have no fault.

3.2 Index bits
--------------

A descriptor index has 12 bits and addresses 4,096 descriptors. The same
index selects the descriptor word and the descriptor's link.

====================  ============  ===========================================
Memory                Index bits    Use
====================  ============  ===========================================
Descriptor RAM        [11]          Macro (0 or 1)
                      [10:0]        Word
Link banks            [11:9]        Bank (0 to 7)
                      [8:2]         Word (0 to 127)
                      [1:0]         Lane (16 bits each)
Head and tail state   queue [6:0]   Word
====================  ============  ===========================================

3.3 Link format
---------------

Each 16-bit lane holds a 12-bit link (the index of the next descriptor) in
bits [11:0] and four check bits in bits [15:12]. Check bit ``k`` is the XOR
of the link bits ``i`` with ``i mod 4 = k``. The check detects every single
error and every error confined to one bit group but corrects none, so a
failing link read stops the engine (see *Boarfish-VOQ Interface*,
section 7.2).

3.4 Descriptor format and SEC-DED
---------------------------------

A descriptor has 32 bits: the packet length in bytes in [31:18] and the
buffer address in [17:0]. It is stored as a 39-bit word with the
descriptor in bits [31:0] and the seven check bits of a (39,32) Hsiao code
in bits [38:32]. Seven bits are the fewest for single correction and double
detection over 32 data bits (2^6 = 64 >= 32 + 6 + 1 for correction, one
more for detection). Every column of the parity-check matrix has odd weight,
three for a data bit and one for a check bit, so a single error gives the
syndrome of its column and a double error an even, non-zero syndrome. A
single error is corrected and flagged, and a double error is flagged and
the descriptor is passed on as read.

3.5 Free list
-------------

The free list is a stack linked through the link memory. Allocation pops
its head and reads the next head from the link memory, and a release pushes
the released descriptor. After a core reset the engine writes it whole,
descriptor ``i`` linking to ``i + 1``, one word in every bank each cycle, so
that the 1,024 link words take 128 cycles. ``enq_ready`` stays low until then. The
free count counts allocations in flight, so an admission decision never
takes a descriptor that an earlier decision has already taken. Empty flags
and the free-list pointers are flip-flops, so the state macros need no
clearing.

4 Derived sizes and margins
===========================

4.1 Throughput
--------------

A 64-byte packet takes 84 bytes on the wire with preamble and inter-frame
gap. The rates that follow are given below.

===========================================  ==========================
Quantity                                     Value
===========================================  ==========================
64-byte packet rate at 200G                  200 Gb/s / 672 b = 297.6 Mpps
Block rate, one operation a frame            800 MHz / 2 = 400 Mpps
Headroom                                     400 / 297.6 = 1.34
===========================================  ==========================

4.2 Counts and widths
---------------------

The field widths follow from at most 16 members, 8 classes and 4,096
descriptors, and the queue count from ``MEMBERS``.

=========================  =========  ===================================================
Quantity                   Value      Derivation
=========================  =========  ===================================================
Queues                     128        16 members x 8 classes, 7-bit queue number
Descriptors                4,096      2 macros x 2,048 words, 12-bit index
Link words                 1,024      4,096 links / 4 lanes = 8 banks x 128 words
Pending count              13 bits    One queue may hold all 4,096 descriptors
Queue limit                13 bits    Compared with the pending count
Free count                 13 bits    0 to 4,096
Packet length              14 bits    Descriptor bits [31:18], at most 16,383 bytes
Quantum                    16 bits    At most 65,535 bytes
Deficit                    17 bits    Signed, -65,536 to 65,535 (section 4.3)
Credit limit               8 bits     At most 255 packets outstanding
=========================  =========  ===================================================

4.3 Deficit width and the quantum rule
--------------------------------------

A packet is charged in the cycle of its ``deq_valid``, four cycles after
its grant, and the charge reaches the next decision. One queue can be
granted once a frame, and ``k = 3`` grants of one queue can be decided
before the charge of the first is applied, as the scheduler's unit
testbench measures. A queue may be granted with a deficit of 1 and then be
charged three packets of the largest length, which gives the lowest deficit
1 - 3 x 16,383 = -49,148. A refill reaches only queues with a deficit of
zero or less, so the highest deficit is one quantum, 65,535. Both fit the
17-bit signed counter. A charge that would go below -65,536 leaves the
counter at -65,536, so the deficit never wraps.

No grant slot is lost to refills when every quantum is at least three times
the largest packet of its queue:

    QUANTUM[q] >= 3 x largest packet length of queue q

A refill reaches a queue whose deficit is at least 1 - 3 x L, so one refill
of at least 3 x L makes it positive before its next grant slot. The reset
quantum, 27,648 bytes, is three 9,216-byte jumbo frames. Smaller quanta are
allowed and may lose slots. Because the deficit carries over from round to
round, a backlogged queue's long-run share of bytes within its class is
exact, and its excess in any one round is at most the three packets that
were granted before they were charged.

4.4 Credits
-----------

Credits are counted in packets in the scheduler. A grant takes one in the
grant cycle, so the grants that are on their way to the port can never
exceed the credit limit. A credit pulse frees a grant three cycles after
it is sampled, and a grant comes four cycles before its ``deq_valid``. A
credit limit of C therefore keeps the port at one packet a frame when each
credit comes on ``deq_credit`` no later than 2C - 7 cycles after its
packet's ``deq_valid``. The reset limit of 16 allows 25 cycles.

4.5 Link-follow loop timing
---------------------------

The link follow is two single-cycle paths (section 2.3). Their budgets at
the slow corner are derived below.

====================================================  ===========  ===========
Item                                                  Read path    Address
                                                      (ps)         path (ps)
====================================================  ===========  ===========
Clock period                                          1,250        1,250
Setup uncertainty (3%)                                -37.5        -37.5
Macro clock to read data, 218 ps with 10% derate      -240
Macro address setup, 50 ps with 10% derate                         -55
Left                                                  972.5        1,157.5
====================================================  ===========  ===========

The read path's remainder holds the lane select, the bank select, the wire
from the macros to the next-head register and that register's setup. The
address path's remainder holds the register's clock-to-output delay, the
head bypass, the fan-out to eight read-address buses and their wire.

4.6 Port budgets
----------------

Every input goes into a register at the port first, and every output comes
from a register. The table gives the time left inside the block for each
interface at its clock, after the external budget and the setup
uncertainty. Budgets count from the mean clock arrival at the registers.

=============================  ==========  ===========  ============  ==============
Ports                          Clock       Period (ps)  Budget (ps)   Left (ps)
=============================  ==========  ===========  ============  ==============
``enq_*`` in and out           ``clk``     1,250        500           712
``deq_*`` out                  ``clk``     1,250        625           587
``deq_*`` in                   ``clk``     1,250        600           612
``bp_*`` in                    ``clk``     1,250        680           532
``ahb_*`` in and out           ``hclk``    2,500        1,100         1,325
``tms``, ``tdi``               ``tck``     20,000       8,000         11,400
``tdo``, ``tdo_en`` (falling)  ``tck``     20,000       8,000         1,400
Scan ports, shift and capture  ``clk``     10,000       4,000         5,700
=============================  ==========  ===========  ============  ==============

The backpressure registers stand at the east edge, because 532 ps leaves no
room for wire across the block.

4.7 Cell budget
---------------

The plan's estimate of cells by unit, the synthesized count of each unit
at 16 members and the budget that the derivative keeps from its RTL
freeze on are below. The counts are written by ``make unit-cells`` from
release 2.0's synthesized netlist, and run 021 gave the same figures at
commit f3d3c6a. The target takes every register, macro and other
instance that synthesis keeps under its module path by that name, every
other cell with the nearest named instance that it feeds, and a cell
that feeds only ports with the nearest named instance that drives it.
Synthesis buffers count on their own, and a cell that no unit takes
fails the target. A cell between two units counts with the nearer one,
so a unit's figure is good to a few hundred cells. The budget of a unit
is its count with about 5% of room for changes after the freeze,
rounded to the nearest hundred.

=======================================================  ========  ===========  ========
Unit                                                     Estimate  Synthesized  Budget
=======================================================  ========  ===========  ========
Scheduler (deficits, credits, 16-input member arbiters)  12,000    19,455       20,400
Registers, AHB-Lite slave and crossing                   10,000     9,226        9,700
Pending counts (128 of 13 bits)                           3,000     7,609        8,000
Memory wrappers and BIST collars                          6,000     3,743        3,900
Backpressure (128 XOFF flags and timers)                  4,000     3,404        3,600
Enqueue, dequeue and hazard stage                         8,000     7,014        7,400
TAP, BIST controller, clock gates, synchronizers          2,000     1,113        1,200
Buffers from synthesis                                    3,000       265          300
Total                                                    48,000    51,829       54,500
=======================================================  ========  ===========  ========

The totals exclude the 12 macros, and the rows add up to the 51,841
instances of the synthesized netlist with the macros.

The budget was first split from run 015's counts (run record *015
Sizing at 16 members*). That split came from a search that is not in the
project, which took only registers and macros by name and put every
other cell with the nearest register or macro input. It can't be run
again, and the target doesn't reproduce it. Against it the memory
wrappers were 1,543 cells over their budget and the test unit 1,387
under, with the total 2,671 under. The budget of every unit is now set
from the target's split, which the project can renew from any
synthesized netlist. The total stays at 54,500, because run 015's
netlist had 51,830 cells, one more than release 2.0's, whose IDCODE
change removed one. The correction moves figures only, and no logic was
added or removed.

The scheduler and the pending counts exceed the plan's estimate, because
synthesis builds the inverters behind the scan flip-flops' inverted
outputs into the units and the deficit and count comparisons into wide
logic. Placement, the clock tree, hold buffers and the 858 spare cells
with their 858 tie cells bring the placed design to about 61,000 cells,
against the planned size of about 60,000, which the specification's
limits hold as ``cells = 60000`` (synthesis may reach 1.5 times that).

5 Clocks
========

The three clocks are mutually asynchronous in the ``func`` and ``mbist``
modes.

=========  ========  ==================  ==================  ===============  ============
Clock      Port      func and mbist      shift and capture   Setup            Hold
                     period (ns)         period (ns)         uncertainty      uncertainty
=========  ========  ==================  ==================  ===============  ============
Core       ``clk``   1.25                10                  3% of period     10 ps
Fabric     ``hclk``  2.5                 10                  3% of period     10 ps
TCK        ``tck``   20                  20                  3% of period     10 ps
=========  ========  ==================  ==================  ===============  ============

In the scan modes the tester drives ``clk`` and ``hclk`` from one 100 MHz
source, and both are timed as one synchronous pair. In capture only one of
the two is pulsed in each capture cycle (*Boarfish-VOQ Integration Notes*,
section 8).

The signals that cross between domains are listed below. Each crosses
through a synchronizer wrapper whose stages are named ``stage1`` and
``stage2``.

==============================  ===========  ===========  ==============================
Signal                          From         To           Scheme
==============================  ===========  ===========  ==============================
Register request                ``hclk``     ``clk``      Two-stage synchronizer, data
                                                          held stable while it is high
Register acknowledge            ``clk``      ``hclk``     Two-stage synchronizer, read
                                                          data held stable
Core-in-reset flag              ``clk``      ``hclk``     Two-stage synchronizer
BIST start                      ``tck``      ``clk``      Level held for one TCK period,
                                                          two-stage synchronizer, rising
                                                          edge detected
BIST status (25 bits)           ``clk``      ``tck``      Two-stage synchronizer a bit,
                                                          static once done
``rst_n``                       pin          ``clk``      Two-stage synchronizer and a
                                                          register
``trst_n``                      pin          ``tck``      Asynchronous assert,
                                                          synchronous deassert
``trst_n``                      pin          ``clk``      Two-stage synchronizer, for the
                                                          power-on clear of BIST results
==============================  ===========  ===========  ==============================

6 Resets
========

Each domain has its own reset port, and each can be asserted alone. The core
and fabric domains use synchronous resets throughout, because no ASAP7 scan
flip-flop has an asynchronous reset. No port accepts a transfer while the
logic behind it is in reset or under BIST, except the enqueue port in the
cycle in which BIST mode is set, because ``enq_ready`` is registered. That
transfer is dropped without a decision (*Boarfish-VOQ Interface*,
section 3.1).

=================  =======  ==============================================================
Reset              Domain   Handling
=================  =======  ==============================================================
``rst_n``          Core     Two-stage synchronizer and a register, then synchronous
                            reset. The free list is rebuilt and ``enq_ready`` rises when
                            it is whole.
``ahb_hresetn``    Fabric   Released synchronously by the fabric, so it is timed as an
                            AHB-Lite input and used directly as a synchronous reset. The
                            first transfer after release is served.
``trst_n``         TCK      Asynchronous assert, synchronous deassert, then an
                            asynchronous reset of the TAP, which stays out of the scan
                            chains. The TAP stays in Test-Logic-Reset for the first two
                            TCK rising edges after release.
=================  =======  ==============================================================

A reset of one domain alone has the effects below. The outcome at each port
is given in *Boarfish-VOQ Interface*, section 8.

================  =============================================================================
Reset alone       Effect
================  =============================================================================
Core              Every queue, pending count, deficit, XOFF flag, credit count and register of
                  the core domain returns to its reset value. Queued descriptors are dropped
                  and the free list is rebuilt. Credits stay disabled until ``deq_tx_empty``
                  is seen high. BIST mode ends, and the BIST results are kept unless
                  ``trst_n`` is low at the same time. The AHB-Lite slave answers every
                  transfer with ERROR while the core is in reset and for a short
                  window after it, because the core end of the crossing is held for
                  12 cycles after the reset and then waits for the request to read
                  low, and the flag crosses back through a synchronizer.
Fabric            The AHB-Lite slave returns to idle, and a transfer in flight is abandoned.
                  Core registers keep their values. The slave raises no new request until the
                  synchronized acknowledge reads low.
TCK               The TAP goes to Test-Logic-Reset with IDCODE selected. A BIST run goes on,
                  and its results are kept.
================  =============================================================================

7 Modes
=======

The four modes have these names in the constraints, the limits and every
report. ``scan_mode`` and ``scan_en`` select them by case analysis, and
``mbist`` differs from ``func`` only in the BIST mode register, which a TAP
instruction sets and a core reset clears.

===========  =============  ===========  =============  ==============================================
Mode         ``scan_mode``  ``scan_en``  BIST mode      Clocks
===========  =============  ===========  =============  ==============================================
``func``     0              0            0              ``clk`` 800 MHz, ``hclk`` 400 MHz, ``tck`` 50 MHz
``mbist``    0              0            1              As ``func``, the collars drive the macros
``shift``    1              1            any            ``clk`` and ``hclk`` 100 MHz from one source
``capture``  1              0            any            One of ``clk`` and ``hclk`` pulsed a cycle
===========  =============  ===========  =============  ==============================================

``scan_en`` is also the test enable of every clock gate. In ``func`` and
``mbist`` the scan outputs are held at 0, and ``scan_in``, ``scan_en`` and
``scan_mode`` must be held low, which the constraints of both modes assume.
In ``shift`` and ``capture`` every functional port takes the scan ports'
4 ns budget.

8 Clock tree
============

8.1 Structure
-------------

``clk`` enters at the middle of the west edge, runs a trunk to the die
centre and spreads as a balanced tree on M5 and M6 with double-width,
double-spacing rules. Flip-flops, clock gates and clock buffers are LVT,
because RVT clock cells miss the insertion cap by about 70 ps at the slow
corner. SLVT cells come only from timing repair, or from an explicit clock
buffer list if the tree's budget needs them, and count against the 32% cap.
Macro clock pins join the register tree rather than a macro tree of their
own, because a separate macro tree clocks the macros well ahead of the
flip-flops and costs hold buffers at every macro input. Each macro clock
pin is hung on the tree after it is built, on a buffer of its own driven
from the parent net of the nearest leaf buffer. A pin of 25 fF loads a
buffer about as much as a leaf of registers does, and the two clock pins
of a 1R1W macro on one buffer clocked it after the latest registers. The
target is at most 350 ps of insertion delay and 80 ps of skew at the slow
corner, over every sink including macro clock pins, BIST collars and
lockup latches.

A tree net routed round a macro column can reach its far loads with a
slow edge that the placement estimate does not show. In release 3.0 the
repair stage on the routed database therefore moves every load of a tree
buffer whose edge is slower than 100 ps onto a buffer of its own among
those loads, fed from the tree buffer's input. Tree buffers elsewhere
give their loads edges of 30 to 90 ps.

Each ``QUANTUM`` and each ``LIMIT`` register has its own clock gate, 208 at
13 members. The gate is enabled by the register's write decode, so the
flip-flops need no hold multiplexer, and it is forced on during a core
reset so that the reset value is loaded.

8.2 Insertion delay
-------------------

The insertion delay is derived stage by stage below for the farthest sink,
about 250 um of Manhattan distance from the pin at the estimated outline
of 125 x 250 um. Cell delays are read from the LVT Liberty at SS, 0.63 V,
100 C for the stage's load and input slew. Wires are taken at half the layer's resistance
for double width (M5 9.7 ohm/um, M6 5.9 ohm/um) and 0.19 fF/um. About
11,000 sinks at 24 a leaf buffer need about 460 leaf buffers, which five
buffer levels above the leaves reach with fan-outs of four to six.

=====  ============================================  ===========  =========  ==========  ==========  ===============
Stage  Drives                                        Cell         Load (fF)  Cell (ps)   Wire (ps)   Cumulative (ps)
=====  ============================================  ===========  =========  ==========  ==========  ===============
1      Input buffer at the ``clk`` pin               BUFx12f      4          22          0           22
2      Trunk to the die centre, 62 um on M5          BUFx12f      14         24          4           50
3      North-south spine, 125 um on M6               BUFx12f      33         37          11          98
4      Quadrant branch, 62 um on M5                  BUFx12f      21         41          6           145
5      Region, 40 um on M6                           BUFx12f      19         35          3           183
6      Cluster, 25 um (clock gate ICGx2 instead)     BUFx12f      10         28 (44)     1           212 (228)
7      Leaf, 24 flip-flops                           BUFx8        13         39          1           252 (268)
=====  ============================================  ===========  =========  ==========  ==========  ===============

A gated branch is 16 ps longer, and the tree builder delays the free
branches to match, which gives 268 ps. With the 5% late derate of sign-off
the estimate is 281 ps. That leaves 69 ps under the 350 ps cap for detours
around the macro columns, the macros' 25 fF clock pins and repair. These
figures are estimates until the first clock tree is built.

8.3 Skew
--------

The 80 ps of skew is shared out as below.

==================================================================  ===========
Share                                                               ps
==================================================================  ===========
Balance left by the tree builder between leaves                     30
5% early and late derate on the non-common path (about 230 ps)      23
Macro clock pins and clock gates against plain leaves               15
Reserve                                                             12
Total                                                               80
==================================================================  ===========

9 Power grid
============

Standard-cell rails run on M1 and M2. Straps run on M5, M6 and M7 up to M8
and M9, which carry only power from bumps on a 50 um pitch in both
directions, VDD and VSS alternating. Each bump feeds its rail's M9 straps at
several points across its pad, because M9 is thin and a single feed point
concentrates the current. Signal and clock routing stays on M1 to M7. Strap
widths, pitches and bump positions are derived in *Floorplan*.

Static IR drop is at most 3% for each rail at 1.25 times the peak
workload's power. Static drop scales with current, so the limit at the
workload's own power is 3% / 1.25 = 2.4%, which is 15 mV at 0.63 V. The
block is one level fed directly from the bumps, so the whole 2.4% is its
own. The drop is shared out between the levels of the grid as below.

==========================================  =========
Share                                       Drop (%)
==========================================  =========
M9 and M8 from the bump feed points         1.0
M7, M6 and M5 straps and their vias         0.7
M2 and M1 rails and the vias down to them   0.5
Reserve                                     0.2
Total at peak workload power                2.4
==========================================  =========

The peak workload is the testbench's line-rate 64-byte run over every
queue with random descriptors (the ``workload`` run). Its power includes
5 mW for each descriptor macro and 1.5 mW for each 128x64 macro, 25 mW in
all. The logic power and the current a bump come from that run's activity.

10 Test
=======

10.1 Scan
---------

Every flip-flop of the core and fabric domains is a scan flip-flop on one of
16 chains. The TAP's flip-flops are the one exclusion, because the TAP is
reset asynchronously. Chains are stitched in placement order after the first
global placement. A lockup latch is placed wherever a chain passes from one
clock domain to the other, and no chain ends on a synchronizer's first
stage. The longest chain is within 2% of the shortest.

With ``N`` scan flip-flops a chain holds ``N / 16``. The estimate of 9,500
to 11,000 flip-flops gives 600 to 690 a chain, and 2% of that is 12 to 13
flip-flops. A shift at 100 MHz then takes at most 6.9 us a pattern. The
ASAP7 scan flip-flop has only an inverting output, so the chains invert, and
the chain order handed off with the netlist gives the polarity of every
bit.

10.2 Memory BIST
----------------

Memory BIST runs March C- on all 12 macros in parallel at 800 MHz. March C-
takes ten operations a word, and the 1R1W macros are tested with the read
and the write of one word in separate cycles, because their read-during-write
result is undefined. The TAP instructions and the sequence are given in
*Boarfish-VOQ TAP Instructions*.

================================  ==========================================  ===============
Step                              Derivation                                  Core cycles
================================  ==========================================  ===============
Start through the TAP             19 TCK cycles of 16 core cycles             304
Wait in Run-Test/Idle             1,300 TCK cycles, covering March C- on a    20,800
                                  2048x39 macro (10 x 2,048 = 20,480) and
                                  the done path to the TAP (72)
March C- on a 128x64 macro        10 x 128, in parallel with the above        (1,280)
Status read                       40 TCK cycles                               640
Total                                                                         21,744
Limit                                                                         50,000
================================  ==========================================  ===============

The BIST results are held in registers that survive a core reset alone and
a TAP reset alone, so the reset that ends BIST doesn't change what the TAP
reads. Both resets asserted together, as at power-on, clear them, so that
the status never reads unknown. A BIST start clears the done bits, and a
fail bit is shown only while its done bit is high. BIST leaves the queue
memories holding test patterns, so the engine leaves BIST only through a
core reset.

The collars write whole words of all zeros or all ones with every mask bit
set. Elements 0, 1, 2 and 5 ascend through the addresses and elements 3 and
4 descend, and a macro is never read and written in the same cycle. The
fault classes below are found or missed for that reason.

==========================================  ======  ==========================================
Fault                                       Result  Reason
==========================================  ======  ==========================================
Bit stuck at 0 or at 1                      Found   Every bit is read as 0 and as 1
Transition fault                            Found   Every bit is written both ways and read
                                                    after each write
Word not reached, or two words aliased      Found   An alias onto a lower word is found by
                                                    the descending elements alone
Coupling between bits of different words    Found   Inversion, idempotent and state coupling
Coupling or bridge between bits of a word   Missed  All bits of a word hold the same value
Mask bit that fails to block a write        Missed  BIST writes with every mask bit set
Mask bit that blocks every write            Found   The bit then acts as stuck
Read and write port interaction in a cycle  Missed  A 128x64 macro is never read and
                                                    written in one cycle
Data retention                              Missed  March C- has no pause
Deceptive read destructive fault            Missed  Every read is followed by a write of the
                                                    other value or ends the test
==========================================  ======  ==========================================

In simulation a read that returns X sets no fail bit, because the compare
is then unknown, so an injected fault must give a known wrong value. The
``bist_faults`` run injects one fault of each model kind and the final
netlist is run with the same faults (``make sim-bist-faults``). Each fault
is found. The alias in the tail state writes into a lower word, so it is
found by the descending elements alone.

10.3 Spare cells
----------------

The 16-member derivative carries spare cells for later changes made in
metal alone. Their share is set by what a change of ECO 1's kind takes at
16 members. ECO 1 added 276 cells to the layout of release 1.0: 212 of
logic, 13 of them registers, and 64 hold buffers, about five for each new
register. The same change at 16 members needs 16 registers, and in
proportion about 245 logic gates and 79 hold buffers. A change in metal
can neither add nor upsize a cell, so the hold buffers must be there as
spares too, five beside each spare flip-flop.

The spares stand in 26 islands, 12 of them in the north band and 6 in
the west band, where the scheduler, the register banks and admission sit
(*Floorplan*, section 10.3). Every island holds the cells below, at the
primary threshold voltage. ECO 1's logic besides its registers was 40
inverters, 54 AND, OR, NAND and NOR gates and 105 AND-OR and OR-AND
gates, so the two-input gates and the AOI and OAI gates take most of
the logic. ASAP7 has no multiplexer cell, and an AO22 gate with a spare
inverter on its select serves as one.

=========================  =====  ===========================
Cell                       Count  Use
=========================  =====  ===========================
``SDFHx1_ASAP7_75t_L``     2      Registers
``BUFx2_ASAP7_75t_L``      10     Hold buffers, long wires
``INVx2_ASAP7_75t_L``      4      Inverters
``NAND2x1_ASAP7_75t_L``    3      AND with an inverter
``NOR2x1_ASAP7_75t_L``     3      OR with an inverter
``AOI21x1_ASAP7_75t_L``    2      AND-OR
``AOI22x1_ASAP7_75t_L``    2      AND-OR
``OAI21x1_ASAP7_75t_L``    2      OR-AND
``OAI22x1_ASAP7_75t_L``    2      OR-AND
``XOR2x1_ASAP7_75t_L``     1      Compare, parity
``AO22x1_ASAP7_75t_L``     2      Two-input multiplexer
=========================  =====  ===========================

The pool against one change of ECO 1's kind at 16 members is below. The
north band alone holds one such change.

===============  ==========  ======  ==========  ======
Kind             One change  Island  North band  Total
===============  ==========  ======  ==========  ======
Flip-flops       16          2       24          52
Buffers          79          10      120         260
Logic gates      245         21      252         546
===============  ==========  ======  ==========  ======

Every spare input is tied low by a tie cell of the spare's own, and
every output is open. The spare flip-flops' data, scan input and scan
enable are tied low. Their clock pins join the core clock tree before
it is built, and the tree builder puts each on a nearby leaf. Sign-off
holds every register to a clock through the built tree, with its pin
slew and skew, and passes a tied spare flip-flop and one on a leaf
alike (run 016). On a leaf, a spare taken up by a later change is
already clocked as every register must be, with the tree built for its
load, whereas a tied one would have to join a leaf in metal after the
tree is fixed and change that leaf's load and skew. The constant data
pin keeps a spare on the tree free of timing paths and crossings.

The spares are placed and fixed in the floorplan, before placement and
the clock tree, and they count toward the utilization and the region
densities. The scan stitching skips them by name (``spare_*``), so they
are the second exclusion from the scan chains after the TAP's
flip-flops, and the chain order of the hand-off lists them as unchained.
The hand-off also lists every spare with its cell, place and island.

10.4 ECO 2 in metal
-------------------

Release 2.1 is made from release 2.0's routed database by changing metal
and via shapes alone. Every cell of release 2.0 keeps its master and
place, fill and taps included. The change takes up spare cells of
section 10.3, and a gate that it replaces stays in place without loads.
Release 2.0's RTL and testbench stay as released, and the change is a
patch of each, applied to a copy in the build folder
``build/boarfish_voq_eco2``. Its sign-off configuration
``signoff/boarfish_voq_eco2.toml`` keeps release 2.0's limits, compares
the final layout with release 2.0's final database, and allows only the
metal and via layers to change.

A scripted stage compares the synthesis of the patched RTL with release
2.0's final netlist and maps the difference onto the spare kinds. The
edit is made at single points, listed below, and not by copying the
read cones of the new word, which took about 150 of ECO 1's 212 logic
cells and would need more gates than the islands by the register bank
hold. A mapping that would need a copied cone fails and names it. The
stage proves the mapped logic equal to the patched netlist between
registers and writes the ECO record, the spares taken with their islands
and nets, before the layout run. The edits and the islands that serve
them are below.

==================================================  ==========================================
Edit                                                Islands
==================================================  ==========================================
Decode of word 24, shared by the write and the      North band, by the register handshake and
read                                                address registers
Next state of each enable bit, with its reset       North band and west band, between the
(the eight flip-flops)                              decode and the write data registers
One OR term at the D input of each read data bit    West band and north band, by the read
[7:0]                                               registers of the control words
Class gate on each select bit of the message        North-east corner, by the backpressure
register                                            message registers (islands 17, 21, 25)
IDCODE bits 28 and 29                               West band by the TAP (islands 2 and 3)
==================================================  ==========================================

Release 2.0's placement put the write data registers and six of the
eight read registers of the control words in the west band, at about
y = 115 to 130 um, below the handshake and address registers in the
north band, so the register logic takes islands of both bands. The
backpressure message registers sit in the north-east corner, where the
``bp_*`` pins are, and the islands at the east end of the north band
are nearer to them than those of the east band. The TAP's registers sit
at about y = 50 um, beside islands 2 and 3.

Each group of edits is synthesized onto the spare kinds alone, timed
for depth at 300 ps. The three islands by the message registers hold six
AOI21 cells, so six class gates take an AOI21 and an inverter each, and
the other two are built from NAND2 cells and an inverter. The gates are
placed on spares in passes that move each to the free spare nearest the
other pins of its nets. A gate on the path from a release endpoint's own
net to that endpoint carries the latest arrival, so it stands by the
endpoint. The mapping of run 025 takes 79 gates and the 8 flip-flops,
against the plan's estimate of about 45 gates, because the timed decode
is wider than a minimum one and two class gates take three cells. A spare
gate of the smallest size can't drive a long wire within the slew limit,
so every net of the change that runs more than 32 um from its driver
gets a chain of spare buffers, one for each 32 um, to each cluster of
far loads, a spare gate drives at most four loads itself, and each new
register drives a spare buffer beside it that carries its functional
loads. That takes 112 buffers. Hold is mended with further spare buffers
in series where a new data pin falls under 10 ps of margin at the
layout's own estimate, which took 2, both on scan inputs that a new
register now drives. In all the change takes 201 of the 858 spares. The
spares that it took and left are listed by island in *Boarfish-VOQ
Integration Notes*, section 14.

The eight enable registers are spare scan flip-flops, already on leaves
of the core clock tree, so the tree and its skew are those of release
2.0. Each joins a scan chain near it by a cut between two ``clk``
registers. None is cut into the ``hclk`` segment that ends chain 15,
because a ``clk`` register there would need two lockup latches and no
spare kind is a latch. At most two join one chain, so the longest chain
holds at most 691 registers against the shortest's 688, within the 2%
(13 registers). The chain order of the hand-off and the scan shift
simulation of the final netlist give the new order. The chains of
release 2.1 hold the registers below.

==========  =========  ===================  =================================
Chains      Registers  New registers        Place of each new register
==========  =========  ===================  =================================
0 to 2      689        none
3           690        enable bit 1         before ``g_queue[38].limit[6]``
4           689        none
5           690        enable bits 3 and 6  before ``g_queue[110].limit[9]``
6           688        none
7           690        enable bits 0 and 4  before ``deficit[33][0]`` and
                                            ``deficit[33][2]``
8           690        enable bits 5 and 7  before ``g_queue[31].quantum[7]``
                                            and ``g_queue[110].limit[3]``
9, 10       688        none
11          689        enable bit 2         before ``count[50][1]``
12 to 15    688        none
==========  =========  ===================  =================================

The patched testbench adds the reset value and read-back of
``BP_CLASS_ENABLE``, XOFF and XON to enabled and disabled classes of
several members, a flag in XOFF when its class is disabled clearing at
its timeout and, with ``BP_TICK`` at 0, at an XON, a message in the cycle
of the write, and the grants that follow each (run 024). The netlist
simulations run on the ECO's final netlist, and the BIST simulation
reads IDCODE 0x2B0A6001. The sign-off command's figures of release
2.1's release run (run 027, on the layout that run 025 reached) are
below against release 2.0's (run 023).

====================================  ===============  ===============
Figure                                Release 2.0      Release 2.1
====================================  ===============  ===============
Worst setup, slow corner (ps)         +151.7           +61.0
Worst hold, fast corner (ps)          +8.8             +8.8
Wire length (um)                      607,877          614,420
Power of the workload (mW)            88.64            88.66
Static IR drop, VDD and VSS (%)       1.51, 1.47       1.51, 1.47
====================================  ===============  ===============

11 Floorplan
============

The outline is a portrait rectangle, height twice the width, set at RTL
freeze from 54% utilization and never grown. The regions follow the data
flow from west to east, with the link cluster at the centre and the
scheduler in a north band about 50 um tall. Every coordinate, the regions
with their densities, the pin sides and the grid pitches are derived in
*Floorplan*.

12 Verification
===============

The top-level testbench is written from this specification and the
interface description, separately from the RTL, and checks every output
against a reference queue model. Its runs are below. The throughput and
latency figures are limits of the block.

===============  ==========================================================  ==============================
Run              Checks                                                      Figure
===============  ==========================================================  ==============================
``workload``     Line-rate 64-byte traffic over all queues with random       Activity for power
                 descriptors, 3,725 enqueues offered in 10,000 cycles
                 (297.6 Mpps at 800 MHz, 372.5 Mpps at 1 GHz)
``saturation``   Enqueue offered every cycle, all queues backlogged          ``enqueue_mpps`` and
                                                                             ``dequeue_mpps``, at least 400
                                                                             (500 for release 3.0)
``latency``      Empty queue, idle scheduler, credit available; then the     ``empty_latency_cycles``,
                 credit limit, starved credits and the enable after a core   at most 11 (9 for release
                 reset                                                       3.0)
``admission``    Limit, empty free list, member range, refusal reports,
                 link-word collisions in every bank
``class_xon``    The class enable of section 2.9: XOFF and XON to enabled
                 and disabled classes, XON with ``BP_TICK`` at 0, a message
                 in the cycle of the write
``xoff``         XOFF, XON, timeout, packets in flight after XOFF, each
                 member in XOFF in turn while the next one runs
``registers``    Every register, ERROR responses, SEC-DED and link errors,
                 INJECT with one flip enabled against every bit
``resets``       Each reset alone in mid-traffic, an access in the first
                 cycle after each, a fabric reset at every cycle of a read
``bist``         BIST through the TAP, status kept across a core reset
``bist_faults``  Injected faults: a descriptor bit stuck at 1, a link bit
                 stuck at 0, aliased words in the tail state and in a
                 descriptor RAM. Each fails its own macro alone and is kept
                 across a core reset, and a clean run follows
``dr``           Single-packet queues at full rate, one backlogged queue
                 with packets longer than its quantum, byte shares within
                 a class under unequal quanta, then a refill in the frame
                 of a length charge to the same queue, checked against
                 exact deficits (section 13.5)
``cases``        Scenarios from model checking and hand-written cases,
                 then a link write buffered in banks 3, 4 and 7, held by
                 an allocation read and followed later by a dequeue
===============  ==========================================================  ==============================

Every run takes the core period from the configuration, with ``hclk`` at
2.5 ns and TCK at 20 ns beside it, and the IDCODE from the design
description. The table lists release 2.1's and release 3.0's runs;
releases 1.0 to 2.0 have a ``credits`` run in place of ``class_xon``.

The measured figures are recorded in the run records and the README.

13 Speed grade, release 3.0
===========================

13.1 Function and identity
--------------------------

Release 3.0 is the chip's faster part. Its core clock runs at 1 GHz,
because the block shares ``clk`` with the ingress and stack-port
neighbours and matches their insertion delay. The function is release
2.1's at 16 members, with ECO 2 written into the RTL (section 2.9), and
every port keeps its cycle behaviour: one enqueue and one dequeue every
two core cycles, an empty-queue latency of 8 or 9 cycles (section 2.2),
and the XOFF stop, in-flight and credit bounds of sections 2.6 and 4.4.
The enqueue port differs from release 2.1's behind a burst of enqueues,
where it still decides every request at h+1 or h+2 (section 2.2).
The block is laid out anew on all layers inside release 2.0's outline,
pins, macro arrangement, power grid, bump map and clock structure, so
that it takes release 2.0's place in the chip and its abstract view is
release 2.0's.

The IDCODE is 0x3B0A6001, version 3 of part 0xB0A6. The register map is
release 2.1's, but the netlist and the scan chains are new, so a tester
must tell the part from releases 2.0 (0x1B0A6001) and 2.1 (0x2B0A6001)
before it shifts a pattern. The sign-off configuration is
``boarfish_voq_1g``, which ``make`` builds by default.

13.2 Clocks
-----------

Only the core clock's functional period changes. The clock ratio to the
fabric clock moves from 2:1 to 2.5:1 and to TCK from 16:1 to 20:1.

=========  ========  ==================  ==================  ===============  ============
Clock      Port      func and mbist      shift and capture   Setup            Hold
                     period (ns)         period (ns)         uncertainty      uncertainty
=========  ========  ==================  ==================  ===============  ============
Core       ``clk``   1.0                 10                  30 ps            10 ps
Fabric     ``hclk``  2.5                 10                  75 ps            10 ps
TCK        ``tck``   20                  20                  600 ps           10 ps
=========  ========  ==================  ==================  ===============  ============

The testbench runs every case at the period of the configuration's core
clock, with ``hclk`` at 2.5 ns and ``tck`` at 20 ns beside it, and the
netlist simulations take all three periods from the design description.
BIST runs at the core clock, 1 GHz in ``mbist``, and its sequence at 20
core cycles a TCK cycle stays inside the 50,000-cycle limit (section
10.2).

13.3 Budgets at 1 GHz
---------------------

The external port budgets are the neighbours' launch and the wire
between the blocks, which a faster clock does not shorten, so they keep
their figures in ps and the time left inside the block shrinks. The
table gives the time left for each interface of the core clock. The
``ahb_*``, TAP and scan budgets are those of section 4.6.

=====================  ===========  ============  ====================  ====================
Ports                  Period (ps)  Budget (ps)   Left at 1 GHz (ps)    Left at 800 MHz (ps)
=====================  ===========  ============  ====================  ====================
``enq_*`` in and out   1,000        500           470                   712
``deq_*`` out          1,000        625           345                   587
``deq_*`` in           1,000        600           370                   612
``bp_*`` in            1,000        680           290                   532
=====================  ===========  ============  ====================  ====================

Each of these ports has its register at the die edge, so the 290 ps of
the backpressure inputs and the 345 ps of the dequeue outputs hold the
port buffer, one register and a few microns of wire.

The link-follow loop keeps one cycle. Its two paths have the budgets
below at the slow corner, after the uncertainty and the derated macro
delays of section 4.5.

====================================================  ===========  ===========
Item                                                  Read path    Address
                                                      (ps)         path (ps)
====================================================  ===========  ===========
Clock period                                          1,000        1,000
Setup uncertainty                                     -30          -30
Macro clock to read data, 218 ps with 10% derate      -240
Macro address setup, 50 ps with 10% derate                         -55
Left                                                  730          915
====================================================  ===========  ===========

13.4 Crossing bounds at 1 GHz
-----------------------------

Each crossing path is bounded by a maximum delay from its launch,
without clock latency, and its hold check is dropped in the functional
modes. The bound must let the receiving side take a settled value. Every
bound that was one core cycle at 800 MHz is one core cycle at 1 GHz,
1,000 ps. The table gives, for each, the time at which the value is
used, counted from the edge at which the first synchronizer stage can
first take the new level, and the margin that the bound leaves.

==============================  ======  ==========================================  ===========
Path                            Bound   Value used                                  Margin (ps)
                                (ps)
==============================  ======  ==========================================  ===========
Register request and its held   1,000   Two core cycles after the first stage,      1,000
transfer, ``hclk`` to ``clk``           2,000 ps
Acknowledge, core-in-reset      1,000   Two fabric cycles after the first stage,    4,000
flag and read data, ``clk`` to          5,000 ps
``hclk``
BIST start, ``tck`` to ``clk``  1,000   Level held one TCK period, 20,000 ps        19,000
TAP reset into the BIST         1,000   Level held at least one TCK period,         19,000
controller, ``tck`` to ``clk``          20,000 ps
BIST status, ``clk`` to         1,000   Read by the TAP at least one TCK period     19,000
``tck``                                 after done, 20,000 ps
``rst_n`` and ``trst_n`` to     1,000   Within the cycle of assertion, so that the  None needed
their synchronizers                     reset counts of section 6 hold
``ahb_hresetn`` into the core   2,500   One fabric cycle, as at 800 MHz, then two   Unchanged
                                        core cycles of synchronizer
==============================  ======  ==========================================  ===========

The handshake of the register crossing counts edges, not time. A fabric
access waits for the synchronized acknowledge, so a faster core clock
leaves its result as it is and can only shorten it.

13.5 Throughput, latency and power
----------------------------------

One operation a frame at 1 GHz is 500 Mpps each way, against the
297.6 Mpps of 64-byte packets at 200G, a headroom of 1.68. The
empty-queue latency is held to 9 cycles, the figure of section 2.2,
rather than the requirement's 11, so that a pipeline frame added for
timing fails the goal.

The ``workload`` run offers 3,725 enqueues in every 10,000 core cycles
at any period, which is 298 Mpps at 800 MHz and 372.5 Mpps at 1 GHz. The
1 GHz part's power and static IR drop are therefore measured above line
rate, and the macro powers are scaled by the clock, 6.25 mW for each
descriptor macro and 1.875 mW for each 128x64 macro. Both figures are
upper bounds, because at line rate the accesses per second do not grow
with the clock and only the clocking does. The IR limit stays 2.4% at
the workload's own power (section 9).

A length charge lands in the odd cycle of the frame and a refill in the
even cycle, so the two never update one deficit in the same cycle. A
refill moved into the odd cycle for timing would meet the second charge
of the last positive queue of its class when that queue is granted in
two frames in a row, and must then either keep the two apart or apply
both. The ``dr`` run holds such a case. It fills three members of one
class with grants held, so that one queue stays the last positive one,
and checks every dequeue against exact deficits, with at least two
refills falling in the frame of a charge to the same queue.

13.6 Released parts
-------------------

Releases 1.0, 1.1, 2.0 and 2.1 stay buildable byte for byte. Every file
that a released part's build or sign-off reads and that the 1 GHz work
changes has a released copy under ``releases/``, or a make setting that
each release's make pins to its released value. ``make
release-rebuild-check`` rebuilds the four final DEFs and compares them
with committed digests.

=======  ==============================  ==========================  ===========================
Release  Sources                         Settings                    Make targets
=======  ==============================  ==========================  ===========================
1.0      ``releases/1.0/``: RTL,         ``releases/1.0/``:          ``release-*``,
         testbench, design description   constraints,                ``signoff-1.0``,
                                         ``flow/settings.tcl``       ``bench-1.0``
1.1      Release 1.0's, with the ECO 1   As release 1.0              ``eco1-*``,
         patches of ``eco/``                                         ``signoff-1.1``,
                                                                     ``bench-1.1``
2.0      ``releases/2.0/``: RTL,         ``releases/2.0/``:          ``release2-*``,
         testbench, design description,  constraints,                ``signoff-2.0``,
         main-line case index            ``flow/settings.tcl``,      ``bench-2.0``
                                         ``flow/m16.tcl``
2.1      Release 2.0's, with the ECO 2   As release 2.0              ``eco2-*``,
         patches of ``eco/``                                         ``eco2-signoff``,
                                                                     ``bench-2.1``
3.0      ``rtl/``, ``tb/``,              ``constraints/``,           ``make``, ``make signoff``
         ``design.json``                 ``flow/settings.tcl`` and
                                         its overlay
=======  ==============================  ==========================  ===========================

Each release's make copies the release's tree alone into the build
folder and reads its constraints and settings from its copies. Synthesis
of a release maps to LVT alone, as when it was released. The flow
scripts under ``flow/`` and ``scripts/`` are shared, and a change to one
of them must leave the four digests unchanged.

13.7 Spare cells
----------------

Release 3.0 keeps release 2.0's 26 island places and their fine grid in
the north and west bands, and derives the contents again from what the
two changes took. ECO 2, the one change made in metal, took 8
flip-flops, 114 buffers and 79 logic gates of release 2.0's spares, so
buffers ran short first: 112 of them carried its long nets, which cross
the die from the register bank to the backpressure registers. ECO 1 was
made on all layers and took no spares, but a change of its kind at 16
members needs about 16 flip-flops, 245 logic gates and 79 hold buffers
(section 10.3). The use of ECO 2 by region is below, with release 2.0's
pool beside it, each as flip-flops, buffers and logic gates.

==============  ========  ====================  =====================
Region          Islands   ECO 2 took            Release 2.0's pool
==============  ========  ====================  =====================
West band       6         3 + 38 + 38           12 + 60 + 126
Link cluster    3         0 + 10 + 0            6 + 30 + 63
North band      12        5 + 66 + 41           24 + 120 + 252
Other regions   5         0 + 0 + 0             10 + 50 + 105
==============  ========  ====================  =====================

The mix is set by two rules. Every region keeps at least twice what ECO 2
took there of each kind, and the north band alone holds one change of
ECO 1's kind at 16 members beside a change of ECO 2's kind. The buffers
bind. The west band needs 76 over 6 islands, 13 an island, and the north
band needs 66 for ECO 2 and 79 hold buffers for ECO 1, 145 over 12
islands, 13 an island. Each island therefore gets 16 buffers, six more
than release 2.0's. The logic gates stay at 21 an island, since the
north band needs 245 of its 252 for ECO 1's kind, and the flip-flops
stay at 2 an island, 24 in the north band against 16.

=========================  ===========  ===========  =========================
Cell                       Release 2.0  Release 3.0  Release 3.0 in all
=========================  ===========  ===========  =========================
``SDFHx1_ASAP7_75t_L``     2            2            52
``BUFx2_ASAP7_75t_L``      10           16           416
Logic gates of section     21           21           546
10.3, inverters included
Island                     33           39           1,014
=========================  ===========  ===========  =========================

The 156 added buffers and their tie cells take 18.2 um2, under 0.1% of
the core, and the outline and its 54% utilization stay as frozen. Every
spare is placed and fixed in the floorplan before placement, every input
is tied low by a tie cell of the spare's own, the spare flip-flops are
on leaves of the core clock tree and off the scan chains, and the
hand-off lists every spare with its cell, place and island, as in
section 10.3.

13.8 Layout at 1 GHz and RTL freeze
-----------------------------------

The RTL is laid out at 1 GHz through routing, the repair stage on the
routed database, fill and GDS, with release 2.0's pins (run 034). Every
path group meets on the routed database after the flow's own repair, so
the scheduler's restructuring planned in run 028 is left for a faster
grade. The routed setup margins by group, from the project's own timing
session with the hand-off parasitics, are below. That session reads up
to about 16 ps under the sign-off command on long paths. A change in
metal on release 3.0 starts from these margins.

==================================  ============
Group                               Setup (ps)
==================================  ============
Grant to refill                     +73.5
Any path into the deficits          +73.5
Admission to the free count         +43.6
Admission to the ready bits         +3.6
Class arbiter                       +78.6
Member arbiters                     +104.2
Arbiters to the grant               +44.8
Link read data onward               +103.4
``bp_*`` inputs                     +41.2
``deq_*`` outputs                   +97.5
==================================  ============

Admission starts at the skid flag, which selects the enqueue candidate
for 39 bits and feeds the pending lookup, and it has the least margin.
The sign-off command gives +9.0 ps on its worst path, from that flag to a
pending count.

The RTL of release 3.0 is frozen as it stands at commit fea5888, the
last commit that changed ``rtl/``. It is release 2.1's function with
ECO 2 written in, the IDCODE 0x3B0A6001 and the enqueue port of
*Boarfish-VOQ Interface*, section 3.1. A later change of the RTL needs a
reason from a report, a review or a failing test, and its review joins
the design review.

14 References
=============

The documents cited are below. All three are in Chinese, and their titles
are given in translation.

* *Research on the Parallel Switching Architecture of Routers*, Data
  Communication, 2001, no. 9. Section 2.2 (output packet processing,
  virtual output queues and backpressure).
* *High-Performance Router Design and Implementation*, National Defense
  Industry Press, 2013. Section 3.3 (traffic management in the forwarding
  engine) and section 3.5 (queueing and scheduling).
* *Design and Implementation of the PL4 Interface System of a High-Density
  Gigabit Ethernet Line Card*, master's thesis, Information Engineering
  University. Chapter 3 (deficit weighted round robin at whole-packet
  granularity on the receive side, and a scheduler built from a mask and a
  priority encoder).
