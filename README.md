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

The RTL is frozen and the outline with it (132.624 x 261.360 um). The
design is **signed off**: run 008 in [runs/](runs/README.rst), the whole
sign-off command on the database that run 007 built from a clean
checkout to GDS, ended in SIGNOFF PASS (29 checks passed, 5 not
applicable), and every own check of the project passed on the same
database. The pending list is empty. The figures below come from runs
007 and 008, built from the flow of commit 163f063, except that the
settings file then held one more setting that no command used; a
rebuild from this commit has not yet been signed off.

## Targets and results

Each target of the specification is listed with the figure measured
and the run that measured it. Timing figures are the sign-off command's,
worst over the four modes at the slow and fast corners with extracted
parasitics and 5% OCV. Macro timing rests on typical-only views with a
10% derate, so those figures are estimates.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Enqueue rate | at least 400 Mpps | 400 Mpps | bench `saturation` | met |
| Dequeue rate | at least 400 Mpps | 400 Mpps | bench `saturation` | met |
| Empty-queue latency | at most 11 cycles | 8 cycles | bench `latency` | met |
| Setup, four modes, SS/TT/FF | no violation | +129.2 ps (func, SS) | sign-off, run 008 | met |
| Hold, four modes, SS/TT/FF | no violation | +7.8 ps (FF) | sign-off, run 008 | met |
| Core clock insertion, SS | at most 350 ps | 291.1 ps | own check, run 007 | met |
| Core clock skew, SS | at most 80 ps | 70.1 ps | own check, run 007 | met |
| SLVT share | at most 32% of cells | 2.5% | own check, run 007 | met |
| Hold buffers | under 8% of cell area | 4.42% | own check, run 007 | met |
| Static IR drop | 3% at 1.25 times the workload, 2.4% at it | 1.38% VDD, 1.47% VSS at 86.5 mW | sign-off, run 008 | met |
| Scan chains | 16, longest within 2% of shortest | 16 of 585 to 586 | own check, run 007 | met |
| Scan shift through every chain | passes on the final netlist | 9,899 bits checked | own check, run 007 | met |
| BIST through the TAP | every macro passes, status read back, within 50,000 cycles | 12 of 12 in 23,944 cycles | own check, run 007 | met |
| No unknown control output after reset | passes on the final netlist | 1,692 cycles | own check, run 007 | met |
| Capture hold with either clock 60 ps late | no violation | +29.5 ps | own check, run 007 | met |
| Region density | about 60% of free area | 45.9% at most | own check, run 007 | met |
| Router violations, DRC, LVS | none | 0, pass, pass | sign-off, run 008 | met |
| Coverage | 90% of lines and branches | 98.1%, 95.0% | sign-off, run 008 | met |
| Mutants | 85% of all, 70% of control | 86.7%, 85.0% | sign-off, run 008 | met |
| Outline | 54% utilization, 2:1 | 54.0%, 132.624 x 261.360 um | sign-off, run 008 | met |
| Placed cells | about 48,000 | 53,419 after the back end (48,721 at the trial placement) | sign-off, run 008 | figure |

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make test

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the flow through placement and scan stitching, the equivalence
check of that flow's netlist against the RTL, the early sign-off run on
the stitched DEF and the floorplan and scan check. `make signoff`
rebuilds every result from a clean checkout to GDS and the hand-off
views, runs the whole sign-off and then the project's own checks;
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
| `models/` | Behavioural models of the two macro types and of the kit cells the RTL instantiates |
| `tb/` | Top-level testbench and the netlist benches (scan shift, BIST, unknown outputs) |
| `tests/` | Unit benches, replay scenarios (`tests/cases/`) and tests of the project's scripts |
| `model/` | Murphi models and the Python reference model |
| `constraints/` | SDC of the modes `func`, `shift`, `capture`, `mbist`, and of the flow |
| `flow/` | One Tcl script per layout stage |
| `scripts/` | Pictures, GDS merge and the project's own target checks |
| `signoff/` | Sign-off configuration, the specification's limits and the pending list |
| `doc/` | Specification, interface, TAP, integration notes, floorplan, model checking, design review |
| `runs/` | Table and records of the runs that decided something |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
