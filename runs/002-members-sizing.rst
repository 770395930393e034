=====================================
002 Sizing of MEMBERS by placed count
=====================================

The same RTL was placed at 8, 12 and 16 members with the flow of run
001, to set ``MEMBERS`` from the placed count and its slope. Placed
cells exclude taps and macros and include the port and repair buffers
of placement, but not the clock tree or hold buffers.

Results
=======

The counts and the slack of each run are below.

=========  ===========  =========  ===========  ========  ==============  ==============
MEMBERS    Synthesized  Registers  Placed       WNS (ps)  Die (um)        Link cluster
=========  ===========  =========  ===========  ========  ==============  ==============
8          36,882       6,819      39,004       +39.0     123.6 x 241.9   --
10         37,721       7,843      40,409       -9.4      --              --
11         47,301       8,475      49,906       +4.3      --              64.0% (17.28 um channel)
12         50,248       9,027      53,131       +80.4     131.3 x 257.0   62.8%
16         62,209       11,235     65,909       -49.2     137.8 x 272.2   63.1%
=========  ===========  =========  ===========  ========  ==============  ==============

Registers grow evenly, by about 550 a member. The logic does not: it
grows by about 700 cells a member from 8 to 10, jumps by about 9,500
between 10 and 11, and grows by about 3,200 a member from 11 to 16. The
step comes from synthesis of the per-queue logic at 88 queues and more,
not from the registers, and its source in the RTL is not yet known.

No setting meets 48,000 closely. 11 members give 49,906 placed cells
(+1,906) and 10 give 40,409 (-7,591), so 11 is the nearest. The clock
tree and hold buffers will add to every count alike, so the choice
stands unless the step moves. At 8 members the die is 123.6 um wide and
the west band 19.7 um, so the macro columns still fit at the low end.

Open items
==========

- The step between 10 and 11 members should be explained before the
  outline is frozen; a change in the scheduler's RTL can move it.
- Every run left ``u_reset_sync.u_sync.stage1/D`` unconstrained (run
  001).
