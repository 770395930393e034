=============================
020 Coverage at 8 members
=============================

The specification accepts 8 to 16 stack members, and the testbench runs
at any count in that range, but coverage had been measured at 16 members
only. This record gives one coverage check at 8 members, the lowest
count, beside one at 16 members on the same bench, commit 33d24cf.

1 Runs
======

The 8-member design description was written as ``make bench-m8`` writes
it, with ``scripts/design_members.py``, and the check was run with the
bench configuration for other member counts::

    signoff run signoff/boarfish_voq_members.toml -D members=8 --only design,bench,goals,coverage --out build/cov_m8
    signoff run signoff/boarfish_voq_m16.toml --only design,bench,coverage --out build/cov_m16

The configuration for other member counts needed no added key for
coverage: the check reads only the design description and its bench,
and the main line excludes nothing from coverage.

2 Results
=========

The table gives both checks. Each run of the bench passed at both counts.

==============================  ===============  ===============
Figure                          8 members        16 members
==============================  ===============  ===============
Lines (bar 90%)                 861 of 872       857 of 868
                                98.74%           98.73%
Branches (bar 90%)              421 of 429       420 of 428
                                98.14%           98.13%
Coverage check                  PASS, 123 s      PASS, 115 s
Bench, simulated time           12.6 s           26.3 s
``bench_cycles``                25,455           25,646
Throughput, enqueue/dequeue     400/400 Mpps     400/400 Mpps
Empty-queue latency             8 cycles         8 cycles
==============================  ===============  ===============

At 8 members the check counts four lines and one branch more than at 16,
because code that the member count switches off at 16 is counted there
(the 16-member check notes one such point as not counted), and the bench
reaches all of them.

3 Left uncovered
================

The lists of what was not reached are the same at both counts, line for
line, so 8 members leaves nothing uncovered that 16 members covers. The
branches not reached at either count are below.

==============================  ==========  ==================================================
Place                           Branch      Text
==============================  ==========  ==================================================
``voq_ahb_slave.sv:126``        elsif       ``if (core_reset_synced) begin``
``voq_ahb_slave.sv:153``        case        ``default: begin``
``voq_deficit.sv:77``           cond_then   ``? LOWEST : charge_difference[WIDTH-1:0];``
``voq_link_memory.sv:136``      if          ``if (buffer_valid[bank] && !buffer_hits_write) begin``
``voq_scheduler.sv:117``        cond_then   ``assign apply_queue = held_valid ? ...``
``voq_scheduler.sv:118``        cond_then   ``assign apply_length = held_valid ? ...``
``voq_tap.sv:74``               cond_then   ``TAP_CAPTURE_DR: state_next = tms ? ...``
``voq_tap.sv:81``               cond_then   ``TAP_CAPTURE_IR: state_next = tms ? ...``
==============================  ==========  ==================================================

Eleven lines are not reached at either count, the first of them
``voq_ahb_slave.sv`` lines 126 to 128 and 153, as the reports name them.

4 Goals check at 8 members
==========================

The goals check of the 8-member configuration failed, as it does in
``make bench-m8``::

    ERROR goals        3 of 4 items passed, 0 s
            error die_area_um2: this run measured no figure die_area_um2; it has bench_cycles, ...

The derivative's limits, which that configuration includes, now hold the
outline's die area as a goal, and a run of the RTL checks alone measures
no die area. The throughput and latency goals passed. The configuration
was left as it is, since the limits are held by the lock.

5 Not run
=========

The mutant check and the netlist benches were not run at 8 members, and
no check of any kind was run at 9 to 15 members.
