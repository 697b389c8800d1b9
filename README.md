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

The picture is the routed layout (448 by 112 um core) of run 6 in
`runs/runs.rst`, which run 7 signed off, drawn from its final DEF by
`flow/draw_layout.tcl` (`make final`) and reduced to 1200 pixels and 64
colours. Supply wires are left out.

## Targets and results

The targets are the specification's, and the locked limits stand in
`signoff/cmc.limits.toml`. The figures come from the runs named in the
table. `runs/runs.rst` holds the run table and a record of each run. Run 7
is the full sign-off made by `make signoff SIGNOFF_ARGS=--record` on commit
211c1cf (RTL last changed in 5d379e4, layout scripts in e6674e0), whose
figures stand in `runs/signoff.csv`. Run 6 is the same layout's flow and
clock report.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock | 1.125 GHz (888 ps), one clock | 888 ps | design.json, constraints |
| Setup, SS 0.63 V 100 C, OCV 5% (10% on macros), 25 ps uncertainty | slack >= 0 | +36.8 ps | sign-off run 7 |
| Hold, SS and FF, 8 ps uncertainty | slack >= 0 | +21.7 ps (SS), +4.0 ps (FF) | sign-off run 7 |
| Placed setup slack at SS, ideal clocks (trial netlist goal) | >= -44 ps | -30.2 ps | flow report, run 6 |
| Clock insertion delay, every corner, macros included | <= 350 ps | 398.3 ps latest, 367.6 ps mean at SS; 304.5 ps at TT, 254.0 ps at FF | clock report, run 6; sign-off run 7 (mean) |
| Clock skew, every corner, macros included | <= 80 ps | 48.0 ps (SS), 35.6 ps (TT), 32.8 ps (FF); sign-off 33.5 ps | clock report, run 6; sign-off run 7 |
| Port register offset from the mean clock arrival | <= 44.4 ps | 16.2 ps | sign-off run 7 |
| SLVT share of cells | <= 25% | 3.6% | own check after sign-off run 7 |
| Static IR drop per rail, 2 mW a macro | <= 2% | 1.94% (run 8); 3.67% in run 7 | sign-off runs 7 and 8 |
| Metadata-hit READ, `l2_req` to `dram_cmd` | <= 5 cycles | 5 | bench and netlist check |
| Compressed read return, `dram_rdata` to `l2_rdata` | <= 6 cycles | 5 | bench and netlist check |
| `xbar_in` to `xbar_out` | <= 3 cycles | 3 | bench and netlist check |
| Full-tile write throughput at hits | 1.0 sector a cycle | 1.0 | bench `test=workload`, sign-off run 7 |
| Read throughput at hits, 128-cycle round trip | 1.0 sector a cycle | 1.0 | bench `test=workload`, sign-off run 7 |
| Macro area, 17 macros | 10,606.0 to 10,606.3 um2 | 10,606.1 um2 | sign-off run 7 |
| Standard cells | about 50,000 (ceiling 100,000) | 71,712 synthesized, 87,075 placed without taps | synthesis, run 6 |
| Utilization at the first placement | 50% | 49.8% (53.8% final) | runs 6 and 7 |
| Scan | 8 chains, shift at 100 MHz | 8 chains of 2709 to 2710 flops; shift mode timed | floorplan check, sign-off run 7 |
| DRC, LVS | no error beyond a stock block's | none beyond a stock block's; LVS clean | sign-off run 7 |
| Power, workload at TT | - | 137.4 mW | sign-off run 7 |

## What is closed and what is open

Sign-off run 8 on commit 31efd71 gave **SIGNOFF PASS** (28 checks passed,
the rest not applicable), with setup +5.7 ps at SS, hold +9.6 ps at FF and
static drop 1.94%; `runs/r08_signoff.rst` has its record and
`runs/signoff.csv` its figures. The figures in the table below are those of
run 7 unless run 8 is named. Two of the specification's targets that
sign-off does not measure are still missed, and are listed below and in
`signoff/pending`: the clock insertion delay at SS (427.7 ps in run 8) and
the bus plan. Run 7 had failed only on static IR drop, which the denser
power straps of run 8 closed.

Closed in run 7: every bench run on the RTL (10 runs), coverage, mutants
(30 of 30 in the full draw, 18 of 20 in the control draw), gate-level
simulation of the synthesized and the final netlist, equivalence,
structure, crossings, setup and hold in both modes at SS, TT and FF with
extracted parasitics, clock slew and port-register skew at every corner,
electrical limits, parasitics, power, placement, grid, routing, DRC
(the M6.W.2 and V7.M7.EN.1 markers of run 4 are gone), LVS, the size bound
and the goals. Placed slack is within the trial netlist's goal, and CI
(`make ci`) passed from a clean clone of commit 211c1cf in 7 min 44 s, with
an empty home folder, and again from a clean clone of 31efd71 in 8 min 25 s.

Open:

- Clock insertion delay at SS: 427.7 ps at the latest register and 396.2 ps
  mean in run 8 (398.3 and 367.6 ps in run 6), against 350 ps. The packer's sixteen row gates are the latest
  branches, with a root buffer and three more levels behind each gate, and
  every other branch is delayed to meet them. TT and FF are within it.
- The bus plan check still fails 10 rules: seven runs of up to 132.7 um
  against the 100 um repeater spacing, from buffers that timing repair adds
  after the repeater pass, and long M2 and M3 pieces of the write, read
  return and crossbar buses. Every station now lies in its window.
- The cell count: 71,712 cells after synthesis at `PACK_TILES` = 2,
  against the plan's estimate of 50,000 (the ceiling of the limits is
  100,000). At 1 the placed count is nearest 50,000, but full-tile writes
  fall to 0.681 sectors a cycle, so `PACK_TILES` stays at 2 (run 5).
- Two mutants of the earlier draws have no killing test: one in the
  metadata bank's miss tag register, which is equivalent by argument (the
  tag cannot change while a miss is open), and one that sends every write
  beat through the write queue's flop stage, which only delays some
  writes by a cycle, a latency the specification does not bound.
- Timing of the macros rests on their typical-only views, with a 10%
  derate.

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
| `doc/bus_plan.rst` | stations, layers and repeater spacing of the five wide buses |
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
| `make signoff` | rebuilds the layout to GDS, ECO rounds included, runs every sign-off check of both modes, then the project's own checks |
| `make signoff-quick` | slack and electrical checks of the layout as it stands |
| `make own-checks` | clock insertion and skew, floorplan, bus plan, SLVT share, utilization, netlist latencies, scan shift and four-state simulation |
| `make model` | the two Murphi models (outside CI) |
| `make test-model` | the reference model's tests |

The build folder `build/` may be a link to a folder outside the checkout;
the Makefile creates what it needs.
