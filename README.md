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
1200 pixels and 64 colours. Supply wires are left out.

## Targets and results

The targets are the specification's, and the locked limits stand in
`signoff/cmc.limits.toml`. Every figure in the table below comes from one
layout: the final DEF 92ac196d of commit 154b45c (RTL last changed in
5d379e4), signed off as run 10 by `make signoff SIGNOFF_ARGS=--record` on
commit 5bbc139, whose figures stand in `runs/signoff.csv`, and measured by
the project's own checks as trial c1e (run 9). `runs/runs.rst` holds the run
table and a record of each run.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock | 1.125 GHz (888 ps), one clock | 888 ps | design.json, constraints |
| Setup, SS 0.63 V 100 C, OCV 5% (10% on macros), 25 ps uncertainty | slack >= 0 | +13.4 ps (SS), +199.3 ps (TT), +254.9 ps (FF) | sign-off run 10 |
| Hold, 8 ps uncertainty | slack >= 0 | +27.0 ps (SS), +15.5 ps (TT), +7.7 ps (FF) | sign-off run 10 |
| Clock insertion delay, every corner, macros included | <= 350 ps | 287.0 ps latest, 260.0 ps mean at SS | clock report, run 9 (c1e) |
| Clock skew, every corner, macros included | <= 80 ps | 39.2 ps at SS | clock report, run 9 (c1e); sign-off run 10 |
| Port register offset from the mean clock arrival | <= 44.4 ps | 10.9 ps | sign-off run 10 |
| SLVT share of cells | <= 25% | 5.6% | own check, run 9 (c1e) |
| Utilization, final | at most 55% (floorplan check) | 53.4% | sign-off run 10 |
| Static IR drop per rail, 2 mW a macro | <= 2% | 1.56% | sign-off run 10 |
| Bus plan: stations, 100 um repeater spacing, M4 to M7 | every rule | every rule met, longest run 89.8 um | own check, run 9 (c1e) |
| Metadata-hit READ, `l2_req` to `dram_cmd` | <= 5 cycles | 5 | bench and netlist check |
| Compressed read return, `dram_rdata` to `l2_rdata` | <= 6 cycles | 5 | bench and netlist check |
| `xbar_in` to `xbar_out` | <= 3 cycles | 3 | bench and netlist check |
| Full-tile write throughput at hits | 1.0 sector a cycle | 1.0 | bench `test=workload`, sign-off run 10 |
| Read throughput at hits, 128-cycle round trip | 1.0 sector a cycle | 1.0 | bench `test=workload`, sign-off run 10 |
| Die area (fixed outline) | 51,390.0 to 51,390.6 um2 | 51,390.3 um2 | sign-off run 10 |
| Macro area, 17 macros | 10,606.0 to 10,606.3 um2 | 10,606.1 um2 | sign-off run 10 |
| Standard cells | ceiling 100,000 | 71,712 synthesized | synthesis; unit table in the block specification, section 12.3 |
| Scan | 8 chains, shift at 100 MHz | 8 chains of 2709 to 2710 flops; shift mode timed | floorplan check, sign-off run 10 |
| DRC, LVS | no error beyond a stock block's | none beyond a stock block's; LVS clean | sign-off run 10 |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | sign-off run 10 |
| Power, workload at TT | - | 141.4 mW | sign-off run 10 |

## What is closed and what is open

Sign-off run 10 on commit 5bbc139 gave **SIGNOFF PASS** (28 checks passed,
the rest not applicable). The clock insertion delay, which run 8 missed at
SS with 427.7 ps, is 287.0 ps on the same outline, after the clock cells
became SLVT, the large clock gates were cloned per 32 registers, the gates
got slice buffers, and the root was fixed in the pin channel next to the
clock pin (run 9). The bus plan, which failed 10 rules in run 8, passes
every rule, with the long bus nets held to M4 to M7 and repeaters put on
bus nets after the last timing repairs. `signoff/pending` is empty.

Closed: every bench run on the RTL, coverage, mutants, gate-level
simulation, equivalence with the 261 gate clones, structure, crossings,
setup and hold in both modes at SS, TT and FF with extracted parasitics,
clock slew and port-register skew, electrical limits, power, static drop,
DRC, LVS, the size bound, the goals (the fixed outline among them), the
clock report at SS, the bus plan, the SLVT share, utilization and the hand-off
views with their checks.

Open:

- Hold at FF in run 10 is 7.7 ps, below the 9.6 ps of run 8. The touch-up
  round now buffers every endpoint under 12 ps of hold at FF (35 endpoints),
  and sign-off's slack check of the resulting layout read +12.1 ps at FF and
  +13.4 ps of setup at SS. The release run signs that layout off.
- The clock report at TT and FF was not run on the run 10 layout; the
  release run runs it at every corner.
- One mutant of the control draw, in the metadata bank's miss tag register,
  has no killing test. It is equivalent by argument (runs/r09 and the run
  record of the release give the argument): the register is read only
  inside a miss, during which its input cannot change.
- Timing of the macros rests on their typical-only views, with a 10%
  derate, and the views' Liberty models are estimates for that reason.
- The trunk's non-default rule is written with every segment tapered to
  the default width, so the trunk runs at single width.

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
model's tests, the testbench on the RTL with coverage and mutants, the flow
through placement with the floorplan check and its fault case, the
equivalence check of the placed netlist, and the early sign-off of the
placed layout. Other targets:

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `groute`, `route`, `finish`, `eco`, `final` | one stage of the flow, rerun when its inputs' content changes |
| `make signoff` | rebuilds the layout to GDS, ECO rounds included, and the hand-off views, runs every sign-off check of both modes, then the project's own checks |
| `make signoff-quick` | slack and electrical checks of the layout as it stands |
| `make own-checks` | clock insertion and skew, floorplan, bus plan, SLVT share, utilization, netlist latencies, scan shift, four-state simulation and the views' checks |
| `make views` | the hand-off views of the final layout into `build/views` (GDS, LEF, Liberty at SS, TT and FF, netlist and SPEF, SDC, pin order, bus plan) |
| `make views-check` | the LEF and pin order against the DEF, the Liberty models against the netlist, the latency bench on the released netlist |
| `make clock-stages`, `make bus-delays` | stage tables of the clock branches, worst setup endpoints and bus segment paths at SS |
| `make unit-sizes` | the table of cells of each unit in the block specification |
| `make equivalence` | equivalence of the synthesized and the placed netlist with the RTL |
| `make model` | the two Murphi models (outside CI) |
| `make test-model` | the reference model's tests |

The build folder `build/` may be a link to a folder outside the checkout;
the Makefile creates what it needs.
