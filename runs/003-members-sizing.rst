=====================================
003 Sizing of MEMBERS by placed count
=====================================

The scheduler RTL was rewritten after run 002, with the deficit charge
and the pending counts sharing their arithmetic across queues, so the
sizing was repeated at 12, 13, 14 and 16 members with the flow of run
001, 8 threads each. This record supersedes run 002, whose step between
10 and 11 members came from the first scheduler RTL. Placed cells
exclude taps and macros and include the port and repair buffers of
placement, but not the clock tree or hold buffers.

Results
=======

The counts and figures of each run are below. Slack is at the slow
corner with ideal clocks. The link cluster density is the one that the
placement stage then reported, with overlapping halos counted twice (see
run 004).

=========  ===========  =========  ======  ======  ========  ========  ==================  ============
MEMBERS    Synthesized  Registers  Placed  Taps    WNS (ps)  Hold      Die (um)            Link cluster
=========  ===========  =========  ======  ======  ========  ========  ==================  ============
12         42,397       8,931      45,519  6,208   +83.9     +6.1      127.872 x 250.560   62.4%
13         45,153       9,475      48,721  6,419   +82.6     +7.8      129.600 x 254.880   62.8%
14         47,929       10,019     51,411  6,811   +83.3     +9.0      131.328 x 259.200   64.4%
16         50,847       11,107     55,061  6,883   +89.7     +8.7      133.920 x 263.520   65.9%
=========  ===========  =========  ======  ======  ========  ========  ==================  ============

Registers grow by 544 a member. Synthesized cells grow by about 2,770 a
member from 12 to 14 and by 1,460 a member from 14 to 16, and placed
cells by 3,200, 2,690 and 1,820 a member over the same steps, so the
step of run 002 is gone. Every run placed at 55% of the core with no
setup miss, and the worst path at each size is the fabric reset into
its synchronizer (a 1,250 ps bound), followed by the deficit refill
logic of the scheduler about 60 ps later.

13 members give 48,721 placed cells, 721 (1.5%) over the 48,000 of the
plan, and 12 give 2,479 under, so ``MEMBERS`` is 13. The clock tree and
hold buffers add to every size alike and do not change the choice. At
13 members the west band is 26.86 um wide and the north band 71.76 um
tall, so the macro columns fit with room to spare.

Open items
==========

- Every run left ``u_reset_sync.u_sync.stage1/D`` unconstrained, which
  the constraints have since covered.
- The link cluster was over its 60% limit at every size (run 004).
