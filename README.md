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

The picture is the routed layout (448 by 112 um core) of release 1.3's ECO
layout, final DEF 66f2481d, drawn by `flow/draw_layout.tcl` (`make
eco-picture`) from the working build of run 26 and reduced to 1200 pixels
and 64 colours. Supply wires are left out. The second picture shows
the macros and, highlighted, the 357 cells that the encode disable ECO added
to the new base layout.

![Cells added by the ECO](doc/images/cmc_eco_added.png)

The third picture shows the 42 spare cell clusters of release 1.4, which is
in progress, highlighted on the final base layout of run 41 (commit
c1aa29d, final DEF 5acb25ae, drawn by `make spare-picture`), a layout that
misses setup and was not signed off. No cluster stands in the grey
station columns.

![Spare cell clusters](doc/images/cmc_spares.png)

## Releases

| Release | Commit | Layout | What it is |
|---|---|---|---|
| 1.3 | de98afb | base final DEF 0ff47982, ECO final DEF 66f2481d | release 1.1's flow with new eco rounds (larger setup and hold margins, a port register trim round), which wins back release 1.0's margins, and the encode disable ECO rebuilt on it with its patch sized on the routed layout; the views in `views/base/` and `views/`. Signed off with `--release` from clean checkouts (runs 27 and 29), rebuilt byte for byte by four builds |
| 1.2 | a0bb8e9 | final DEF dd45af93 | release 1.1 with the encode disable ECO: CONFIG register 10, `encode_disable`, built as a scripted patch on release 1.1's final database |
| 1.1 | 1cefa79 | final DEF fa71d283 | clock tree, supply grid and repeatable views |
| 1.0 | ed4de2f | final DEF 4206848c | first signed-off layout |

Release 1.2 changes the function at one register: a CONFIG write to register
10 sets `encode_disable`, whose bit 0 bars the two-sector delta encoding (D2)
and bit 1 the four-sector one (D4) for new encodings (interface
specification, section 3.4). The pins, pin order, outline, macros, supply
pins and the LEF view are those of release 1.1. Release 1.3 keeps
all of that and the same function; it changes only the eco rounds at the
end of the base flow (block specification, section 10; run record
`runs/r23_release_1_3.rst`), and the ECO is rebuilt on the new base, with
the patch's own cells sized on the routed layout (`runs/r26_release_1_3.rst`). Its
views hold other Liberty and constraints files; the LEF and pin order are
byte for byte release 1.1's.

## Targets and results

The targets are the specification's, and the locked limits stand in
`signoff/cmc.limits.toml`. The figures in the table below come from
release 1.3's ECO layout (commit 553cbee, final DEF 66f2481d) in run 26,
`make eco-signoff SIGNOFF_ARGS=--record` in the working build, with the
base layout's (final DEF 0ff47982, the same at commits 4b024b0 and 553cbee)
in brackets where they differ, from run 25, `make signoff
SIGNOFF_ARGS=--record` in the working build. The own checks of each run
gave the clock, bus plan, SLVT, utilization, scan and latency figures, and
each run wrote its layout's rows of `runs/signoff.csv`. The records are
`runs/r23_release_1_3.rst` (runs 23 to 25) and `runs/r26_release_1_3.rst`
(run 26); release 1.2's figures and its record `runs/r20_release_1_2.rst`
stand beside them there.
`runs/runs.rst` holds the run table.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock | 1.125 GHz (888 ps), one clock | 888 ps | design.json, constraints, `runs/signoff.csv` (runs 25 and 26) |
| Setup, SS 0.63 V 100 C, OCV 5% (10% on macros), 25 ps uncertainty | slack >= 0 | +14.2 ps (SS; base +18.5), +196.0 ps (TT), +262.9 ps (FF) | sign-off runs 25 and 26 |
| Hold, 8 ps uncertainty | slack >= 0 | +12.9 ps (FF; base +13.5), +30.7 ps (SS), +19.6 ps (TT) | sign-off runs 25 and 26 |
| Clock insertion delay, every corner, macros included | <= 350 ps | 273.0 ps (SS), 224.5 ps (TT), 200.0 ps (FF) at the latest sink (base 271.2, 222.9, 198.4) | own clock report, runs 25 and 26 |
| Clock skew, every corner, macros included | <= 80 ps | 40.7 ps (SS), 38.3 ps (TT), 38.5 ps (FF) (base 38.9, 36.6, 36.9) | own clock report, runs 25 and 26 |
| Port register offset from the mean clock arrival | <= 44.4 ps | 10.4 ps (FF; base 9.7) | sign-off runs 25 and 26 |
| Clock slew at the sinks | <= 60 ps | 45.3 ps (TT) | sign-off runs 25 and 26 |
| SLVT share of cells | <= 25% | 6.2% (base) | own check, runs 25 and 26 |
| Utilization, final | at most 55% (floorplan check) | 53.9% (base 53.8%) | own check, runs 25 and 26 |
| Static IR drop per rail, 2 mW a macro | <= 2% | 1.336% (VDD), 0.985% (VSS) | sign-off runs 25 and 26 |
| Bus plan: stations, 100 um repeater spacing, M4 to M7 | every rule | every rule met, longest unbuffered run 89.9 um | own check, runs 25 and 26 |
| Metadata-hit READ, `l2_req` to `dram_cmd` | <= 5 cycles | 5 | bench and netlist check, runs 25 and 26 |
| Compressed read return, `dram_rdata` to `l2_rdata` | <= 6 cycles | 5 | bench and netlist check, runs 25 and 26 |
| `xbar_in` to `xbar_out` | <= 3 cycles | 3 | bench and netlist check, runs 25 and 26 |
| Full-tile write throughput at hits | 1.0 sector a cycle | 1.0 | bench `test=workload`, sign-off runs 25 and 26 |
| Read throughput at hits, 128-cycle round trip | 1.0 sector a cycle | 1.0 | bench `test=workload`, sign-off runs 25 and 26 |
| Die area (fixed outline) | 51,390.0 to 51,390.6 um2 | 51,390.3 um2 | sign-off runs 25 and 26 |
| Macro area, 17 macros | 10,606.0 to 10,606.3 um2 | 10,606 um2 | sign-off runs 25 and 26 |
| Standard cells | ceiling 100,000 | 71,913 synthesized (patched RTL), 108,815 placed (base 71,712 and 108,458) | sign-off runs 25 and 26; unit table in the block specification, section 12.3 |
| Scan | 8 chains, shift at 100 MHz | 8 chains of 2,710 flops shifted on the netlist, shift mode timed | own checks and sign-off, runs 25 and 26 |
| DRC, LVS | no error beyond a stock block's | none beyond a stock block's, LVS clean | sign-off runs 25 and 26 |
| Mutants | 85% of all, 70% of the control draw | 100% of all, 95% of the control draw | sign-off runs 25 and 26 |
| Power, workload at TT | - | 141.9 mW (clock tree 14.1, macros 87.7) | sign-off runs 25 and 26 |
| ECO: cells moved, added, nets rerouted | 0; within the ECO's estimate (390, 1,500) | 0, 357, 1,296 | frozen check, sign-off run 26 |

## What is closed and what is open

Release 1.3 (commit de98afb; base final DEF 0ff47982, ECO final DEF
66f2481d) is the signed-off release and the hand-off; its views are those
in `views/` (ECO layout, with the encode disable function) and
`views/base/` (release 1.1's function). `make signoff
SIGNOFF_ARGS=--release` gave **SIGNOFF PASS** for both layouts in two
clones (runs 27 and 29; `cmc` 30 checks passed, `cmc_eco` 31, among them
the lock, rebuilt, record and frozen checks), and every own check of both
layouts passed. Run 29 is a clean clone of the release commit; runs 27
and 28 are clones of the commit before it, which changes no build input.
The working build and the three clones wrote the same final DEFs and the
same 13 views of each layout, GDS and SPEF included, equal to the
committed checksums (record `runs/r26_release_1_3.rst`, section 7).
`runs/signoff.csv` holds run 25's `--record` figures of the base layout
and run 26's of the ECO layout; both release runs compared within their
tolerances.

The base layout keeps every figure of release 1.0's floor that release 1.1
had lost: setup at SS +18.5 ps (floor +13.4), hold at FF +13.5 ps
(+12.1), port register offset 9.7 ps (10.9), with skew 38.9 ps (39.2),
insertion delay 271.2 ps (287.0), clock slew at TT 45.3 ps and VDD drop
1.336% (1.555%). The ECO layout, with the patch's own cells sized on the
routed layout, keeps setup at SS +14.2 ps and hold at FF +12.9 ps
(release 1.2: +11.0 and +11.7).

Release 1.2 (commit a0bb8e9) and its record `runs/r20_release_1_2.rst`
stay as they were.

Release 1.4, release 1.3 with spare cell clusters for metal-only changes
and the ECO rebuilt on it, is in progress and not signed off. Since release
1.3, main carries the clusters in the flow (block specification, section
13; commit c1aa29d), their reach check in `make ci` and the own checks, the
patch round's nets kept below the clock trunk's layers (commit df91aba),
changes of the clock rounds against the insertion delay, skew and setup
that the clusters had cost (commits e2e9c42 to a68d92d, record
`runs/r44_clock_balance.rst`), and the pins at their locked places from a
table (commit 0826873). The layout views in `views/` and all figures in the
table above remain release 1.3's.

Open:

- Release 1.4 is not made. Its clean builds of a68d92d (runs 48 and 49)
  wrote the same layouts and views twice, but 578 pins of the west and
  east edges stood up to 0.288 um from their locked places: the pin placer
  had followed the cell placement, which the clusters changed (run 41
  already had it). Commit 0826873 places every pin from the locked table.
  On the moved-pin layout the base read +10.5 ps of setup at SS (floor
  +18.5), +10.1 ps of hold at FF (floor +13.5), 41.5 ps of skew (floor
  38.9) and 265.3 ps of insertion delay (floor 271.2); the ECO on it added
  356 cells, moved none, and passed slack and frozen.
- The first build with the pins at their locked places (run 50, a clean
  clone of 0826873, its LEF and pin order view byte for byte release
  1.3's) passed sign-off's slack check at +17.5 ps of setup at SS (floor
  +18.5 ps) and +13.5 ps of hold at FF (floor +13.5 ps), with 270.2 ps of
  insertion delay (floor 271.2 ps) and 9.6 ps of port register offset
  (floor 9.7 ps) in the own clock report. Its skew at SS is 57.3 ps (floor
  38.9 ps), set by one SRAM clock pin, `u_bank0.u_state0.u_macro`, 41 ps
  after the mean arrival; not traced. The ECO on it added 363 cells, moved
  none, and passed sign-off's slack and frozen checks at +17.7 ps of setup
  (ECO floor +14.2 ps) and +13.5 ps of hold (ECO floor +12.9 ps). No other
  check and no release run was made on either layout.
- Global routing reads up to 68 ps of setup miss on the layouts with
  spare cells, and the route gate's floor is now 70 ps (commit 2ddf47f);
  the eco rounds then left no miss in run 50.
- The ECO layout's clock skew is 40.7 ps at SS, 1.5 ps over release 1.0's
  39.2 ps (base layout: 38.9 ps): a scan stitch wire of the patch runs
  43 um beside the east trunk and adds 2.0 fF to it
  (`runs/r26_release_1_3.rst`, section 3). With the patch's nets kept
  below M6 (commit df91aba) the ECO rebuilt on release 1.3's base read
  40.1 ps in sign-off's clock check; that layout is not released.
- Beside the floor: the bus plan's longest unbuffered run is 89.9 um on
  both layouts against release 1.0's 89.8 um (every rule of 100 um met),
  and the ECO layout's utilization is 53.9% (its 357 added cells) against
  53.8%.
- VSS drop stays 0.985% (release 1.0: 0.884%); the half-pitch VSS strap on
  M5 was not built.
- The trunk's 160 nm rule is routed, but sign-off's extraction prices it as
  a default-width wire, so its delay did not fall.
- One mutant of the control draw, in the metadata bank's miss tag register,
  has no killing test. It is equivalent by argument (run record of run 9,
  section 6); sign-off's equivalence proof of mutants did not decide it.
- Timing and power of the macros rest on their typical-only views.
- Smaller points of the trim round and the patch round are listed in
  `runs/r23_release_1_3.rst`, section 7, and `runs/r26_release_1_3.rst`,
  section 8.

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
two on the ECO's patched copy of the model and RTL, the flow through
placement with the floorplan check, the spare cells' reach check and their
fault cases, the equivalence check of the placed netlist, and the early
sign-off of the placed layout. The build scripts have no tests of their own;
the port trim plan is judged by the port register offsets of the runs.
Other targets:

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `groute`, `route`, `finish`, `eco`, `final` | one stage of the flow, rerun when its inputs' content changes |
| `make signoff` | rebuilds the base layout to GDS with its views, then the encode disable ECO on it with its views (`make signoff-inputs`, one step after the other), and then runs every sign-off check of both layouts in both modes side by side, with the project's own checks on each |
| `make signoff-base` | the part of `make signoff` for the base layout alone |
| `make signoff-quick` | slack and electrical checks of the layout as it stands |
| `make own-checks` | clock insertion and skew, floorplan, bus plan, SLVT share, utilization, netlist latencies, scan shift, four-state simulation, the spare cells' reach on the placed and final layouts, and the views' checks |
| `make spare-reach`, `spare-reach-placed` | the spare cell clusters' mix, ties, use and reach on the final layout, or on the placed one with the fault case (a copy without one cluster) |
| `make spare-picture` | the final layout with the spare cells highlighted |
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
