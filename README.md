# Boarfish-VOQ

Boarfish-VOQ is the stack-port egress virtual-output queue manager of a
stackable Ethernet switch: one instance per 200G stack port, keeping one
linked-list descriptor queue per destination stack member and traffic
class. It admits and allocates descriptors on enqueue, schedules by
deficit round robin across members and weighted round robin across the
eight classes at whole-packet granularity, forwards head, tail and next
pointers between operations in flight, applies per-member, per-class
XOFF/XON from peers with a refresh timeout, and has AHB-Lite registers,
full scan and March C- memory BIST through an IEEE 1149.1 TAP. It is
one flat block, `boarfish_voq`, in ASAP7 at 800 MHz with 12 SRAM macros.
The member count is `MEMBERS`, one define in each configuration's design
description. Release 2.0 is the 16-member derivative `boarfish_voq_m16`
(128 queues), the main line. Releases 1.0 and 1.1 have 13 members (104
queues), set from placed cell counts as the specification describes.

![Layout of release 2.1, run 027, with the spares that ECO 2 took up in red](doc/images/eco2_layout.png)

**Release 2.1** is release 2.0 with ECO 2, the backpressure class
enable, made in metal alone on release 2.0's routed database. Its layout
passed the sign-off command's checks that run 025 ran on it, but it has
no release run yet, so release 2.0 stays the current release.

**Release 2.0 is commit f88f391** (run 023), the 16-member derivative,
and the database that release 2.1 is made from. **Release 1.1 is commit
a7e4ba4** (run 013), release 1.0 with ECO 1, the member admission
enable, and **release 1.0 is commit 2dd6e2c** (run 011). Releases 1.x
have 13 members. All three stay buildable from this line's sources, as
the sections on them below describe.

## Release 2.1, ECO 2 in metal

Release 2.1 adds the register `BP_CLASS_ENABLE` at 0x660 to release 2.0:
a peer's XOFF stops only the traffic classes whose bit is set, so that
lossy classes are dropped by the shared packet buffer instead of
stalling, while XON is taken by every class. Its IDCODE is 0x2B0A6001.
The interface and specification describe the register, and the
integration notes, section 13.1, say what software, the tester and the
chip see against release 2.0. The change is made in metal alone on
release 2.0's routed database, by taking up its spare cells:

- Release 2.0's RTL and testbench stay as released. The change is
  `eco/bp_class_enable_rtl.patch` and `eco/bp_class_enable_tb.patch`,
  which `make eco2-source` applies to a copy in `build/boarfish_voq_eco2/`.
  The bench's twelve runs on the patched copy catch each new case on a
  bad RTL copy, hold both mutant bars at the sign-off draw and at seeds 1
  to 5, and the sign-off command plants a change of the RTL patch that
  drops XON on a disabled class, which fails exactly the `class_xon` run
  ([runs/024](runs/024-eco2-bench.rst)).
- `scripts/eco_spares.py` (`make eco2-spares`) finds the 18 endpoints
  where the patched synthesis differs from release 2.0's final netlist,
  by simulation and then by proof, and requires a single-point edit for
  each in `eco/bp_class_enable_points.txt`: the decode of word 24, the
  next state of each enable bit with its reset, an OR term at each read
  data bit, the class gate on each message select bit and the two IDCODE
  bits. A differing endpoint without one would need its cone copied and
  stops the script. Each island group's logic is synthesized onto the
  spare kinds alone, gates, registers and buffers take the nearest free
  spares, the enable registers join scan chains between two `clk`
  registers, and the result is proved equal to the patched synthesis
  between registers before the ECO record is written. A wrong mapping
  fails its proof (`make eco2-mapping-fault`).
- `flow/metal_eco.tcl` (`make eco2-layout`) reconnects the spares on
  release 2.0's routed database, cuts them from their ties, mends hold
  with spare buffers in series, and routes the touched nets again. No
  cell is added, removed, resized or moved.
- `signoff/boarfish_voq_eco2.toml` compares the final layout with
  release 2.0's (ports, pins, pin order, outline, placement, base layers,
  clock tree, and the metal and via layers with the nets drawn again
  listed), and bounds the change by its goals.
- The spare list of release 2.1 marks each taken spare as used, and the
  chain order and the spare read-back take the ECO's list of taken
  spares ([runs/025](runs/025-eco2-spares-layout.rst)).

## Release 2.0, the 16-member derivative

Release 2.0 has release 1.1's function at 16 members, with the same
ports, clocks, modes, macros, BIST and targets, and an outline, a
placement, spare cells and an IDCODE of its own. What changed against
release 1.1, and what software and a tester see, is in
[doc/integration.rst](doc/integration.rst), section 13.

- `rtl/` and `tb/` are the main line: release 1.1's function with
  `MEMBER_ENABLE` written in. `MEMBERS` is the define of `design.json`
  (16), which the RTL's top parameter, the testbench, make and synthesis
  read, with no default. The testbench runs at any count from 8 to 16
  and passes at 8, 13 and 16 members with 400 Mpps each way and 8 cycles
  of empty-queue latency (`make bench-members` checks 8 and 13 against
  the specification's goals). An assertion in the enqueue unit holds
  every admission decision to the `MEMBER_ENABLE` of its own cycle, and
  the sign-off command plants a copy that takes it a cycle late as a
  fault, which the bench catches.
- IDCODE 0x1B0A6001, part number 0xB0A6 against release 1.x's 0xB0A5,
  because a tester chooses its patterns by IDCODE and the chains are
  about 100 bits longer ([doc/tap.rst](doc/tap.rst), section 4.1;
  [runs/022](runs/022-m16-idcode.rst)).
- The bench, in twelve runs of 27 s, catches every mutant that a run can
  reach: the sign-off draw and seeds 1 to 5 catch 26 to 28 of 30 mutants
  and 17 to 20 of 20 in control logic, and the survivors left are argued
  as equivalent or not observable in the design review, section 7.1
  ([runs/014](runs/014-m16-mutants.rst),
  [runs/019](runs/019-m16-mutant-survivors.rst)). Coverage is 98.7% of
  lines and 98.1% of branches at 16 members, and was run once at 8
  members with the same lines left uncovered
  ([runs/020](runs/020-coverage-8-members.rst)).
- The outline is a portrait rectangle of 138.240 x 272.160 um from 54%
  utilization with spares, taps and macros; the macro arrangement of
  release 1.x is kept and the extra height goes to the north band
  ([doc/floorplan.rst](doc/floorplan.rst), section 10;
  [runs/015](runs/015-m16-sizing.rst) and
  [runs/016](runs/016-m16-floorplan-spares.rst)). The specification's
  limits hold it as a goal on the die area.
- 858 spare cells in 26 islands, 52 of them scan flip-flops on leaves of
  the core tree, every input tied by a tie cell of its own, placed and
  fixed in the floorplan, skipped by the stitching and listed as
  unchained; the specification, section 10.3, derives their share from
  ECO 1's 276 cells, and the integration notes, section 14, say how a
  change in metal takes one up. The spare list is a hand-off view that
  is read back against the final DEF and netlist.
- The layout settings that differ from release 1.x stand in
  `flow/m16.tcl`, which the flow reads over `flow/settings.tcl`; without
  it every stage does what it did for the releases, which
  `make release-rebuild-check` shows ([runs/018](runs/018-release-rebuild.rst)).
- `make unit-cells` counts the synthesized cells by unit for the
  specification, section 4.7 ([runs/021](runs/021-own-timing-session.rst)).

## ECO 1

Release 1.0 admits every enqueue to a member below `MEMBERS`, so the
queues of a member that has left the stack fill to their limits. Release
1.1 adds the register `MEMBER_ENABLE` at 0x63C: an enqueue to a member
whose bit is 0 is refused with reason 3 ("member out of range or
disabled"), while that member's queues drain as before. The interface,
the specification and the integration notes describe release 1.1 and
give the software sequence to drain a member and restart it.

The frozen RTL and testbench stay as released (they are in the lock),
so that make still rebuilds release 1.0. The change is two patches in
`eco/`, which make applies to a copy in the build folder, and a scripted
stage on release 1.0's final database:

- `scripts/eco_cones.py` compares the synthesis of the patched RTL with
  release 1.0's final netlist. It rebuilds the admission net and one
  refusal net from their old drivers and the new enable logic, copies
  the whole cones of the 13 control read registers and one refusal
  register, proves the result equal to the new netlist between
  registers, and sweeps the gates left dead: 212 cells added (13 of
  them registers), 117 removed.
- `flow/functional_eco.tcl` applies that to the routed database, makes
  the new registers scan flip-flops on nearby leaves of the core clock
  tree, stitches them into the chains, repairs only new cells with every
  start cell locked, and routes the touched nets again.
- `signoff/boarfish_voq_eco1.toml` has a `[frozen]` table against
  release 1.0's final database (ports, pins, pin order, outline,
  placement, clock tree) and the ECO's own goals.

The record of the ECO is [runs/013](runs/013-release-1.1.rst), and the
first ECO databases, whose patch failed the equivalence check, are in
[runs/012](runs/012-eco1-first-database.rst).

## Targets and results

Each target of the specification is listed with the figure measured on
release 2.0 in run 023, its release run at commit f88f391, and on
release 1.1 in run 013 at commit a7e4ba4 (release 1.0's figures are in
[runs/011](runs/011-release-1.0.rst)). Timing figures are the sign-off
command's, worst over the four modes at the slow, typical and fast
corners with extracted parasitics and 5% OCV. Macro timing rests on
typical-only views with a 10% derate, so those figures are estimates.
Both releases met every target.

| Target | Limit | Release 2.0 (run 023) | Release 1.1 (run 013) | Source | State |
|---|---|---|---|---|---|
| Enqueue rate | at least 400 Mpps | 400 Mpps at 16 members (and at 8 and 13) | 400 Mpps | bench `saturation` | met |
| Dequeue rate | at least 400 Mpps | 400 Mpps at 16 members (and at 8 and 13) | 400 Mpps | bench `saturation` | met |
| Empty-queue latency | at most 11 cycles | 8 cycles at 8, 13 and 16 members | 8 cycles | bench `latency` | met |
| Setup, four modes, SS/TT/FF | no violation | +151.7 ps (func, SS) | +68.9 ps (func, SS) | sign-off | met |
| Hold, four modes, SS/TT/FF | no violation | +8.8 ps (FF) | +8.8 ps (FF) | sign-off | met |
| Core clock insertion, SS | at most 350 ps | 261.4 ps | 259.9 ps | own check | met |
| Core clock skew, SS | at most 80 ps | 56.1 ps | 52.0 ps | own check | met |
| SLVT share | at most 32% of cells | 1.0% | 2.6% | own check | met |
| Hold buffers | under 8% of cell area | 3.85% | 4.21% | own check | met |
| Static IR drop | 3% at 1.25 times the workload, 2.4% at it | 1.51% VDD, 1.47% VSS at 88.6 mW | 1.53% VDD, 1.56% VSS at 86.6 mW | sign-off | met |
| Scan chains | 16, longest within 2% of shortest | 16 of 688 to 689 | 16 of 585 to 587 | own check | met |
| Scan shift through every chain | passes on the final netlist | 11,547 bits checked | 9,918 bits checked | own check | met |
| BIST through the TAP | every macro passes, status read back, within 50,000 cycles | 12 of 12 in 23,944 cycles | 12 of 12 in 23,944 cycles | own check | met |
| BIST with injected faults | exactly the faulted macro fails, result kept over a core reset | 4 of 4 faults, then a clean pass | 4 of 4 faults, then a clean pass | own check and bench `bist_faults` | met |
| IDCODE through the TAP | the part's own code | 0x1B0A6001, and a run expecting 0x1B0A5001 fails | 0x1B0A5001 | bench and own check | met |
| No unknown control output after reset | passes on the final netlist | 1,692 cycles | 1,692 cycles | own check | met |
| Capture hold with either clock 60 ps late | no violation | +29.3 ps | +29.3 ps | own check | met |
| Region density | about 60% of free area | 48.8% at most | 45.8% at most | own check | met |
| Router violations, DRC, LVS | none | 0, pass, pass | 0, pass, pass | sign-off | met |
| Coverage | 90% of lines and branches | 98.7%, 98.1% (at 8 members 98.7%, 98.1%) | 98.4%, 95.3% | sign-off | met |
| Mutants | 85% of all, 70% of control | 93.3%, 85.0%; seeds 1 to 5 all over both bars | 93.3%, 85.0% | sign-off | met |
| Outline | 54% utilization, 2:1, set at RTL freeze | 54.0%, 138.240 x 272.160 um, 37,623.4 um2 (at most 37,623.4) | 54.0%, 132.624 x 261.360 um, 34,662.6 um2 | sign-off | met |
| Size | releases 1.x about 48,000 placed cells, release 2.0 about 60,000; synthesis at most 1.5 times | 62,913 placed with 1,716 spare and tie cells, 51,546 logic cells | 53,111 placed, 45,116 synthesized | sign-off | figure |
| Equivalence of the final netlist | with the synthesis and with the RTL | both proved | both proved (patched RTL) | sign-off and own check | met |
| ECO frozen against release 1.0 | ports, pins, pin order, outline, placement, clock tree | -- | no change beyond the listed exceptions | sign-off | release 1.1: met |
| ECO bounds | none moved or resized; at most 424 added, 117 removed, 1,308 nets rerouted | -- | 0, 0, 276, 117, 805 | sign-off | release 1.1: met |
| Hand-off views read back | every view, and for release 1.1 the LEF's pins equal to release 1.0's | 10 of 10, the spare list among them | 9 of 9, 324 pins equal | own check | met |

## Sign-off excerpt

A selection of the sign-off command's output lines for release 2.0 in
run 023 (`make signoff SIGNOFF_FLAGS=--release`), ending with its
verdict:

```
PASS  equiv        6 of 6 items passed, 804 s
PASS  lvs          7 of 7 items passed, 964 s
PASS  slack        96 of 96 items passed, 1069 s
PASS  drc          3 of 3 items passed, 1828 s
PASS  ir           2 of 2 items passed, 2087 s
PASS  mutants      2 of 2 items passed, 2117 s
PASS  goals        5 of 5 items passed, 0 s
PASS  faults       1 of 1 items passed, 300 s
PASS  record       21 of 21 items passed, 0 s
figures: ... power_mw=88.636 period_ns=1.25 setup_slack_ns=0.15168 hold_slack_ns=0.008815 ...
SIGNOFF PASS boarfish_voq_m16: 30 passed; not applicable: frozen, antenna, rebuilt, levels
```

The same for release 1.1 in the same clone (`make signoff-1.1`):

```
PASS  frozen       7 of 7 items passed, 508 s
PASS  slack        96 of 96 items passed, 724 s
PASS  equiv        6 of 6 items passed, 744 s
PASS  lvs          7 of 7 items passed, 972 s
PASS  mutants      2 of 2 items passed, 2051 s
PASS  record       21 of 21 items passed, 0 s
figures: ... power_mw=86.594 period_ns=1.25 setup_slack_ns=0.068916 hold_slack_ns=0.008778 ...
SIGNOFF PASS boarfish_voq_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
```

## Closed and open

Closed for release 2.0 (design review, section 8):

- R2-1: the derivative's own IDCODE, the one RTL change after the
  freeze, read through the TAP by the bench and by the BIST simulation
  of the final netlist, each seen to fail when made to expect the old
  value; the flow, every own check and both equivalence checks ran again
  on it (run 022).
- R2-2: run 018 says where the release digests come from (the sign-off
  reports of runs 011 and 013) and what they show.
- R2-3: the five reachable mutant survivors are caught by the bench
  (run 019).
- R2-4: the run records speak of the equivalence check, not of its tool.
- R2-5: `make unit-cells` writes the cells by unit that the
  specification, section 4.7, quotes (run 021).
- R2-6: the own timing session reads setup about 16 ps below sign-off
  because it reads the hand-off SPEF, whose extraction holds 9.4% more
  wire capacitance; with sign-off's SPEF the gap is 0.3 ps. The own
  sessions now fail on a SPEF that leaves a loaded driver unannotated
  (run 021).
- R2-7: coverage at 8 members (run 020).

Open, or kept with a reason:

- Release 2.0's own figures: setup read by the project's own timing
  session is pessimistic by the SPEF's difference, fast-corner hold up to
  1.7 ps optimistic, and output ports 27 ps pessimistic from the layout
  tool's reference-pin timing (integration notes, section 12). The
  sign-off command's figures are the signed-off ones.
- The specification's cell budget by unit was set from run 015's split,
  which `make unit-cells` does not reproduce: under the generated split
  the memory wrappers are 1,543 cells over their budget and the test
  unit 1,387 under, while the total is 2,671 under (specification,
  section 4.7).
- 16 mutant survivors of the derivative's draws are kept as equivalent
  or not observable within the specification by argument, not by proof
  (design review, section 7.1). No mutant check ran at 8 or 13 members.
- Each layout pass used one placement seed and the release's synthesis
  settings. A change of one constant (the IDCODE) moved the placement
  enough to change the wire length by 3.2% (run 022).
- Releases 1.0 and 1.1 share IDCODE 0x1B0A5001, although ECO 1 added 13
  registers to chains 8 to 14, so a tester can't tell their pattern sets
  apart by IDCODE. The releases are locked and keep it.
- Release 1.1's setup slack is +68.9 ps against release 1.0's +137.8 ps:
  the admission path passes the enable select and the rebuilt admission
  net, and the ECO may change new cells only (runs 012 and 013).
- Release 1.1's bench is locked and keeps its gap: draws at seeds 2 to 5
  catch only 22 or 23 of 30 mutants and 13 to 17 of 20 in control logic;
  the hand mutants of ECO 1's logic are not part of that bench, and it
  can't see from the ports when an enqueue is decided (design review,
  sections 6 and 6.1).
- Mutant survivors 13, 23, 90, 99 and 101 of release 1.0 are kept, each
  with its argument in the design review, section 5.1.
- Macro timing and power rest on the kit's typical-only macro views with
  a 10% derate and the specification's macro powers: those figures are
  estimates, as [doc/integration.rst](doc/integration.rst) lists.
- The macros' GDS cells are empty black boxes, because the kit's
  fakeram and fakeregfile macros have no layout.
- In simulation a BIST read that returns X sets no fail bit, so an
  injected fault must give a known wrong value; the faults that March C-
  misses in these macros are listed in the specification.
- BIST results are cleared when the core and TAP resets are asserted
  together, as at power-on. The TAP has no boundary-scan register.
- ECO 1's bound on rerouted nets is a rule of thumb set from the record
  before the run (twice the touched nets), not a derivation of what the
  router takes up.

## Releases 1.0 and 1.1

Release 1.0 is commit 2dd6e2c (run 011). Its RTL, testbench and design
description stand in `releases/1.0/`, and every release target runs on a
copy in `build/release_1.0/tree/` that holds only the release's sources,
its test cases and the shared macro models. `make release-handoff`
rebuilds its database and views in `build/boarfish_voq/`, and
`make signoff-1.0` signs off its configuration `boarfish_voq`. Release
1.1 is built from that database (`make eco1-layout`, `make signoff-1.1`).
`make bench-1.0` and `make bench-1.1` run each release's bench, coverage
and mutant checks with its copy as the project's root, so that a path to
a main-line file fails. `make release-rebuild-check` rebuilds both final
databases and compares them byte for byte with those of runs 011 and 013
(`releases/1.0/final_def.sha256`, whose source run 018 gives). In run
023, at release 2.0's commit, both DEFs were equal and `make signoff-1.1`
gave SIGNOFF PASS for release 1.1 with its record check against run 013,
after the derivative had changed own checks that it runs (the density,
chain and chain read-back scripts, and the timing sessions' SPEF guard).
`make signoff-1.0` was last run whole in run 011.

## Hand-off views

`make signoff-1.1` writes every view of release 1.1 from the ECO's
final database into `build/boarfish_voq_eco1/views/`, and `make signoff`
writes the derivative's into `build/boarfish_voq_m16/views/`, with the
spare cell list `views/boarfish_voq_spare_cells.txt` (cell, master,
place, orientation, island) and the spare flip-flops listed as unchained
in the chain view. Each view is read back in a fresh session, recording
how it compares with the database in `views/readback.rpt`; the spare
list is read back against the final DEF (place, fixing, island, no spare
unlisted) and the hand-off netlist (inputs on their own ties, clock on a
tree leaf, outputs open). The views, by
their paths in the build folder:

| View | Path |
|---|---|
| GDS, with the two macro types as empty black boxes | `views/boarfish_voq.gds` |
| Abstract LEF, pins on their edges and layers, obstructions | `views/boarfish_voq.lef` |
| Liberty, slow and fast corners, one session each | `views/boarfish_voq_slow.lib`, `views/boarfish_voq_fast.lib` |
| Final netlist, which is the scan-inserted netlist | `views/boarfish_voq.v` |
| Scan chain order: chain, ports, length, cells, lockup latches, unchained spare flip-flops | `views/boarfish_voq_scan_chains.txt` |
| Spare cells of the derivative: cell, master, place, orientation, island | `views/boarfish_voq_spare_cells.txt` |
| SPEF | `views/boarfish_voq.spef` |
| SDC of each mode | `views/sdc/func.sdc`, `shift.sdc`, `capture.sdc`, `mbist.sdc` |
| Read-back record | `views/readback.rpt` |
| TAP instruction description | [doc/tap.rst](doc/tap.rst) |

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make test

It runs two lanes side by side. The first runs, on the 16-member main
line, the sign-off command's lock, design, bench, coverage and mutant
checks, the bench with its throughput and latency goals at 8 and 13
members, and the lock, design and bench checks of ECO 2 on its patched
copy (`make bench-2.1`; its coverage and mutants run in its sign-off).
The second runs the flow through placement, spare cells and scan
stitching, the equivalence check of that flow's netlist against the RTL,
the early sign-off run on the stitched DEF and the floorplan and scan
check. Each step's log goes to `build/test/`, and the logs follow in
order with one closing line. From a clean clone with an empty home
folder it passed all seven steps in 26 minutes 16 seconds at commit
f42d2fa, on a machine that was running sign-off and layout jobs of its
own at the same time. The benches of releases 1.0 and 1.1 are held by
the lock, so they run with `make bench-1.0` and `make bench-1.1`.

`make signoff` rebuilds the derivative from a clean checkout to GDS and
the hand-off views, runs the whole sign-off of `boarfish_voq_m16`, the
project's own checks, the read-back of the views and the clock, port and
watched-path figures. `make signoff-1.1` does the same for release 1.1:
release 1.0's database, ECO 1 on it, the sign-off of
`boarfish_voq_eco1`, the equivalence of the ECO's netlist against the
patched RTL and the check of the abstract view's pins against release
1.0's. `make release-rebuild-check` compares the rebuilt release
databases with the released ones. `make equivalence
EQUIVALENCE_NETLIST=build/boarfish_voq_m16/final/final.v` proves the
final netlist equal to the RTL with the project's own equivalence check,
`make unit-cells` counts the synthesized cells by unit, and `make model`
runs the Murphi models (outside CI).

The project needs the machine's `signoff` command, which is its sign-off
(only SIGNOFF PASS is signed off), and the synthesis, layout,
simulation and equivalence tools listed with their versions and steps
in [tools/README.rst](tools/README.rst), with OpenROAD, KLayout, Verilator,
ABC (`yosys-abc`), GNU patch and Rumur for pictures, the GDS merge, the
sign-off bench, the ECO's proof and patches, and the models. The ASAP7 platform is read where it is installed.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL of the main line, one module per file |
| `releases/1.0/` | Release 1.0's RTL, testbench and design description, and the digests of the released final databases |
| `models/` | Behavioural models of the two macro types, with injected faults, and of the kit cells the RTL instantiates |
| `tb/` | Top-level testbench and the netlist benches (scan shift, BIST, injected-fault BIST, unknown outputs) |
| `tests/` | Unit benches, replay scenarios (`tests/cases/`, with the main line's own index), fault patches that sign-off plants, and tests of the project's scripts |
| `model/` | Murphi models and the Python reference model |
| `constraints/` | SDC of the modes `func`, `shift`, `capture`, `mbist`, and of the flow |
| `flow/` | One Tcl script per layout stage, the derivative's settings over the release's, spare cells, the functional ECO, and the hand-off views |
| `scripts/` | Pictures, GDS merge, read-back of the views and the project's own target checks |
| `signoff/` | Sign-off configurations of the derivative, of release 1.0, of ECO 1 and of the bench at other member counts, the specification's limits and the pending list |
| `doc/` | Specification, interface, TAP, integration notes, floorplan, model checking, design review |
| `runs/` | Table and records of the runs that decided something |
| `eco/` | The RTL and testbench patches of ECO 1 |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
