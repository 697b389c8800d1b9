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

The picture is the routed layout (448 by 112 um core) of release 1.0, final
DEF 4206848c, drawn by `flow/draw_layout.tcl` (`make final`) and reduced to
1200 pixels and 64 colours. Supply wires are left out. It was not redrawn
for release 1.1 (final DEF fa71d283).

## Targets and results

The targets are the specification's, and the locked limits stand in
`signoff/cmc.limits.toml`. Apart from the few called release 1.0's, the
figures in the table below come from the layout of release 1.1 (commit
1cefa79, with the RTL of release 1.0), the final DEF fa71d283. Release run
14 rebuilt it from a clean clone with `make signoff SIGNOFF_ARGS=--release`
and signed it off, and its own checks gave the clock, bus plan, SLVT,
utilization and latency figures. Run 15 rebuilt the same DEF from a second
clean clone of the same commit with `make signoff SIGNOFF_ARGS=--record` and
wrote `runs/signoff.csv`. `runs/runs.rst` holds the run table and a record
of each run, and `runs/r13_release_1_1.rst` is the release record.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock | 1.125 GHz (888 ps), one clock | 888 ps | design.json, constraints, `runs/signoff.csv` (run 15) |
| Setup, SS 0.63 V 100 C, OCV 5% (10% on macros), 25 ps uncertainty | slack >= 0 | +10.9 ps (SS), release 1.0's +199.3 ps (TT) and +254.9 ps (FF) | sign-off runs 14 and 15 (SS), run 11 (TT, FF) |
| Hold, 8 ps uncertainty | slack >= 0 | +11.7 ps (FF), release 1.0's +29.8 ps (SS) and +19.5 ps (TT) | sign-off runs 14 and 15 (FF), run 11 (SS, TT) |
| Clock insertion delay, every corner, macros included | <= 350 ps | 268.8 ps (SS) at the latest sink, release 1.0's 234.9 ps (TT) and 208.5 ps (FF) | clock report, run 14 (SS), run 11 (TT, FF) |
| Clock skew, every corner, macros included | <= 80 ps | 35.9 ps (SS), release 1.0's 36.6 ps (TT) and 36.6 ps (FF) | clock report, run 14 (SS), run 11 (TT, FF) |
| Port register offset from the mean clock arrival | <= 44.4 ps | 13.6 ps | sign-off run 14 |
| Clock slew at the sinks | <= 60 ps | 42.9 ps | sign-off run 14 |
| SLVT share of cells | <= 25% | 6.3% | own check, runs 14 and 15 |
| Utilization, final | at most 55% (floorplan check) | 53.8% | own check, runs 14 and 15 |
| Static IR drop per rail, 2 mW a macro | <= 2% | 1.336% (VDD), 0.985% (VSS) | sign-off run 14 |
| Bus plan: stations, 100 um repeater spacing, M4 to M7 | every rule | every rule met, release 1.0's longest run 89.8 um | own check, runs 14 and 15, run 11 (longest run) |
| Metadata-hit READ, `l2_req` to `dram_cmd` | <= 5 cycles | 5 | bench and netlist check, runs 14 and 15 |
| Compressed read return, `dram_rdata` to `l2_rdata` | <= 6 cycles | 5 | bench and netlist check, runs 14 and 15 |
| `xbar_in` to `xbar_out` | <= 3 cycles | 3 | bench and netlist check, runs 14 and 15 |
| Full-tile write throughput at hits | 1.0 sector a cycle | 1.0 | bench `test=workload`, sign-off run 15 |
| Read throughput at hits, 128-cycle round trip | 1.0 sector a cycle | 1.0 | bench `test=workload`, sign-off run 15 |
| Die area (fixed outline) | 51,390.0 to 51,390.6 um2 | 51,390.3 um2 | sign-off run 15 |
| Macro area, 17 macros | 10,606.0 to 10,606.3 um2 | release 1.0's 10,606.1 um2 | sign-off run 11 |
| Standard cells | ceiling 100,000 | 71,712 synthesized, release 1.0's 108,970 placed | synthesis, run 15; sign-off run 11 (placed); unit table in the block specification, section 12.3 |
| Scan | 8 chains, shift at 100 MHz | 8 chains shifted on the netlist, shift mode timed, release 1.0's chains of 2709 to 2710 flops | own checks and sign-off, runs 14 and 15, run 11 (chain lengths) |
| DRC, LVS | no error beyond a stock block's | none beyond a stock block's, LVS clean | sign-off runs 14 and 15 |
| Mutants | 26 of 30, 14 of 20 | release 1.0's 30 of 30, 19 of 20 | sign-off run 11 |
| Power, workload at TT | - | 142.0 mW, release 1.0's split (clock tree 13.5, macros 87.7) | sign-off run 15, run 11 (split) |

A figure called release 1.0's is that of run 11. The record of runs 14
and 15 does not give it, and it was not measured again for this table.
Both runs passed every check behind these rows, the mutant check included.

## What is closed and what is open

Release 1.1 (commit 1cefa79) is signed off: sign-off run 14, from a clean
checkout, gave **SIGNOFF PASS** with `--release` (30 checks passed), and run
15, a second clean checkout, gave SIGNOFF PASS with `--record` and wrote
`runs/signoff.csv`. Both rebuilt the same final DEF (fa71d283), every own
check passed in both, and every view, GDS and SPEF included, equals the
checksums in `views/checksums.txt`. The run record is
`runs/r13_release_1_1.rst`. The table above gives the figures of runs 14
and 15, and names release 1.0's figure in the few cells that their record
does not give.

Open:

- Release 1.1 loses three of release 1.0's margins: setup at SS (13.4 to
  10.9 ps), hold at FF (12.1 to 11.7 ps) and port register skew (10.9 to
  13.6 ps). VSS drop rose from 0.884% to 0.985%.
- The trunk's 160 nm rule is routed, but sign-off's extraction prices it as
  a default-width wire, so its delay did not fall.
- The encode disable ECO (register 10, release 1.2 to be): its
  specification, reference model, RTL patch (with a read queue fix for D4
  reads), bench and the scripted ECO stage are in `eco/`, and CI runs the
  bench with mutants on the patched copy. The ECO was built on release
  1.1's final database and signed off there in full with `--record` (run
  19 on commit 88e1e59, record `runs/r17_eco_release_1_1.rst`). Run 19
  gave SIGNOFF FAIL: 29 checks passed (frozen with no start cell moved,
  equivalence, slack at +11.1 ps setup SS and +11.7 ps hold FF,
  electrical, clocks, drc, lvs, ir, goals), and routing failed on three
  non-rectangular M7 shapes of the clock trunk net
  `clock_gate_slice_5_net`, which the patch round rerouted as a
  neighbour. The ECO's own checks and the checks of its views were not run
  on run 19's layout. Its views are committed in `views/` and release
  1.1's in `views/release_1_1/`. Release 1.2 was not made: no `--release`
  run from a clean checkout and no second clean build were run, and `make
  signoff`, which now rebuilds release 1.1 and then the ECO, was not run
  end to end. In run 19 the ECO's own checks, run with the patched copy
  named, began to rebuild release 1.1's flow from the patched RTL; the
  target now keeps the ECO layout and the release netlist as they are, and
  that change has not been run.
- One mutant of the control draw, in the metadata bank's miss tag register,
  has no killing test. It is equivalent by argument (run record of run 9,
  section 6). No formal proof was run.
- Timing and power of the macros rest on their typical-only views.

The cell count (71,712 after synthesis, against the plan's estimate of
50,000) is a correction of the plan, not a miss: the block specification,
section 12.3, gives the cells of each unit and where they are.

RTL freeze: the RTL is frozen at commit 7d91380, and the outline at 448 by
112 um, derived in the block specification, section 12. A later RTL change
needs a reason from a report, a review or a failing test, named in its
commit.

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
| `make signoff` | rebuilds release 1.1's layout to GDS with its views, then the encode disable ECO on it with its views, and runs every sign-off check of both layouts in both modes with the project's own checks on each |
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
| `make model` | the two Murphi models (outside CI) |
| `make test-model` | the reference model's tests |

A release is signed off with `make signoff SIGNOFF_ARGS=--release`. The
sign-off command refuses `--release` together with `--record`, so the record
in `runs/signoff.csv` is written by a run of its own, `make signoff
SIGNOFF_ARGS=--record`, on the same commit (runs 14 and 15 for release 1.1).

The build folder `build/` may be a link to a folder outside the checkout;
the Makefile creates what it needs.
