.. ===========================================================================
.. r26_release_1_3.rst : release 1.3, the ECO's setup margin won back
.. ===========================================================================

================================================================
Runs 26 to 29: release 1.3, the patch sized on the routed layout
================================================================

1. Runs
=======

Release 1.3 is the base layout of run 25 (release 1.1's function, on the
eco rounds of the block specification, section 10) and the encode disable
ECO built on it. Run 25 left the ECO layout at +0.4 ps of setup at SS
(record of runs 23 to 25, section 3). Only the ECO's patch round changed
since (commit 553cbee); the base flow, its inputs and its layout are run
25's, and its final DEF is again 0ff47982.

Run 26 (ECO layout with routed sizing)
   Commit 553cbee in the working build. ``make eco-layout`` (8 threads, 6
   minutes), ``make eco-views``, then ``signoff run signoff/cmc_eco.toml
   --only slack,clocks,frozen`` (stopped by hand after slack and frozen had
   passed, since the full run came next) and ``make eco-signoff
   SIGNOFF_ARGS=--record SIGNOFF_CORES=4`` with the new views copied into
   ``views/``. The base layout was not signed off again: its DEF, GDS and
   views are run 25's, byte for byte, and ``runs/signoff.csv`` keeps run
   25's rows for ``cmc``.

The release runs from clean checkouts (runs 27 and 29) and the second
clean builds of the release commit (runs 28 and 29) are recorded in
section 7.

2. Change: sizing of the patch on the routed layout
===================================================

The worst path of run 25's ECO layout ran from ``u_expander.credit_count[2]``
through seven kept gates and 14 of the patch's gates to
``u_rq.u_queue.macro_unread[6]``; its launch clock arrives 50 ps after its
capture clock (``clock_tap_4`` has two delay buffers, ``clock_tap_5`` one).
The patch round repairs setup at placement, where its estimate read the
kept logic up to 77 ps worse than routed (``u_l2_port.unissued`` at
-59 ps), and then gives the cells of late routed paths their SLVT twins.
The swaps stopped at -17.9 ps on the round's own timing, since every cell
of the path was SLVT already.

``flow/eco_patch.tcl`` now sizes the patch's own cells on the extracted
wires after the swaps, while the worst slack is under
``ECO_ROUTED_SETUP_MARGIN`` (2 ps): setup repair with every kept cell and
net untouchable, and with no buffers, no buffer removal, no pin swaps, no
rebuilt logic and no change to the clock tree. The resized cells are
legalized among locked neighbours, their nets are routed again with the
untouched clock wiring held as special wiring (the same two procedures
serve both routes), and the layout is extracted again. A cell that the
repair would add or remove stops the round (FLW-1021, FLW-1022).

.. code-block:: text

   [INFO FLW-0992] round 0: 25 cells on late paths made SLVT, worst slack -17.92 ps
   [INFO FLW-0992] round 1: 10 cells on late paths made SLVT, worst slack -17.92 ps
   [INFO FLW-0993] 35 cells made SLVT on the routed layout, 31 of them kept cells
   [INFO FLW-1023] routed sizing: 6 patch cells resized, 2 given another threshold
   [INFO FLW-1024] 18 nets of resized patch cells routed again
   [INFO FLW-1025] worst slack after routed sizing -2.69 ps
   [INFO FLW-0975] cells: 357 added, 0 removed, 31 resized, 0 moved, fill aside

The flow's final report of the round read -3.22 ps (run 25: -18.54 ps);
sign-off read the same path at +14.2 ps. The detailed route of the
resized cells' nets ended with no violation.

==============================  ============  ============
Figure (ECO layout, sign-off)   Run 25        Run 26
==============================  ============  ============
Setup slack, func SS            +0.4 ps       +14.2 ps
Setup slack, func TT            +194.7 ps     +196.0 ps
Setup slack, func FF            +264.5 ps     +262.9 ps
Hold slack, func FF             +12.3 ps      +12.9 ps
Hold slack, func SS             +30.7 ps      +30.7 ps
Port register offset            10.5 ps       10.4 ps
Clock skew                      40.7 ps       40.7 ps
Clock slew, TT                  45.3 ps       45.3 ps
Static drop, VDD                1.336%        1.336%
Power, workload at TT           141.9 mW      141.9 mW
Cells added, resized, moved     357, 31, 0    357, 31, 0
Nets rerouted                   1,280         1,296
==============================  ============  ============

3. The ECO's clock skew
=======================

The ECO layout's skew stays 40.7 ps at SS, 1.5 ps over release 1.0's
39.2 ps, and 1.8 ps over the base layout's 38.9 ps. The earliest and the
latest sink are those of the base layout (``u_station_write.g_skid.main_data[88]``
and ``u_packer.g_row[1].data[79]``). A stage table of the latest sink on
the ECO layout (``flow/clock_stages.tcl`` on the own clock report's
parasitics, run by hand) differs from the base layout's in one stage: the
wire of the east gate root, ``clock_gate_east_net``, takes 70.6 ps against
69.1 ps. Its wiring in the two final DEFs is the same line for line; its
capacitance in the extracted parasitics rose from 39.13 to 40.09 fF, of
which 2.01 fF is coupling to net ``_020473_``, which had none before.

``_020473_`` is the output of ``u_dram_port.tag_store[66][1]``, which now
also feeds the scan input of the new flop ``u_cfg.disable_register[1]``.
The patch round puts a new flop on a shortest scan chain, so that chain
lengths still differ by one flop at most, ahead of that chain's flop
nearest to it. The two shortest chains, 6 and 7, lie in the east of the
core, and the new flops stand at x = 276 and 281 um beside the logic that
they join; the nearest flop of chain 7 stands at x = 359 um. The stitch
wire runs 43 um on M6 beside the east trunk's M6 run (0.22 um from its
edge). The trunk is held during the ECO's route, and no rule keeps a new
wire from running beside it.

This was found after run 26 was signed off and is not fixed. A fix would
keep the ECO's new wires off the trunk's tracks while it is routed, or
place the new flops nearer their chain; either changes the ECO layout.

4. Figures against the floor
============================

Release 1.0's figures are the floor. The base layout is run 25's; the ECO
layout is run 26's (sign-off ``--record`` and the own checks of the same
``make eco-signoff``).

=================================  ===========  ============  ============  =====
Figure                             Release 1.0  Base (r25)    ECO (r26)     Kept
=================================  ===========  ============  ============  =====
Setup slack, func SS               +13.4 ps     +18.5 ps      +14.2 ps      both
Hold slack, func FF                +12.1 ps     +13.5 ps      +12.9 ps      both
Static drop, VDD                   1.555%       1.336%        1.336%        both
Port register offset (sign-off)    10.9 ps      9.7 ps        10.4 ps       both
Insertion delay, SS (own report)   287.0 ps     271.2 ps      273.0 ps      both
Clock skew (sign-off)              39.2 ps      38.9 ps       40.7 ps       base
Clock slew, TT (sign-off)          58.7 ps      45.3 ps       45.3 ps       both
Utilization (own check)            53.8%        53.8%         53.9%         base
Bus plan (own check)               every rule,  every rule,   every rule,   see the
                                   89.8 um      89.9 um       89.9 um       record of run 25
=================================  ===========  ============  ============  =====

The ECO adds 357 cells in free sites, so its utilization is 0.1 point over
the base layout's; release 1.2's ECO did the same on release 1.1.

5. Ten worst setup endpoints at SS
==================================

The ten worst setup endpoints of the base layout at SS are those of the
record of runs 23 to 25, section 5: the same layout. The ECO layout's are
given in the following table (``flow/worst_endpoints.tcl``, OpenSTA on the
own clock report's extracted parasitics of run 26, the SS corner with the
constraints' derates and uncertainty, run by hand).

=============================================  ========  ============================================
Endpoint                                       Slack     Class
=============================================  ========  ============================================
``u_rq.u_queue.macro_unread[6]``               +14.18    expander credit count through the patch's
                                                         encode logic to the read queue's macro flag
``u_l2_port.unissued``                         +17.89    L2 port request entries to the issue state
``u_l2_port.issue_select[4]``                  +19.78    L2 port request entries to the issue select
``u_l2_port.issue_pointer[0]``                 +19.90    L2 port request entries to the issue pointer
``u_l2_port.issue_select[1]``                  +20.01    same
``u_l2_port.issue_pointer[1]``                 +20.04    same
``u_l2_port.issue_select[5]``                  +20.07    same
``u_l2_port.issue_select[2]``                  +20.17    same
``u_l2_port.issue_select[0]``                  +20.36    same
``u_l2_port.issue_select[3]``                  +20.55    same
=============================================  ========  ============================================

The patch's path leads; the L2 port's issue paths, which lead on the base
layout (+18.45 to +21.12 ps), read 0.56 to 0.63 ps less on the ECO layout.

6. Sign-off of run 26
=====================

``make eco-signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=4`` in the working
build of commit 553cbee, with the views of the new ECO layout in
``views/``, gave the following verdict and renewed the ``cmc_eco`` rows of
``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS cmc_eco: 30 passed; not applicable: antenna, levels, faults, record

The frozen check passed with 0 cells moved, 357 added, 0 removed, 31
resized and 1,296 nets rerouted, within its goals (390 and 1,500). The
``cmc_eco`` rows of ``runs/signoff.csv`` changed in three figures: setup
slack 0.000379 to 0.014183 ns, hold slack 0.012282 to 0.012863 ns and cell
area 16,214.7 to 16,215.1 um2.

Every own check of the ECO layout passed: the clock report at SS, TT and
FF (insertion 273.0, 224.5 and 200.0 ps, skew 40.7, 38.3 and 38.5 ps), the
floorplan check, the bus plan (longest unbuffered run 89.9 um), the SLVT
share, utilization (53.9%), the netlist latencies (5, 5 and 3 cycles),
scan shift through the 8 chains of 2,710 flops, the four-state run, and
the views' checks (pins, Liberty models against the netlist, latency, and
the checksums of ``views/``).

7. Release run and second build
===============================

The release commit is de98afb ("Release 1.3"). It holds the views of run
26 in ``views/`` and of run 25 in ``views/base/``, and the renewed
``runs/signoff.csv``. Three clones beside the locked files, each with an
empty build folder, built and judged it after it was made. Each ran ``make
signoff-inputs THREADS=8``, which builds both layouts from synthesis and
writes their views, and two clones ran side by side at a time.

Clones A and B (runs 27 and 28)
   Clean clones of 553cbee, the commit before the release commit, started
   while run 26 was signed off (73 and 72 minutes). The release commit
   changes no input of the build (only ``runs/``, ``views/``, the pictures
   and documents), so both were then fast-forwarded to de98afb with clean
   working trees. In clone A, ``make signoff SIGNOFF_ARGS=--release
   SIGNOFF_CORES=4 THREADS=8`` found every layout and view up to date,
   rebuilt nothing and judged them (57 minutes, run 27).

Clone C (run 29)
   A clean clone of de98afb itself (65 minutes to build, beside run 27's
   sign-off), then ``make signoff SIGNOFF_ARGS=--release SIGNOFF_CORES=4
   THREADS=8`` in it (63 minutes, run 29).

.. code-block:: text

   run 27  clone A  make signoff SIGNOFF_ARGS=--release   (3,447 s, layouts built before)
           SIGNOFF PASS cmc: 30 passed; not applicable: frozen, antenna, levels, faults
           SIGNOFF PASS cmc_eco: 31 passed; not applicable: antenna, levels, faults
   run 29  clone C  make signoff SIGNOFF_ARGS=--release   (3,797 s, layouts built before)
           SIGNOFF PASS cmc: 30 passed; not applicable: frozen, antenna, levels, faults
           SIGNOFF PASS cmc_eco: 31 passed; not applicable: antenna, levels, faults

In both release runs the lock check passed, the rebuilt check found the
committed Liberty, LEF, constraints and pin order views equal to those just
built (7 items each), and the record check found all 17 figures of each
layout within their tolerance of ``runs/signoff.csv``; the frozen check of
``cmc_eco`` passed with 0 cells moved, 357 added and 1,296 nets rerouted.
Every own check of both layouts passed in both: the clock reports at SS, TT
and FF, the floorplan checks, the bus plan, the SLVT share, utilization
(53.8% and 53.9%), the netlist latencies, scan shift through the 8 chains,
the four-state runs, and the views' checks, each ending ``PASS 13 views
equal the committed checksums``. The figures of runs 27 and 29 equal those of runs 25 and 26:
setup at SS +18.45 and +14.18 ps, hold at FF +13.46 and +12.86 ps, skew
38.94 and 40.69 ps, port register offset 9.66 and 10.44 ps.

The four builds (the working build and clones A, B and C) wrote the same
final DEF of the base layout (SHA-256 0ff479829a3a68fe...) and of the ECO
layout (66f2481d677637a8...), and the same 13 views of each, byte for byte,
GDS and SPEF included. The full SHA-256 of every view follows (the three
SPEF files of a layout are equal, since the platform has one set of
extraction rules).

.. code-block:: text

   base layout (views/base/checksums.txt)
   c3fc35de38833aebd4285ed71eedf78b5d9eef65d11102bcab6ffe573c19777c  cmc.gds
   33bfa2aa307f0ec2f1206f0ce10b063722a786f365728d4356c346f821c6bf35  cmc.lef
   12c7c16dcb558dd9a8a75636d8e24b57df8d4351bb7ff1dd079b4e114556d15d  cmc_ss.lib
   5083a7ef9df797f2d3713ba9ff3fcc31a17e439fce285aed66d9ce025aafffd7  cmc_tt.lib
   662000c66c08d90a34c783334979cbd16e4d877bf57c69f8f14bd1592b3df087  cmc_ff.lib
   d916f304b1633340756560a04f0387c1c738c79176b624ffa0896aa01b060cfb  cmc.v
   1ebc147e8f13403597bf03f0c086713aa1c537f50a5163141005de52f09628e4  cmc_ss.spef
   1ebc147e8f13403597bf03f0c086713aa1c537f50a5163141005de52f09628e4  cmc_tt.spef
   1ebc147e8f13403597bf03f0c086713aa1c537f50a5163141005de52f09628e4  cmc_ff.spef
   b7947ba674a28a29207d4244e914160971e0bfe5601ea0d03b96e9a2abb2cdbc  cmc_func.sdc
   9c38ca63e0ffeb9456bd3dcb7851048a1a65ff4fc5d9acfb4a0e91640c4892ef  cmc_shift.sdc
   48b7f68838f883acec8ff14111e179b66567291bf2e0fa4773fe691e94b4deb4  cmc_pins.txt
   c5d1c2b150e3e69c30d00cf4ccca81bd153db709bf884aff7f03921e09315ed7  bus_plan.rst

   ECO layout, the hand-off (views/checksums.txt)
   e4e70feb6b257a5d5d51fc465d2bbca36fa8573cd61971b4bce3845791d23430  cmc.gds
   33bfa2aa307f0ec2f1206f0ce10b063722a786f365728d4356c346f821c6bf35  cmc.lef
   36bc3ec2642b9f59bfba822d4e370f3ab3b9108d2c73de819e7bd4d90e4ba032  cmc_ss.lib
   2c6f1214c814ed2095dadbb923baa4d9bedc0e99fc12042663bf7fd5f1ac9153  cmc_tt.lib
   2c5583090f014eb34bdb41b9cd7969c9726795eba3461504fc82f6591073a0c8  cmc_ff.lib
   bc86b8561a20f84a889ebe0fdc84c23de4fdb4f31e97a0bb0e0bf95bc8001d5c  cmc.v
   020c0971c08f6d31909d75e3a664200247ddbb5ab01e6156d2612e9d22ea203e  cmc_ss.spef
   020c0971c08f6d31909d75e3a664200247ddbb5ab01e6156d2612e9d22ea203e  cmc_tt.spef
   020c0971c08f6d31909d75e3a664200247ddbb5ab01e6156d2612e9d22ea203e  cmc_ff.spef
   dea0fb81b9133a870efd8b00da8ff657389abb59434d01609f7882a0e273d4d5  cmc_func.sdc
   a3610aaeea505d447d78c94ce506a619581528ed09aed5ac6405b16c2a4f05f1  cmc_shift.sdc
   48b7f68838f883acec8ff14111e179b66567291bf2e0fa4773fe691e94b4deb4  cmc_pins.txt
   c5d1c2b150e3e69c30d00cf4ccca81bd153db709bf884aff7f03921e09315ed7  bus_plan.rst

CI (``.ci/run`` in a clean clone of de98afb, with an empty home folder)
passed in 9 minutes 57 seconds.

8. Not done and weaknesses
==========================

* The ECO layout's clock skew is 40.7 ps at SS, 1.5 ps over release 1.0's
  floor, from a scan stitch wire of the patch beside the east trunk
  (section 3). The base layout keeps the floor (38.9 ps).
* The routed sizing aims at 2 ps on the round's own timing, whose final
  report read 17.4 ps under sign-off on this layout (-3.2 against +14.2 ps);
  the margin at sign-off rests on that offset, which was 13 ps on release
  1.1, and its cause was not traced.
* The three legalization steps of ``flow/eco_patch.tcl`` repeated the
  same lock, legalize and unlock lines (``duplicates`` listed the new one
  beside the first). After the release they became one procedure; ``make
  eco-layout`` in the working build with it wrote the same final DEF and
  GDS as the release, byte for byte (SHA-256 66f2481d677637a8... and
  e4e70feb6b257a5d...).
* Clones A and B were built at 553cbee and fast-forwarded to the release
  commit, which changes no build input; clone C alone is a clean clone of
  the release commit itself, and its build and release run (run 29) give
  the same layouts, views and verdicts.
* Earlier points stand as the record of runs 23 to 25, section 7, lists
  them, except the ECO's setup margin, which this run mends, and the
  ECO's rise of clock arrivals near the patch, whose cause section 3 gives:
  the trim plan's log line, the smaller gate clone that holds the latest
  sink and the worst clock slew, the trim's timing of a hoisted register
  without its new wire, the eco rounds' first reference register, the
  repeated layout-loading lines, the VSS half-pitch strap that was not
  built (VSS drop 0.985%), and the bus plan's longest run of 89.9 um.
