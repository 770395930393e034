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

The second model (``model/murphi/voq_pipeline.m``) follows the queue
engine's RTL register by register and fires one rule per core cycle. Its
inputs are the candidate of an admission decision in each even cycle and
the scheduler's decision, registered for the odd cycle that follows, each
of them for any queue or none. The decision may pick any queue whose
pending count is not zero at the start of the decision cycle, which is the
count that the registered eligibility bits show. The model holds these
tables:

* the pending counts, the free count and the registered grant,
* the list-empty flags in flip-flops,
* the head and tail state macros, read data one cycle after the read,
* the link macro, read data one cycle after the read, with its one-entry
  write buffer and the merge of buffered lanes into reads,
* the free stack (head register, pending allocation read, release register)
  through the link macro,
* the descriptor macro, holding the queue that each descriptor was written
  for.

It has 2 queues, 4 descriptors and a queue limit of 3. The link macro is
one bank of 2 words with 2 links a word, so that two queues' links share a
word and the buffer can hold a word other than the one that collides.

The stage tables below are the RTL's. Cycle ``d`` is the even cycle of an
admission decision and ``g`` the odd cycle in which the grant is valid. The
earliest grant of an admitted descriptor is at ``d+3``.

=====  =====  =========================================================================
Stage  Cycle  Action
=====  =====  =========================================================================
E0     d      Decision against the pending count and the free count. Descriptor from
              the release register, or else from the free stack's head. Tail state
              read, dropped when E2 writes the same queue's tail. Pending count and
              free count change
E1     d+1    Descriptor write. List-empty flag read and cleared. Tail from E3 of
              the same queue, or else from the tail read
E2     d+2    Tail state write. Head state write if the list was empty, or else the
              tail-link write
E3     d+3    Index held for the tail bypass to E1
G      g      Pending count decremented. Head and tail state reads. The head read is
              dropped when D2 writes the same queue's head
D1     g+1    Head from D3, or else from the head read. Tail from E2, or else from
              the tail read. Last descriptor when head equals tail, which sets the
              list-empty flag. Link read of the head, descriptor read, release
D2     g+2    Next head from the link read data, head state write unless last
D3     g+3    Next head registered for the head bypass to D1
=====  =====  =========================================================================

The link macro takes the dequeue's link read and the enqueue's tail-link
write in even cycles, and the allocation read and the release write in odd
cycles. The free stack works in even cycles. A release from D1 waits one
frame in the release register. An allocation then takes it directly, and
otherwise it is pushed: it becomes the stack's head and its link, written in
the odd cycle, points to the old head. An allocation without a release takes
the head and reads its link in the odd cycle, which gives the next head.

The RTL has the stalls and bypasses below, and the model has the same ones.
The queue engine itself never stalls, and an admission with no free
descriptor is refused.

=======================================  ==================================================  ============
Bypass                                   Case                                                Reached
=======================================  ==================================================  ============
D3 to D1, head                           Back-to-back grants of one queue                    Yes
E2 to D1, tail                           A dequeue while an enqueue of the queue commits,    Yes
                                         including a queue that holds one descriptor
E3 to E1, tail                           Enqueues of one queue in consecutive frames         Yes
E2 to D1, head                           An enqueue that makes the head of an empty list     No
                                         under a dequeue of the same queue
Link write buffer into a read            A tail-link write to the word that D1 reads, seen   Yes
                                         in its own cycle and in later cycles
Release register to allocation           An allocation in the frame after a release          Yes
=======================================  ==================================================  ============

2 Properties
============

The models check the properties in the table below.

================================  ==========================================  =========================================
Property                          Queue operations                            Pipeline
================================  ==========================================  =========================================
Ownership                         Every descriptor in the free list, one      Allocation of a descriptor in use and
                                  list or a release, exactly once             release of a free one are errors, and
                                                                              with nothing in flight every descriptor
                                                                              is in its list or the free stack, once
Data and order                    Output equals the oldest admitted value     Descriptor at D1 equals the oldest
                                  of its queue                                admitted one of its queue and was written
                                                                              for that queue
Grant of an empty queue (DR-1)    Error in the queue engine                   Error at D1
Empty queue                       Not modelled                                A last descriptor with others admitted,
                                                                              and the reverse, are errors
Credits (DR-2)                    Transmit buffer never overfills, and the    Not modelled
                                  outstanding count is exact when enabled
Free list exhaustion              Admission past the limit check with no      Refusal, allocation of the last
                                  free descriptor is refused                  descriptor and release into an empty
                                                                              free stack covered
Macro collision                   Not modelled                                No read and write of one word of a state
                                                                              or link macro in a cycle
Deadlock                          Every state can drain (liveness)            Every state can drain (liveness)
================================  ==========================================  =========================================

Cover points confirm that each case is reached: refusal for an empty free
list with a queue at its limit and with allocations in flight, grants of a
queue that holds one descriptor, ignored credit pulses, each reached bypass
and dropped state read, a colliding write held in the buffer, a buffered
write evicted by a collision on another word, and an enqueue into a queue
that a dequeue emptied one cycle before.

The pipeline model leaves undefined every value that the design holds but
must not use again: a dropped or unused macro read, the link of a tail or
of a descriptor whose link has been followed, the head and tail state of an
empty list, and every stage register behind a low valid. Any use of such a
value stops the model with an error. This is stricter than the RTL, whose
macros keep their last read data, and it keeps the state count small.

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
* A write to the link word being read in the same cycle waits in the bank's
  one-entry buffer, and that read already returns it. A later write to the
  word merges with the buffer and goes to the macro. A collision on another
  word writes the buffer to the macro and takes its place. The buffer drains
  in any cycle without a write to the bank and without a read of its word.
* The free list is a stack. When an allocation takes the last free
  descriptor, its link is still read, and the value (never used) becomes the
  link of the next release.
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
Buffered link write not seen by the read of its cycle  Pipeline  Next pointer unknown (a stale      ``model_back_to_back_one_packet.txt``
                                                                 link followed)
No tail bypass from E2 to D1                           Pipeline  Queue emptied with a descriptor    ``model_back_to_back_one_packet.txt``
                                                                 admitted
No head bypass from D3 to D1 (back-to-back grants)     Pipeline  Dequeue head unknown (the dropped  ``model_back_to_back_one_packet.txt``
                                                                 head read used)
No tail bypass from E3 to E1                           Pipeline  Enqueue tail unknown (the dropped  ``model_back_to_back_one_packet.txt``
                                                                 tail read used)
=====================================================  ========  =================================  ========================================

The four pipeline bypass faults share one scenario, because each needs only
enqueues of one queue in consecutive frames (``d`` and ``d+2``). The first
is then granted at ``d+3`` with E2 of the second in its D1 cycle, and the
second is granted back to back at ``d+5``.

The design's own models found no error. Against the RTL's pipeline, the
pipeline model found no counterexample at the size of section 1, nor in one
further run with 6 descriptors (3 link words) and a queue limit of 5.

The head bypass from E2 to D1 is never used. It would need a grant in the
cycle after the decision of an enqueue into an empty list. A grant in that
cycle was decided on a pending count that did not include this enqueue, so
another admitted descriptor of the queue was not yet granted. That
descriptor's E1 had already cleared the list-empty flag, and no dequeue can
have taken it, so the list was not empty. The bypass is harmless, but it
adds a mux level to the head path of D1, which drives the link read address.

5 Run time and states
=====================

The figures below were measured with four threads, including the model's
compilation for the pipeline.

=================================================  ==========  ===========  ========
Run                                                States      Rules fired  Time (s)
=================================================  ==========  ===========  ========
Queue operations                                   1,100,790   9,304,479    41
Pipeline                                           19,128      50,232       8
Pipeline, 6 descriptors and a limit of 5 (once)    1,701,600   4,570,080    71
=================================================  ==========  ===========  ========

Each pipeline fault variant stops within a second, after at most 304
states. The whole ``make model`` target, with the reference model's
self-test, takes under three minutes.

6 Limits
========

The models leave out the following. Deficit round robin, the class weights and
the refill event are not modelled. The scheduler's choice is free among the
eligible queues, which covers every order that those rules can give, but the
class stall of DR-3 and the fairness bound are left to the transaction-level
reference model and the testbench. SEC-DED, link check bits, the link error
fail-stop, BIST and the register crossing are not modelled. The messages model
has no member range check and treats the enqueue port as one request deep.

The pipeline model starts from a built free list and has no core reset and
no engine hold (free-list build, BIST mode or link error). The enqueue port
and its skid buffer are left out, so a decision may come in any even cycle,
which covers every timing that the port can give. The scheduler's decision
is free among the queues with a pending count above zero. The link macro has
one bank, while the RTL's eight banks each have their own buffer and take
accesses only to their own words. The dequeue's output registers and the
SEC-DED decoder after D1 are left out, and the descriptor macro holds the
queue that wrote each descriptor rather than its data. Every descriptor is
checked to be in exactly one place only in states with no operation in
flight. Larger sizes are not checked. A run with 3 queues and 6 descriptors
did not finish within ten minutes.
