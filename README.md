# Berehynia-CMC

Berehynia-CMC (`cmc`) is the compression metadata cache and tile packer of
one GPU frame-buffer partition, between the L2 slice (west edge) and the
DRAM channel controller (east edge). It keeps the 4-bit compression state of
every 256-byte tile in a two-bank, 4-way metadata cache, packs fully written
tiles into constant, delta (D2, D4) or uncompressed form, expands compressed
reads at one sector a cycle, merges partial writes into compressed tiles by
read-modify-write, and passes the neighbouring partition's 288-bit crossbar
return bus through three pipeline stations. It is one flat ASAP7 block with
17 SRAM macros and one clock at 1.125 GHz (888 ps).

![Routed layout of cmc](doc/images/cmc_routed.png)

The picture is the routed layout (448 by 112 um core) of release 1.2, final
DEF dd45af93, drawn by `flow/draw_layout.tcl` (`make eco-picture`) from the
layout of sign-off run 21 and reduced to 1200 pixels and 64 colours. Supply
wires are left out. The second picture shows the macros and, highlighted,
the 360 cells that the encode disable ECO added to release 1.1's layout.

![Cells added by the ECO](doc/images/cmc_eco_added.png)

## Releases

| Release | Commit | Layout | What it is |
|---|---|---|---|
| 1.2 | a0bb8e9 | final DEF dd45af93 | release 1.1 with the encode disable ECO: CONFIG register 10, `encode_disable`, built as a scripted patch on release 1.1's final database; the hand-off views in `views/` |
| 1.1 | 1cefa79 | final DEF fa71d283 | clock tree, supply grid and repeatable views; the views in `views/release_1_1/` |
| 1.0 | ed4de2f | final DEF 4206848c | first signed-off layout |

Release 1.2 changes the function at one register: a CONFIG write to register
10 sets `encode_disable`, whose bit 0 bars the two-sector delta encoding (D2)
and bit 1 the four-sector one (D4) for new encodings (interface
specification, section 3.4). The pins, pin order, outline, macros, supply
pins and the LEF view are those of release 1.1. No cell of release 1.1 was
moved or removed; 360 cells were added in free sites and 129 kept cells were
given their SLVT twins of the same footprint. The integration notes,
section 1.1, give what changed for the top.

## Targets and results

The targets are the specification's, and the locked limits stand in
`signoff/cmc.limits.toml`. The figures in the table below come from the
layout of release 1.2 (commit a0bb8e9, final DEF dd45af93). Sign-off run 21
rebuilt release 1.1 and then the ECO on it from a clean clone with `make
signoff SIGNOFF_ARGS=--release` and signed off both, and its own checks gave
the clock, bus plan, SLVT, utilization, scan and latency figures. Run 22
rebuilt the same layouts from a second clean clone of the same commit with
`make signoff SIGNOFF_ARGS=--record` and wrote `runs/signoff.csv`.
`runs/runs.rst` holds the run table and a record of each run, and
`runs/r20_release_1_2.rst` is the release record, with release 1.1's figure
beside each of release 1.2's.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock | 1.125 GHz (888 ps), one clock | 888 ps | design.json, constraints, `runs/signoff.csv` (run 22) |
| Setup, SS 0.63 V 100 C, OCV 5% (10% on macros), 25 ps uncertainty | slack >= 0 | +11.0 ps (SS), +202.1 ps (TT), +267.9 ps (FF) | sign-off run 21 |
| Hold, 8 ps uncertainty | slack >= 0 | +11.7 ps (FF), +29.4 ps (SS), +19.7 ps (TT) | sign-off run 21 |
| Clock insertion delay, every corner, macros included | <= 350 ps | 268.9 ps (SS), 221.8 ps (TT), 198.3 ps (FF) at the latest sink | own clock report, run 21 |
| Clock skew, every corner, macros included | <= 80 ps | 36.0 ps (SS), 35.4 ps (TT), 36.7 ps (FF) | own clock report, run 21 |
| Port register offset from the mean clock arrival | <= 44.4 ps | 14.9 ps (FF) | sign-off run 21 |
| Clock slew at the sinks | <= 60 ps | 42.9 ps (TT) | sign-off run 21 |
| SLVT share of cells | <= 25% | 6.4% | own check, run 21 |
| Utilization, final | at most 55% (floorplan check) | 53.9% | own check, run 21 |
| Static IR drop per rail, 2 mW a macro | <= 2% | 1.336% (VDD), 0.985% (VSS) | sign-off run 21 |
| Bus plan: stations, 100 um repeater spacing, M4 to M7 | every rule | every rule met, longest unbuffered run 89.9 um | own check, run 21 |
| Metadata-hit READ, `l2_req` to `dram_cmd` | <= 5 cycles | 5 | bench and netlist check, run 21 |
| Compressed read return, `dram_rdata` to `l2_rdata` | <= 6 cycles | 5 | bench and netlist check, run 21 |
| `xbar_in` to `xbar_out` | <= 3 cycles | 3 | bench and netlist check, run 21 |
| Full-tile write throughput at hits | 1.0 sector a cycle | 1.0 | bench `test=workload`, sign-off runs 21 and 22 |
| Read throughput at hits, 128-cycle round trip | 1.0 sector a cycle | 1.0 | bench `test=workload`, sign-off runs 21 and 22 |
| Die area (fixed outline) | 51,390.0 to 51,390.6 um2 | 51,390.3 um2 | sign-off run 21 |
| Macro area, 17 macros | 10,606.0 to 10,606.3 um2 | 10,606 um2 | sign-off run 21 |
| Standard cells | ceiling 100,000 | 71,913 synthesized (patched RTL), 108,838 placed | sign-off run 21, own check; unit table in the block specification, section 12.3 |
| Scan | 8 chains, shift at 100 MHz | 8 chains of 2,710 flops shifted on the netlist, shift mode timed | own checks and sign-off, run 21 |
| DRC, LVS | no error beyond a stock block's | none beyond a stock block's, LVS clean | sign-off runs 21 and 22 |
| Mutants | 85% of all, 70% of the control draw | 30 of 30, 19 of 20 (one more proved equivalent) | sign-off run 21 |
| Power, workload at TT | - | 142.1 mW (clock tree 14.3, macros 87.7) | sign-off run 21 |
| ECO: cells moved, added, nets rerouted | 0; within the ECO's estimate (390, 1,500) | 0, 360, 1,339 | frozen check, sign-off run 21 |

Every figure of the table was measured on release 1.2's layout. Run 21's
verdict lines and each own check stand in the release record.

## What is closed and what is open

Release 1.2 (commit a0bb8e9) is signed off: sign-off run 21, from a clean
checkout, gave **SIGNOFF PASS** with `--release` for release 1.1 (`cmc`, 30
checks passed) and for the ECO (`cmc_eco`, 31 checks passed, the frozen
check among them, with no start cell moved). Run 22, a second clean checkout of the same commit, gave SIGNOFF PASS for both with `--record` (29 and 30 checks passed) and wrote `runs/signoff.csv`. Both rebuilt release
1.1's final DEF fa71d283 and the ECO's final DEF dd45af93, and every view of
the ECO, GDS and SPEF included, equals the checksums in
`views/checksums.txt`. Every own check passed on both layouts in runs 21 and 22: the clock report at SS, TT and FF, the floorplan check, the bus plan, the SLVT share, utilization, netlist latencies, scan shift through the 8 chains, the four-state run and the checks of the views. The run record is
`runs/r20_release_1_2.rst`.

Open:

- Release 1.1, and with it release 1.2, keeps below release 1.0's floor three
  of the margins that the release 1.1 job asked to keep: setup at SS (13.4
  to 11.0 ps), hold at FF (12.1 to 11.7 ps) and port register skew (10.9 to
  13.6 ps in release 1.1, 14.9 ps in release 1.2). VSS drop rose from
  0.884% to 0.985%. A half-pitch VSS strap on M5 is the known fix of the
  VSS drop and was not built.
- The trunk's 160 nm rule is routed, but sign-off's extraction prices it as
  a default-width wire, so its delay did not fall.
- The ECO moved the mean clock arrival by 0.9 to 1.1 ps and the worst port
  register offset from 13.6 to 14.9 ps; port registers near the patch moved
  by up to 2.8 ps. The cause was not traced; the ECO's new wires beside kept
  clock wires are the likely one.
- One mutant of the control draw, in the metadata bank's miss tag register,
  has no killing test. It is equivalent by argument (run record of run 9,
  section 6); sign-off's equivalence proof of mutants did not decide it.
- Timing and power of the macros rest on their typical-only views.

The cell count (71,712 after synthesis of release 1.1's RTL, against the
plan's estimate of 50,000) is a correction of the plan, not a miss: the block
specification, section 12.3, gives the cells of each unit and where they
are.

RTL freeze: the RTL of releases 1.0 and 1.1 is locked in `rtl/`. Release
1.2's change is the patch `eco/rtl.patch`, applied to a copy in the build
folder; the bench and reference model changes are `eco/tb.patch` and
`eco/model.patch`.

Tools: synthesis, the layout, the simulator and the equivalence check are
named, with their versions and the step each runs, in `tools/README.rst`.

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | the block specification: units, pipeline, queues, merge, reset, floorplan, clocking, unit interfaces |
| `doc/interface.rst` | ports, request, command and tile formats, ordering, reset, latency and throughput |
| `doc/design_review.rst` | the plan review's findings and the runs that cover them |
| `doc/models.rst` | the protocol models and the reference model |
| `doc/bus_plan.rst` | stations, layers and repeater spacing of the five wide buses, with the measured figures |
| `doc/integration.rst` | integration notes: outline, pins, clock, reset, budgets, supply, layers, scan and the hand-off views |
| `runs/runs.rst` | the run table and the records of the runs that decided something |
| `tools/README.rst` | the synthesis, layout, simulation and equivalence tools, their versions and the step each runs |

## Building and testing

The project needs the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, KLayout, Verilator, Python 3 with pytest, rumur for
the protocol models, the four tools named in `tools/README.rst`, and the
machine's `signoff` command, which is the project's sign-off: only its
verdict SIGNOFF PASS signs the block off.

The test command is `make ci`, which `.ci/run` calls. It runs the reference
model's tests, the testbench on the RTL with coverage and mutants, the same
two on the ECO's patched copy of the model and RTL, the flow
through placement with the floorplan check and its fault case, the
equivalence check of the placed netlist, and the early sign-off of the
placed layout. Other targets:

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `groute`, `route`, `finish`, `eco`, `final` | one stage of the flow, rerun when its inputs' content changes |
| `make signoff` | rebuilds release 1.1's layout to GDS with its views, then the encode disable ECO on it with its views (`make signoff-inputs`, one step after the other), and then runs every sign-off check of both layouts in both modes side by side, with the project's own checks on each |
| `make signoff-base` | the part of `make signoff` for release 1.1's layout alone |
| `make signoff-quick` | slack and electrical checks of the layout as it stands |
| `make own-checks` | clock insertion and skew, floorplan, bus plan, SLVT share, utilization, netlist latencies, scan shift, four-state simulation and the views' checks |
| `make views` | the hand-off views of the final layout into `build/views` (GDS, LEF, Liberty at SS, TT and FF, netlist and SPEF, SDC, pin order, bus plan) |
| `make views-check` | the LEF and pin order against the DEF, the Liberty models against the netlist, the latency bench on the released netlist |
| `make clock-stages`, `make bus-delays` | stage tables of the clock branches, worst setup endpoints and bus segment paths at SS |
| `make unit-sizes` | the table of cells of each unit in the block specification |
| `make equivalence` | equivalence of the synthesized and the placed netlist with the RTL |
| `make eco-bench`, `eco-test-model` | the bench with coverage and mutants, and the reference model's tests, on the ECO's patched copy |
| `make eco-synth`, `eco-patch` | synthesis of the patched RTL copy, and the gate patch against the start's netlist |
| `make eco-layout` | the functional ECO on the released database `ECO_START_ODB` (with `ECO_START_SDC`, `ECO_START_DEF` and `ECO_BASE_NETLIST`), to `build/eco/final` |
| `make eco-views`, `eco-views-check` | the hand-off views of the ECO layout into `build/eco/views`, and their checks against `views/` |
| `make eco-signoff`, `eco-frozen` | sign-off of the ECO layout with `signoff/cmc_eco.toml` and its own checks, or its frozen, equivalence and placement checks alone |
| `make eco-checks` | the own checks on the ECO layout and the patched RTL |
| `make eco-guard-fault` | the patch round on two damaged copies of the start database, which must stop it (a register stored inverted, and one with another next state) |
| `make eco-picture` | pictures of the routed ECO layout and of the cells that the ECO added |
| `make model` | the two Murphi models (outside CI) |
| `make test-model` | the reference model's tests |

A release is signed off with `make signoff SIGNOFF_ARGS=--release`. The
sign-off command refuses `--release` together with `--record`, so the record
in `runs/signoff.csv` is written by a run of its own, `make signoff
SIGNOFF_ARGS=--record`, on the same commit (runs 14 and 15 for release 1.1,
runs 21 and 22 for release 1.2). `make signoff` holds two sign-off sessions
at once, which used about 33 GB of memory in run 21, so two of them do not
fit side by side on a machine of 47 GB.

The build folder `build/` may be a link to a folder outside the checkout;
the Makefile creates what it needs.
