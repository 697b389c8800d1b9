.. ===========================================================================
.. r20_release_1_2.rst : release 1.2, the encode disable ECO, signed off
.. ===========================================================================

==================================================================
Runs 20 to 22: release 1.2, the encode disable ECO on release 1.1
==================================================================

1. Runs
=======

Release 1.2 is commit a0bb8e9 ("Release 1.2"). It is the functional ECO of
CONFIG register 10, ``encode_disable`` (Berehynia-CMC interface
specification, section 3.4), built by the scripted patch round on release
1.1's final database, with its views. The RTL, bench and model changes are
the patches in ``eco/``, applied to a copy in the build folder. Release 1.1
itself is rebuilt from the locked RTL by the same ``make signoff``. Three
runs judged it.

Run 20 (patch round with held clock wiring)
   Commit dda3cf0, in the working build. ``make eco-layout`` (3 min, 8
   threads) on release 1.1's database, then ``signoff run
   signoff/cmc_eco.toml --only frozen,equiv,placement,routing,drc,
   electrical,timing``, which passed every check that it finished (drc was
   cut off with the session), and ``make eco-views``, which wrote the
   views and ``views/checksums.txt`` of the release commit.

Run 21 (release)
   A clean clone of a0bb8e9 with an empty build folder. ``make signoff
   SIGNOFF_ARGS=--release SIGNOFF_CORES=4 THREADS=8`` rebuilt release 1.1
   from synthesis and the ECO on it, wrote the views of both, and ran every
   sign-off check of both layouts and every own check of both. Section 2
   gives the attempts that came first in the same clone.

Run 22 (record)
   A second clean clone of a0bb8e9 with an empty build folder. ``make
   signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=4 THREADS=8``, which wrote
   ``runs/signoff.csv`` (section 2).

The verdict lines are given below. Runs 21 and 22 rebuilt the same final
DEF of release 1.1 (fa71d283) and of the ECO (dd45af93), and every view of
both layouts equals its committed checksums.

.. code-block:: text

   run 21  make signoff SIGNOFF_ARGS=--release SIGNOFF_CORES=4 THREADS=8   (5,393 s, layouts built before)
           SIGNOFF PASS cmc: 30 passed; not applicable: frozen, antenna, levels, faults
           SIGNOFF PASS cmc_eco: 31 passed; not applicable: antenna, levels, faults
   run 22  make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=4 THREADS=8    (4,780 s, layouts built before)
           SIGNOFF PASS cmc: 29 passed; not applicable: frozen, antenna, levels, faults, record
           SIGNOFF PASS cmc_eco: 30 passed; not applicable: antenna, levels, faults, record

In run 21 the lock check passed for both (``0 of 20 locked files are
missing or changed``), and the record check of ``cmc_eco`` compared its
figures with ``runs/signoff.csv`` of run 19 within their tolerances. The
frozen check of ``cmc_eco`` passed with 0 cells moved. Run 22 changed four
figures of ``cmc_eco`` in ``runs/signoff.csv`` against run 19's: setup
slack 11.103 to 10.952 ps, hold slack 11.711 to 11.704 ps, power 142.045 to
142.063 mW, wire length 1.35127e+06 to 1.35124e+06 um. The ``cmc`` rows are
unchanged.

2. How runs 21 and 22 were run
==============================

Three attempts came before the runs that gave the verdicts, and each left
something in the project.

- The first clean clones (at the first "Release 1.2" commit, b2b63f5 and
  before it 59c45c0) stopped: the views' rules named the released
  database, which no rule made (fixed in 5b8740f), and then ``make
  signoff``, which runs the two sign-offs under ``make -j2``, handed its
  job slots down to the flow's own make. The flow's steps name no
  prerequisites of one another, so the fill step started before the
  detailed route had written its database. The flow's make now always runs
  with ``-j1``, and ``make signoff`` builds both layouts and their views one
  step after the other (``signoff-inputs``) before the two sign-offs run
  side by side (commit 43c2237). The release commit was made again on top.
- The two clean clones of a0bb8e9 then ran ``make signoff`` side by side,
  which put four sign-off sessions on the machine at once. Each session
  holds about 9.5 GB in its main process and about 2 GB in each timing
  session; the kernel stopped three of the four for want of memory (47 GB).
  The builds of both clones were complete up to the sign-off: release 1.1's
  final DEF was fa71d283 in both, equal to release 1.1's, and the ECO's
  final DEF dd45af93 in both.
- The clones stood in a folder beside none of the locked files, so the lock
  check was not applicable. They were moved beside the locked files, which
  changed the absolute paths in the ECO round's input stamp (its start
  database is named by an absolute path), so the ECO round, its GDS merge
  and its views ran again in both. They gave the same final DEF and GDS as
  before, and every view equal to ``views/checksums.txt``.

Run 21 is ``make signoff SIGNOFF_ARGS=--release`` run again in the first
clone after these steps. Release 1.1's flow and views were up to date and
did not run again; the ECO round and its views ran again for the path
change. Run 22 is ``make signoff-inputs`` followed by ``make signoff
SIGNOFF_ARGS=--record`` in the second clone, started once run 21's two
sign-off sessions had ended, so that no more than two ran at once.

3. The patch round and its held clock wiring
============================================

The patch round is the one of runs 17 to 19 (``flow/eco_patch.tcl``). Run
19 failed routing on three non-rectangular M7 shapes of the trunk net
``clock_gate_slice_5_net``, which the detailed router had ripped up and
rerouted as a neighbour of a touched net; a wire type or a dont_touch flag
does not stop it. Each clock net that the patch does not touch (2,723) now
has its wire detached for the detailed route and its shapes given as
special wires, which the router keeps as obstacles and never reroutes.
After the route the special wires go and the kept wire is attached again;
the round stops (FLW-0997) if the router wired a held net. A round trip on
release 1.1's database, without a route between, writes a DEF equal to the
start.

The round's log of run 21 gives the following lines of its own, the same in
runs 20, 21 and 22. The detailed route left no violation.

.. code-block:: text

   [INFO FLW-0989] 1090 released nets and 648 registers compared, 6 nets differ
   [INFO FLW-0969] 347 cells added, 58 pins of kept cells moved (28 more on clock gate clones), ...
   [INFO FLW-0972] u_cfg.disable_register\[0\]$_DFFE_PP_ clocked from leaf clknet_leaf_8_clock_tap_4_net, ...
   [INFO FLW-0972] u_cfg.disable_register\[1\]$_DFFE_PP_ clocked from leaf clknet_leaf_23_clock_tap_5_net, ...
   [INFO FLW-0973] u_cfg.disable_register\[0\]$_DFFE_PP_ stitched into chain 6 ahead of u_bank0.plru\[99\]\[0\]$_DFFE_PP_
   [INFO FLW-0973] u_cfg.disable_register\[1\]$_DFFE_PP_ stitched into chain 7 ahead of u_dram_port.tag_store\[66\]\[3\]$_DFFE_PP_
   [INFO FLW-0991] repair of the patch added 17 cells
   [INFO FLW-0974] 1010 nets touched by the patch
   [INFO FLW-0996] 2723 untouched clock nets held as special wiring during the route
   [INFO FLW-0992] round 2: 9 cells on late paths made SLVT, worst slack -2.73 ps
   [INFO FLW-0993] 134 cells made SLVT on the routed layout, 129 of them kept cells
   [INFO FLW-0975] cells: 360 added, 0 removed, 129 resized, 0 moved, fill aside

The round's own timing of its extracted layout reads -2.73 ps at SS, 13.7 ps
below sign-off's +10.95 ps. On release 1.1 itself the flow's final
report read -2.09 ps against sign-off's +10.94 ps (record of runs 17 to 19,
section 3), so the offset lies in the flow's extraction, not in the patch.

4. Frozen figures
=================

The frozen check of sign-off run 21 compared the ECO's final DEF with
release 1.1's (fa71d283) and passed: pins, pin order, outline and placement
have 0 changes. Its figures and the ECO's goals (``signoff/cmc_eco.toml``,
which gives the reason for each estimate) are given in the following table.

====================  ==========  ===========================================
Figure                Run 21      Goal
====================  ==========  ===========================================
Cells moved           0           at most 0
Cells added           360         at most 390 (331 of the patch, copies,
                                  load and repair buffers)
Cells removed         0           -
Cells resized         129         - (kept cells given their SLVT twin)
Nets rerouted         1,339       at most 1,500 (1,010 touched, neighbours)
====================  ==========  ===========================================

Run 19 rerouted 1,272 nets. The held clock wiring is the only change of
the round since run 19, so it made the router take 67 more nets aside.

5. Before and after
===================

Sign-off run 21 signed off release 1.1 (``cmc``) and the ECO (``cmc_eco``)
side by side, so both columns of the following table come from one run.
The clock rows come from the own clock report of run 21 on each layout.

=========================================  ========================  ========================
Figure                                     Release 1.1               Release 1.2
=========================================  ========================  ========================
Setup slack, func, SS / TT / FF (ps)       +10.94 / +202.6 / +268.0  +10.95 / +202.1 / +267.9
Hold slack, func, SS / TT / FF (ps)        +29.6 / +20.4 / +11.71    +29.4 / +19.7 / +11.70
Setup slack, shift, SS (ps)                +5,558.2                  +5,555.5
Mean clock arrival, SS / TT / FF (ps)      256.4 / 207.2 / 181.5     257.5 / 208.2 / 182.4
Latest sink, SS / TT / FF (ps)             268.8 / 219.5 / 196.1     268.9 / 221.8 / 198.3
Clock skew, SS / TT / FF (ps)              35.9 / 33.1 / 34.5        36.0 / 35.4 / 36.7
Port register skew, sign-off (ps)          13.6 (FF)                 14.9 (FF)
Clock slew at the sinks, TT (ps)           42.9                      42.9
Clock sinks                                21,695                    21,697
Static drop, VDD / VSS                     1.336% / 0.985%           1.336% / 0.985%
Power on the workload, TT (mW)             142.0 (clock tree 14.3)   142.1 (clock tree 14.3)
Logic cells placed                         108,478                   108,838
SLVT share                                 6.3%                      6.4%
Utilization                                53.8%                     53.9%
Synthesized cells                          71,712                    71,913 (patched RTL)
Wire length (um)                           1,342,687                 1,351,241
Scan chains                                6 of 2,710, 2 of 2,709    8 of 2,710
Bus plan, longest unbuffered run (um)      89.9                      89.9
Mutants, all / control                     30 of 30 / 19 of 20       30 of 30 / 19 of 20
=========================================  ========================  ========================

Setup and hold at their worst corners are unchanged to 0.01 ps. The clock
moved more than the two new sinks explain: the mean arrival rose by 0.9 to
1.1 ps, and the port registers' arrivals at SS by 0.84 ps on average and
2.8 ps at most, most in ``u_rq`` (2.5 ps), ``u_packer`` (2.4 ps) and
``u_dram_port`` (1.3 ps), the east half where the patch's cells and wires
lie (``doc/images/cmc_eco_added.png``). Kept clock wires were not rerouted,
so the likely cause is the coupling of the new and rerouted signal wires
beside them; it was not traced further. The port register skew rose by 1.3
ps to 14.9 ps, within its 44.4 ps limit but further below release 1.0's
10.9 ps.

6. Checksums
============

``views/checksums.txt`` was written by ``make eco-views`` in run 20. Every
view that runs 21 and 22 rebuilt equals it (``PASS 13 views equal the
committed checksums``), and the final DEF of the ECO was dd45af93 in all
three builds. The SHA-256 of every view of release 1.2 is given below.

.. code-block:: text

   4e6222dcfa35cb6249542872c655030b2e0e6642d744308c4701e88d8d186a64  cmc.gds
   33bfa2aa307f0ec2f1206f0ce10b063722a786f365728d4356c346f821c6bf35  cmc.lef
   0dfb81e64a3b4ad40e41ac08cf381f6da766c543a2550e0afb188ed5690c7cd6  cmc_ss.lib
   6fae198b7e51acdebea86568231cd9aad98a037314a29faf966f82a901493bac  cmc_tt.lib
   a3ef0e360c69712c7aa5a16965d51bcee853dfedeb3c32a8b6d1754a2171a360  cmc_ff.lib
   2550e64751a7ee359071ace85a3380f4adc01161dbf632debb747977836e53ab  cmc.v
   f9d2da41921790f7df4063de0c73ff13f57de28bfad8d9b006a40c148971805f  cmc_ss.spef
   f9d2da41921790f7df4063de0c73ff13f57de28bfad8d9b006a40c148971805f  cmc_tt.spef
   f9d2da41921790f7df4063de0c73ff13f57de28bfad8d9b006a40c148971805f  cmc_ff.spef
   b05fc3b4735cadbb08b00a6a6bf05793fd4e381f84c898d16584a0b11d9fb01a  cmc_func.sdc
   2053541e78fecb808f5068b024bad4e7054519d3e7a4d8d99da2dd770e78c2a6  cmc_shift.sdc
   48b7f68838f883acec8ff14111e179b66567291bf2e0fa4773fe691e94b4deb4  cmc_pins.txt
   c5d1c2b150e3e69c30d00cf4ccca81bd153db709bf884aff7f03921e09315ed7  bus_plan.rst

Release 1.1's views, rebuilt by the same runs, equal ``views/release_1_1``
(final DEF fa71d283950d600a8079c21167882a2567107a53b82af5fe483681b70e09a28e).
The LEF and pin order of the two releases are byte for byte equal.

7. Own checks
=============

Every own check of ``make signoff`` passed on both layouts in run 21, and
again in run 22. The figures of run 21 on the ECO layout are given in the
following table; run 22 gave the same.

=====================================  ==========================================
Check                                  Release 1.2 (ECO layout), run 21
=====================================  ==========================================
Clock report, SS, TT and FF            insertion 268.9 / 221.8 / 198.3 ps (at
                                       most 350), skew 36.0 / 35.4 / 36.7 ps (at
                                       most 80)
Floorplan                              all rules; 8 chains of 2,710, 21,680 of
                                       21,680 scan flops stitched
Bus plan                               all rules, longest unbuffered run 89.9 um
SLVT share                             6.4% (at most 25%)
Utilization                            53.9% (at most 55%)
Netlist latencies                      3, 5 and 5 cycles
Scan shift                             8 chains, 256 bits each, 2,966 cycles,
                                       none inverting
Four-state run (patched RTL)           control outputs known from cycle 6
Views: pins, timing, latency, repeat   1,759 signal pins agree; models within 1
                                       and 3 ps; 3, 5, 5 cycles; 13 of 13 views
                                       equal
=====================================  ==========================================

The fault cases of the register guard of the patch round were run once on
release 1.1's database of run 21's first clone (``make eco-guard-fault``,
commit ea2fa8d, 16 s). An inverter put before the D pin of
``u_rq.u_queue.flop_count[2]`` stopped the round with FLW-0987 (register
stored inverted), and that pin tied to the next state of another register
stopped it with FLW-0988. Both guards had not been seen to fail before.

8. Not run and weak points
==========================

- The runs were not side by side as planned: two ``make signoff`` runs at
  once hold four sign-off sessions, which need more than the machine's 47
  GB (section 2). About 33 GB was in use during run 21's two sign-off
  sessions.
- The ECO round's input stamp names its start database by an absolute path,
  so moving a build reruns the round (section 2). The rerun gave the same
  layout; the stamp was not changed.
- The guard that stops the round when the router wired a held clock net
  (FLW-0997) has not been seen to fail.
- The rise of the clock arrivals near the patch (section 5) was not traced
  to its cause.
- The 64-pattern signatures find a released net of another function only
  where the patterns tell the two apart; sign-off's equivalence check, which
  passed in runs 21 and 22, is the proof.
- Mutant 90 of the control draw survives, as in every run since run 9. Its
  argument of equivalence stands in the record of run 9; sign-off's
  equivalence proof of the mutants ran for its 20 s and did not decide it.
- The threshold swaps resize kept cells (129), which the frozen check allows
  and counts.
- Timing and power of the macros rest on their typical-only views.
- The margins that release 1.1 lost against release 1.0 (setup at SS, hold
  at FF, port register skew, VSS drop) were not won back, and the ECO lost
  1.3 ps more of port register skew.
