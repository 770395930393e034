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
The member count is the parameter `MEMBERS`; it is 13 (104 queues), set
from placed cell counts as the specification describes.

![Layout of boarfish_voq](doc/images/layout.png)

**Release 1.0 is commit 2dd6e2c.** The design is **signed off** at that
commit: run 011 in [runs/](runs/README.rst) ran `make signoff` from an
empty build folder in a clean clone of that commit, which built the flow
from synthesis to GDS and the hand-off views, and the sign-off command
gave SIGNOFF PASS (28 checks passed, 6 not applicable). Every own
check of the project and the read-back of every hand-off view passed on
the same database. The pending list is empty. The RTL is frozen and the
outline with it (132.624 x 261.360 um); the TDO enable was added after
the freeze for a review finding (DR-19 in the design review). Later
commits change only documents and records. The repository keeps no
tags, so the release is named by its commit.

## Targets and results

Each target of the specification is listed with the figure measured
in run 011 at commit 2dd6e2c. Timing figures are the sign-off command's,
worst over the four modes at the slow, typical and fast corners with
extracted parasitics and 5% OCV. Macro timing rests on typical-only
views with a 10% derate, so those figures are estimates.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Enqueue rate | at least 400 Mpps | 400 Mpps | bench `saturation` | met |
| Dequeue rate | at least 400 Mpps | 400 Mpps | bench `saturation` | met |
| Empty-queue latency | at most 11 cycles | 8 cycles | bench `latency` | met |
| Setup, four modes, SS/TT/FF | no violation | +137.8 ps (func, SS) | sign-off | met |
| Hold, four modes, SS/TT/FF | no violation | +8.8 ps (FF) | sign-off | met |
| Core clock insertion, SS | at most 350 ps | 259.9 ps | own check | met |
| Core clock skew, SS | at most 80 ps | 52.0 ps | own check | met |
| SLVT share | at most 32% of cells | 2.7% | own check | met |
| Hold buffers | under 8% of cell area | 4.16% | own check | met |
| Static IR drop | 3% at 1.25 times the workload, 2.4% at it | 1.53% VDD, 1.56% VSS at 86.6 mW | sign-off | met |
| Scan chains | 16, longest within 2% of shortest | 16 of 585 to 586 | own check | met |
| Scan shift through every chain | passes on the final netlist | 9,899 bits checked | own check | met |
| BIST through the TAP | every macro passes, status read back, within 50,000 cycles | 12 of 12 in 23,944 cycles | own check | met |
| BIST with injected faults | exactly the faulted macro fails, result kept over a core reset | 4 of 4 faults, then a clean pass | own check and bench `bist_faults` | met |
| No unknown control output after reset | passes on the final netlist | 1,692 cycles | own check | met |
| Capture hold with either clock 60 ps late | no violation | +25.8 ps | own check | met |
| Region density | about 60% of free area | 45.8% at most | own check | met |
| Router violations, DRC, LVS | none | 0, pass, pass | sign-off | met |
| Coverage | 90% of lines and branches | 98.4%, 95.3% | sign-off | met |
| Mutants | 85% of all, 70% of control | 93.3%, 85.0% | sign-off | met |
| Outline | 54% utilization, 2:1, die at most 34,663 um2 | 54.0%, 132.624 x 261.360 um, 34,662.6 um2 | sign-off | met |
| Size | about 48,000 placed cells, synthesis at most 72,000 | 52,952 placed, 44,938 synthesized | sign-off | figure |
| Hand-off views read back | every view | 9 of 9 | own check | met |

## Sign-off excerpt

Lines of the sign-off command's output in run 011, ending with its verdict:

```
PASS  slack        96 of 96 items passed, 567 s
PASS  crossings    17 of 17 items passed, 677 s
PASS  lvs          7 of 7 items passed, 757 s
PASS  mutants      2 of 2 items passed, 1753 s
PASS  ir           2 of 2 items passed, 2105 s
PASS  goals        4 of 4 items passed, 0 s
figures: ... power_mw=86.565 period_ns=1.25 setup_slack_ns=0.13781 hold_slack_ns=0.008763 ...
SIGNOFF PASS boarfish_voq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
```

## Closed and open

Closed at this release:

- Every target above, on one database built from a clean clone of the
  release commit.
- The review findings after implementation (DR-17 to DR-21 in
  [doc/design_review.rst](doc/design_review.rst)): BIST seen to fail on
  injected faults on RTL and on the final netlist, the reachable
  surviving mutants killed, the TDO enable, the macro clock pins that
  were the latest sinks of the core tree, and a sign-off that names the
  run and commit that built its database.

Open, or kept with a reason:

- Mutant survivors 13, 23, 90, 99 and 101 are kept, each with its
  argument in the design review, section 5.1 (two equivalent at the
  ports, one equivalent once stitched, two not observable within the
  specification).
- Macro timing and power rest on the kit's typical-only macro views with
  a 10% derate and the specification's macro powers: those figures are
  estimates, as [doc/integration.rst](doc/integration.rst), section 10,
  lists.
- The macros' GDS cells are empty black boxes, because the kit's
  fakeram and fakeregfile macros have no layout.
- In simulation a BIST read that returns X sets no fail bit, so an
  injected fault must give a known wrong value; the faults that March C-
  misses in these macros are listed in the specification, section 10.2.
- BIST results are cleared when the core and TAP resets are asserted
  together, as at power-on. The TAP has no boundary-scan register.
- IR drop is 1.53% and 1.56% against 2.4%, higher than run 007's
  1.38% and 1.47%; its worst points lie at the clock buffers beside the
  west link column (run 010).
- Not applicable in the sign-off command: frozen (no ECO), antenna (the
  kit has no antenna rules), rebuilt and levels (one flat block with no
  hardened macro), faults (no project-specific fault is listed), record
  (the run wrote runs/signoff.csv rather than comparing with it).

## Hand-off views

`make handoff` writes every view from the final database, and
`make handoff-readback` reads each back in a fresh session and records
how it compares with the database in `views/readback.rpt`. The views, by
their paths in the build folder (`build/boarfish_voq/`):

| View | Path |
|---|---|
| GDS, with the two macro types as empty black boxes | `views/boarfish_voq.gds` |
| Abstract LEF, pins on their edges and layers, obstructions | `views/boarfish_voq.lef` |
| Liberty, slow and fast corners, one session each | `views/boarfish_voq_slow.lib`, `views/boarfish_voq_fast.lib` |
| Final netlist, which is the scan-inserted netlist | `views/boarfish_voq.v` |
| Scan chain order: chain, ports, length, cells, lockup latches | `views/boarfish_voq_scan_chains.txt` |
| SPEF | `views/boarfish_voq.spef` |
| SDC of each mode | `views/sdc/func.sdc`, `shift.sdc`, `capture.sdc`, `mbist.sdc` |
| Read-back record | `views/readback.rpt` |
| TAP instruction description | [doc/tap.rst](doc/tap.rst) |

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make test

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the flow through placement and scan stitching, the equivalence
check of that flow's netlist against the RTL, the early sign-off run on
the stitched DEF and the floorplan and scan check. `make signoff`
rebuilds every result from a clean checkout to GDS and the hand-off
views, runs the whole sign-off, the project's own checks, the read-back
of the views and the clock and port figures of the integration notes;
`make model` runs the Murphi models (outside CI).

The project needs the machine's `signoff` command, which is its sign-off
(only SIGNOFF PASS is signed off), and the synthesis, layout,
simulation and equivalence tools listed with their versions and steps
in [tools/README.rst](tools/README.rst), with OpenROAD, KLayout, Verilator
and Rumur for pictures, the GDS merge, the sign-off bench and the
models. The ASAP7 platform is read where it is installed.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | Behavioural models of the two macro types, with injected faults, and of the kit cells the RTL instantiates |
| `tb/` | Top-level testbench and the netlist benches (scan shift, BIST, injected-fault BIST, unknown outputs) |
| `tests/` | Unit benches, replay scenarios (`tests/cases/`) and tests of the project's scripts |
| `model/` | Murphi models and the Python reference model |
| `constraints/` | SDC of the modes `func`, `shift`, `capture`, `mbist`, and of the flow |
| `flow/` | One Tcl script per layout stage, and the hand-off views |
| `scripts/` | Pictures, GDS merge, read-back of the views and the project's own target checks |
| `signoff/` | Sign-off configuration, the specification's limits and the pending list |
| `doc/` | Specification, interface, TAP, integration notes, floorplan, model checking, design review |
| `runs/` | Table and records of the runs that decided something |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
