==============================
Boarfish-VOQ model checking
==============================

1 Models
========

The queue operations and the queue engine's pipeline are checked with two
Murphi models, each at the smallest size at which requests collide. Both are
run by ``make model`` with the Rumur model checker, outside CI, and every
known-bad variant of each model must fail with its own message in the same run.

1.1 Queue operations
--------------------

The first model (``model/murphi/voq_messages.m``) treats each unit as a state
machine that exchanges messages: enqueue requests, admission with allocation,
grants with the pending count, dequeue with the link follow, descriptor
release, credit pulses, XOFF and XON messages with refresh ticks, and a core
reset. The queue engine takes enqueue and grant operations in issue order,
which the pipeline model justifies. A message that a unit does not expect in
its state (a grant of an empty list, an allocation from an empty free list, a
packet at a full transmit buffer) is an error.

The sizes are below.

============================  =====
Parameter                     Value
============================  =====
Queues                        2
Descriptors                   3
Queue limit                   2
Credit limit                  2
Refresh timeout (ticks)       2
Queue engine operations held  3
Descriptor values             2
============================  =====

1.2 Pipeline
------------

The second model (``model/murphi/voq_pipeline.m``) fires one rule per core
cycle, with an enqueue and a grant as that cycle's inputs. It holds the
two-cycle frame, the pending counts and free count, the list-empty flags in
flip-flops, the head and tail state macros and the link macro with a read
latency of one cycle, the link macro's write buffer, the free list through the
link memory, and the bypasses of the hazard stage. It has 2 queues, 4
descriptors, 2 links to a link word (so two words) and a queue limit of 3.

The stage table that the model holds is below. Cycle 0 of the frame is the
even cycle.

=====  =====  =====================================================================
Stage  Cycle  Action
=====  =====  =====================================================================
E0     0      Admission, descriptor taken from the free head, tail state read
E1     1      Allocation read of the next free link, tail write, head write if empty
E2     0      Tail-link write, free head from the allocation read
G      0      Grant decision, pending count decremented
D0     1      Head and tail state reads
D1     0      Bypasses, queue-empty decision, descriptor output, link read
D2     1      Next head, release to the free list
D3     0      Head write
=====  =====  =====================================================================

Three bypasses are needed, and no other is reachable. D1 takes the head from a
dequeue of the same queue still in D3 (back-to-back grants). D1 takes the tail
from an enqueue of the same queue in E2, so a queue that holds one descriptor
is not taken for empty while an enqueue refills it. D1 takes the next pointer
from a tail-link write in E2 to the link being read. A head bypass for an
enqueue into an empty queue was modelled and found unreachable, because the
grant of that enqueue comes after its head write.

2 Properties
============

The models check the properties in the table below.

================================  ==========================================  =========================================
Property                          Queue operations                            Pipeline
================================  ==========================================  =========================================
Ownership                         Every descriptor in the free list, one      Allocation of a descriptor in use and
                                  list or a release, exactly once             release of a free one are errors, and
                                                                              at rest every descriptor is in one place
Data and order                    Output equals the oldest admitted value     Output descriptor equals the oldest
                                  of its queue                                admitted one of its queue
Grant of an empty queue (DR-1)    Error in the queue engine                   Error at the dequeue output
Credits (DR-2)                    Transmit buffer never overfills, and the    Not modelled
                                  outstanding count is exact when enabled
Free list exhaustion              Admission past the limit check with no      Allocation of the last descriptor and
                                  free descriptor is refused                  release into an empty free list covered
Link macro collision              Not modelled                                No read and write of one word in a cycle
Deadlock                          Every state can drain (liveness)            Every state can drain (liveness)
================================  ==========================================  =========================================

Cover points confirm that each case is reached: refusal for an empty free
list with a queue at its limit and with allocations in flight, grants of a
queue that holds one descriptor, ignored credit pulses, each bypass, a
colliding write held in the buffer, and an enqueue into a queue that the
dequeue empties in the same cycle.

3 Decisions
===========

The models rest on these rules, which the interface description states.

* The admission decision compares the pending count with the limit and the
  free count with zero in one cycle, and the free count is decremented at the
  decision, so it counts allocations in flight.
* A grant is issued only while the pending count is not zero, and the count is
  decremented in the grant cycle.
* Credits are taken in the grant cycle. After a core reset, credit pulses are
  ignored (and not counted as credit errors) until ``deq_tx_empty`` has been
  seen high. A pulse in the same cycle as the first high ``deq_tx_empty`` is
  also ignored.
* Transmit must raise ``deq_tx_empty`` only when it holds no packet of the port
  and owes no credit pulse, with the last pulse no later than the cycle in
  which ``deq_tx_empty`` rises. A pulse still owed after that would be counted
  against a packet granted after the reset.
* A read of the link macro never returns a write of its own cycle. A write to
  the word being read waits in the bank's one-entry buffer, merges with later
  writes to that word, and is written when a later write collides or the
  write port is free. Reads merge the buffered links.
* When an allocation takes the last free descriptor, the free head is not
  read from the link memory, and a release in the following cycles becomes the
  free head directly.
* An XOFF message and a refresh tick for one queue are ordered as the message
  first, so the timer restarts.

4 Findings
==========

Each fault below is a variant of a model, selected by its ``FAULT`` constant.
Each must fail, and each has a scenario in ``tests/cases/`` that the
testbench replays.

=====================================================  ========  =================================  ========================================
Fault                                                  Model     Result                             Scenario
=====================================================  ========  =================================  ========================================
Eligibility from a non-empty flag cleared late (DR-1)  Messages  Grant of a queue with nothing      ``model_dr1_stale_grant.txt``
                                                                 admitted
Credits counted at the output (DR-2)                   Messages  Packet output without a credit     ``model_credit_limit_two.txt``
Admission against the free list, not the free count    Messages  Allocation from an empty free      ``model_free_list_exhausted_at_limit.txt``
                                                                 list
``deq_tx_empty`` raised with a credit pulse owed       Messages  Packet output without a credit     ``model_credit_after_reset.txt``
No link write buffer                                   Pipeline  Read and write of one link word    ``model_link_word_collision.txt``
                                                                 in one cycle
No next-pointer bypass                                 Pipeline  Descriptor out of order            ``model_back_to_back_one_packet.txt``
No tail bypass (queue holding one descriptor)          Pipeline  Descriptor lost                    ``model_back_to_back_one_packet.txt``
No head bypass (back-to-back grants)                   Pipeline  Descriptor out of order            ``model_back_to_back_one_packet.txt``
=====================================================  ========  =================================  ========================================

The design's own models found no error.

5 Run time and states
=====================

The figures below were measured with four threads.

============================  ==========  ===========  ========
Run                           States      Rules fired  Time (s)
============================  ==========  ===========  ========
Queue operations              1,100,790   9,304,479    40
Pipeline                      189,944     624,528      7
============================  ==========  ===========  ========

The fault variants stop within 30 s each. The whole ``make model`` target,
with the reference model's self-test, takes about two minutes.

6 Limits
========

The models leave out the following. Deficit round robin, the class weights and
the refill event are not modelled. The scheduler's choice is free among the
eligible queues, which covers every order that those rules can give, but the
class stall of DR-3 and the fairness bound are left to the transaction-level
reference model and the testbench. SEC-DED, link check bits, the link error
fail-stop, BIST and the register crossing are not modelled. The messages model
has no member range check and treats the enqueue port as one request deep. The
pipeline model has one link bank, holds descriptor identity rather than
descriptor data, and has no core reset. Sizes above those in section 1 are not
checked.
