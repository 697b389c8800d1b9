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

The picture is the routed layout (448 by 112 um core) of release 1.5's ECO
layout, final DEF ed3517d0, drawn by `flow/draw_layout.tcl` (`make
eco-picture`) from the working build of run 51 and reduced to 1200 pixels
and 64 colours. Supply wires are left out. The second picture shows the
macros and, highlighted, the 385 cells that the ECO added to the base
layout.

![Cells added by the ECO](doc/images/cmc_eco_added.png)

## Releases

| Release | Commit | Layout | What it is |
|---|---|---|---|
| 1.5 | 4665c07 | base final DEF 0ff47982, ECO final DEF ed3517d0 | release 1.3's base layout, rebuilt byte for byte, and the ECO rebuilt on it with the read queue's DRAM ready mended; the views in `views/base/` and `views/` |
| 1.4 | not made | - | spare cell clusters for metal-only changes (runs 30 to 50); its layouts missed release 1.3's skew and setup figures |
| 1.3 | de98afb | base final DEF 0ff47982, ECO final DEF 66f2481d | release 1.1's flow with new eco rounds (larger setup and hold margins, a port register trim round), and the encode disable ECO rebuilt on it with its patch sized on the routed layout |
| 1.2 | a0bb8e9 | final DEF dd45af93 | release 1.1 with the ECO: CONFIG register 10, `encode_disable`, and the read queue's flop stage taking a beat as the last macro read lands, built as a scripted patch on release 1.1's final database |
| 1.1 | 1cefa79 | final DEF fa71d283 | clock tree, supply grid and repeatable views |
| 1.0 | ed4de2f | final DEF 4206848c | first signed-off layout |

The RTL of releases 1.0 and 1.1 is frozen in `rtl/`, and it is the base
layout's function. The ECO changes that function in two places, as the
patch `eco/rtl.patch`, which make applies to a copy in the build folder.
A CONFIG write to register 10 sets `encode_disable`, whose bit 0 bars the
two-sector delta encoding (D2) and bit 1 the four-sector one (D4) for new
encodings (interface specification, section 3.4). The read queue takes a
DRAM beat into its flop stage as its last macro read lands, and since
release 1.5 raises `dram_rdata_ready` only while its macro is empty or in
the cycle in which the read of its last unread beat issues (block
specification, section 6). The base layout keeps the released read queue,
whose tile reads of D2 and D4 tiles fall below one sector a cycle. The
pins, pin order, outline, macros, supply pins and the LEF view of every
release since 1.1 are release 1.1's, byte for byte.

Release 1.5 builds the base layout with release 1.3's flow (the flow of
commit df91aba), which wrote release 1.3's final DEF and its 13 views
again, byte for byte. The ECO is rebuilt on it with the mended patch; the
patch round keeps the patch's nets below the clock trunk's layers where
they had no wire there (commit df91aba) and sizes its own cells on the
routed layout. The spare cell flow of release 1.4 (`flow/spare_cells.tcl`,
`flow/spare_clusters.tcl`, `flow/place_start.tcl`, `flow/skew_list.tcl`,
`flow/pin_places.txt`, `scripts/spare_plan.py`, `scripts/spare_reach.py`
and `tests/cases/spare_reach_drop_cluster.awk`) stays in the tree outside
the build and CI. It runs at commit fbc6309, with its own Makefile,
settings and block specification section 13 (records
`runs/r30_spare_cells.rst` and `runs/r44_clock_balance.rst`).

## Targets and results

The targets are the specification's, and the locked limits stand in
`signoff/cmc.limits.toml`. The figures in the table below come from
release 1.5's ECO layout (final DEF ed3517d0) in run 51, `make eco-signoff
SIGNOFF_ARGS=--record` in the working build at commit 3a5bc86 with the
views that commit 4c1bbc5 holds, with the
base layout's (final DEF 0ff47982) in brackets where they differ, from
run 51's `make signoff-base SIGNOFF_ARGS=--record` on the same build. The
own checks of each run gave the clock, bus plan, SLVT, utilization, scan
and latency figures, and each run wrote its layout's rows of
`runs/signoff.csv`. The record is `runs/r51_read_queue.rst`, and
`runs/runs.rst` holds the run table.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock | 1.125 GHz (888 ps), one clock | 888 ps | design.json, constraints, `runs/signoff.csv` (run 51) |
| Setup, SS 0.63 V 100 C, OCV 5% (10% on macros), 25 ps uncertainty | slack >= 0 | +17.9 ps (SS; base +18.5), +194.1 ps (TT), +262.7 ps (FF) | sign-off, run 51 |
| Hold, 8 ps uncertainty | slack >= 0 | +12.9 ps (FF; base +13.5), +30.7 ps (SS), +19.6 ps (TT) | sign-off, run 51 |
| Clock insertion delay, every corner, macros included | <= 350 ps | 271.6 ps (SS), 223.2 ps (TT), 198.8 ps (FF) at the latest sink (base 271.2, 222.9, 198.4) | own clock report, run 51 |
| Clock skew, every corner, macros included | <= 80 ps | 39.3 ps (SS), 37.0 ps (TT), 37.3 ps (FF) (base 38.9, 36.6, 36.9) | own clock report, run 51 |
| Port register offset from the mean clock arrival | <= 44.4 ps | 9.9 ps (SS; base 9.7) | sign-off, run 51 |
| Clock slew at the sinks | <= 60 ps | 45.3 ps (TT) | sign-off, run 51 |
| SLVT share of cells | <= 25% | 6.2% | own check, run 51 |
| Utilization, final | at most 55% (floorplan check) | 53.9% (base 53.8%) | own check, run 51 |
| Static IR drop per rail, 2 mW a macro | <= 2% | 1.336% (VDD), 0.987% (VSS; base 0.988%) | sign-off, run 51 |
| Bus plan: stations, 100 um repeater spacing, M4 to M7 | every rule | every rule met, longest unbuffered run 89.9 um | own check, run 51 |
| Metadata-hit READ, `l2_req` to `dram_cmd` | <= 5 cycles | 5 | bench and netlist check, run 51 |
| Compressed read return, `dram_rdata` to `l2_rdata` | <= 6 cycles | 5 | bench and netlist check, run 51 |
| `xbar_in` to `xbar_out` | <= 3 cycles | 3 | bench and netlist check, run 51 |
| Full-tile write throughput at hits | 1.0 sector a cycle | 1.0 | bench `test=workload`, sign-off run 51 |
| Read throughput at hits, 128-cycle round trip | 1.0 sector a cycle | 1.0 (base 0.80, missed: D4 tiles back to back) | bench `test=workload`, sign-off run 51 |
| Die area (fixed outline) | 51,390.0 to 51,390.6 um2 | 51,390.3 um2 | sign-off, run 51 |
| Macro area, 17 macros | 10,606.0 to 10,606.3 um2 | 10,606 um2 | sign-off, run 51 |
| Standard cells | ceiling 100,000 | 72,224 synthesized (patched RTL), 108,843 placed (base 71,712 and 108,458) | sign-off, run 51; unit table in the block specification, section 12.3 |
| Scan | 8 chains, shift at 100 MHz | 8 chains of 2,710 flops shifted on the netlist, shift mode timed | own checks and sign-off, run 51 |
| DRC, LVS | no error beyond a stock block's | none beyond a stock block's, LVS clean | sign-off, run 51 |
| Mutants | 85% of all, 70% of the control draw | 100% of all, 95% of the control draw | sign-off, run 51 |
| Power, workload at TT | - | 141.1 mW (clock tree 14.0, macros 87.7; base 140.9) | sign-off, run 51 |
| ECO: cells moved, added, nets rerouted | 0; within the ECO's estimate (390, 1,500) | 0, 385, 1,330 | frozen check, sign-off run 51 |

## What is closed and what is open

Release 1.5 is the hand-off: the ECO layout in `views/`, with the encode
disable register and the mended read queue, and the base layout in
`views/base/` (release 1.1's function). Run 51, the record runs in the
working build, gave **SIGNOFF PASS** for the ECO layout (`cmc_eco`, 30
checks passed, among them lock, rebuilt and frozen) and SIGNOFF OPEN for
the base layout (`cmc`, 28 passed, open only the read figure below), and
every own check of both layouts passed. Two clean clones of 4c1bbc5
(runs 52 and 53; the later commits change no build input) wrote the same
final DEFs and the same 13 views of each layout, byte for byte, as the
working build. In both clones, fast-forwarded to 670aa89 (run 52) and to
be857a5 after the release commit (run 53), `make signoff
SIGNOFF_ARGS=--release` gave **SIGNOFF PASS** for the ECO layout (31
checks passed, among them lock, rebuilt, record and frozen) and SIGNOFF
FAIL for the base layout, whose only failing item was the listed read
figure, which fails at the release bars (29 passed, the record check among
them), and every own check of both layouts passed. The base layout is
therefore not signed off. The record is `runs/r51_read_queue.rst`,
section 5.

Open:

- The base layout's read throughput at hits is 0.80 sectors a cycle on
  full-tile READs of D4 tiles back to back (0.906 on D2 and D4 tiles in
  turn, 0.971 on a random mix), against one sector a cycle. Its read queue
  is the released RTL, which is frozen; the cause is given in
  `signoff/pending`, the row that holds the base sign-off at SIGNOFF OPEN,
  and in the block specification, section 6. The ECO layout returns 1.0
  on the same rounds.
- The ECO layout's clock skew is 39.3 ps at SS, 0.1 ps over release 1.0's
  39.2 ps (base layout: 38.9 ps). Not traced.
- Beside the floor: the bus plan's longest unbuffered run is 89.9 um on
  both layouts against release 1.0's 89.8 um (every rule of 100 um met),
  and the ECO layout's utilization is 53.9% (its 385 added cells) against
  53.8%.
- VSS drop is 0.987% (release 1.0: 0.884%); the half-pitch VSS strap on
  M5 was not built.
- The trunk's 160 nm rule is routed, but sign-off's extraction prices it as
  a default-width wire, so its delay did not fall.
- One mutant of the control draw, in the metadata bank's miss tag register,
  has no killing test. It is equivalent by argument (run record of run 9,
  section 6); sign-off's equivalence proof of mutants did not decide it.
- The workload's format rounds run at the 128-cycle round trip only
  (`+round_trip` sets another for the whole run), leave the first and last
  128 beats of each round unjudged, and run in the ECO bench's plain
  workload run, not under the `encode_disable` values. The random mix
  found one gap before the mend, so the D2 and D4 round does most of the
  catching.
- Timing and power of the macros rest on their typical-only views.
- Smaller points of the trim round and the patch round are listed in
  `runs/r23_release_1_3.rst`, section 7, and `runs/r26_release_1_3.rst`,
  section 8.

The cell count (71,712 after synthesis of release 1.1's RTL, against the
plan's estimate of 50,000) is a correction of the plan, not a miss: the block
specification, section 12.3, gives the cells of each unit and where they
are.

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
two on the ECO's patched copy of the model and RTL, the flow through
placement with the floorplan check and its fault case, the equivalence check
of the placed netlist, and the early sign-off of the placed layout. The
build scripts have no tests of their own; the port trim plan is judged by
the port register offsets of the runs. Other targets:

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `groute`, `route`, `finish`, `eco`, `final` | one stage of the flow, rerun when its inputs' content changes |
| `make signoff` | rebuilds the base layout to GDS with its views, then the ECO on it with its views (`make signoff-inputs`, one step after the other), and then runs every sign-off check of both layouts in both modes side by side, with the project's own checks on each |
| `make signoff-base` | the part of `make signoff` for the base layout alone |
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
runs 21 and 22 for release 1.2, run 51 for release 1.5). `make signoff`
holds two sign-off sessions at once, which used about 33 GB of memory in
run 21, so two of them do not fit side by side on a machine of 47 GB. The
base layout carries an open item (below), so its sign-off gives SIGNOFF
OPEN and, with `--release`, fails; the target then fails while the ECO
layout's sign-off still runs to its verdict.

The build folder `build/` may be a link to a folder outside the checkout;
the Makefile creates what it needs.
