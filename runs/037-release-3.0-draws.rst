===============================================
037 Release 3.0: other mutant and DRC draws
===============================================

Run 036 signed off release 3.0 at the sign-off command's own draw of
mutants and DRC windows. The command's ``--seed`` option draws others
for a review. In the clone of run 036, on its final database and with
an empty home folder, the mutant check ran at seeds 1 to 5 and the DRC
check at seeds 1 to 4, each alone with its own output folder, two runs
side by side::

    signoff run signoff/boarfish_voq_1g.toml --only mutants --seed N --out build/review/mutants_seedN
    signoff run signoff/boarfish_voq_1g.toml --only drc --seed N --out build/review/drc_seedN

Mutants
=======

Every draw met both bars. The survivors are below, named by draw and
number as in the design review, section 7.1.

=====  ==========  ===========  ===============================================
Draw   All         Control      Survivors
=====  ==========  ===========  ===============================================
S      28 of 30    16 of 20     11, 23, 90, 91, 101, 103 (run 036)
1      28 of 30    19 of 20     8, 25, 106
2      27 of 30    20 of 20     8, 24, 27 (one more proved equivalent)
3      26 of 30    19 of 20     0, 4, 15, 23, 109 (three more proved
                                equivalent in control)
4      28 of 30    20 of 20     14, 22
5      28 of 30    19 of 20     16, 24, 106 (one more proved equivalent
                                in control)
=====  ==========  ===========  ===============================================

Every survivor but two is one that release 2.0's draws left and the
design review keeps in section 7.1, at the same place in the RTL: the
scan output gates (1/25, 2/27, 3/15, 4/22, 5/24), the AHB-Lite slave's
ready after an acknowledge (1/8), its request copy (5/16), the core
reset hold counter (2/8), the core's copy of the fabric reset (2/24),
the link write buffer's drain in bank 0 (1/106, there 1/105), the class
4 member arbiter (3/4), the free list's push flag (3/23, 4/14) and bank
0's BIST collar (5/106). The two new ones are:

- 3/0, ``state[0]`` held at 0 in the slave's ``complete_read``. The read
  data register then also loads in the first cycle of an ERROR
  response while the previous read's acknowledge is still high, and it
  loads the data that it already holds. Kept by argument in the design
  review, section 10.2.
- 3/109, a write to bank 6 that meets the word held in the bank's write
  buffer taken as a miss. Two writes that meet reads of one word in
  consecutive cycles then drain the buffer into the macro in the cycle
  of a read of that word. The locked testbench does not catch it.
  A bench of the link memory alone was written for it (``make
  link-buffer``, in CI): 20,000 cycles of writes and reads crowded onto
  two words of each bank, 11,873 meetings, 7,056 of them in consecutive
  cycles, against a model of every link. It passes on the RTL, and on a
  copy with the mutant planted (``make link-buffer-fault``) it fails::

      ERROR: .../fakeregfile_128x64.v:185: fakeregfile_128x64 link_buffer_tb.u_link_memory.g_bank[6].u_bank.u_macro: read and write of word 11 in one cycle
      ERROR: read of link 3118 at 774 gave xxx (check error x), expected 357

  The same change in every bank (``buffer_hits_write`` tied to 0 in a
  copy of the tree at 99ae220) fails four of the locked bench's runs
  (``signoff run ... --only bench`` on the copy, 64 s):
  admission, dr and cases on the macro model's read and write of one
  word in bank 0, and registers on wrong dequeued descriptors::

      fail run/test=admission,seed=4: %Error: fakeregfile_128x64.v:185: Assertion failed in boarfish_voq_tb.dut.u_queue_engine.u_link_memory.g_bank[0].u_bank.u_macro: ...
      fail run/test=registers,seed=7: BENCH FAIL: 11 errors, after: BENCH ERROR [registers] cycle 45162: dequeue of queue 45 (member 5 class 5) gave 010103fe flags 00, expected 0103333d flags 00

  So the block's own traffic brings two meetings in a row, and the
  mutant is observable at the ports. The locked bench's traffic reaches
  that in bank 0 but not in bank 6, and the locked bench can't take a
  new case, so the sign-off command's mutant check, which runs only the
  locked bench, still counts 3/109 as a survivor.

DRC
===

Each draw ran the deck on 79 of the die's 392 windows and passed, with
0 violations::

    seed 1  PASS  drc  3 of 3 items passed, 338 s   116,578 markers in 16 stock rules
    seed 2  PASS  drc  3 of 3 items passed, 332 s   119,868 markers in 15 stock rules
    seed 3  PASS  drc  3 of 3 items passed, 318 s   121,203 markers in 16 stock rules
    seed 4  PASS  drc  3 of 3 items passed, 291 s   119,337 markers in 16 stock rules

With the sign-off draw, that makes five draws of 79 windows. The draws
may overlap and their union was not counted, so the windows that no
draw took were not checked.

Not run or left open
====================

- The union of the DRC draws was not counted.
- 3/109 is observable at the ports and survives the locked bench, which
  can't take a new case. Only the link memory bench catches it.
