.. ===========================================================================
.. r51_read_queue.rst : release 1.5, the read queue's DRAM ready
.. ===========================================================================

==========================================================
Runs 51 to 53: release 1.5, the read queue's ready mended
==========================================================

1. Runs
=======

Release 1.5 is release 1.3's base layout, rebuilt, and the ECO rebuilt on
it with one more change in its RTL patch: the read queue's DRAM ready. The
runs are given in the following table.

=====  ================================================  ===========================================
Run    Build                                             What ran
=====  ================================================  ===========================================
51     working build, 3a5bc86 (views of 4c1bbc5)         ``make views``, ``make eco-views``
                                                         (8 threads), sign-off's slack and frozen
                                                         checks of the ECO, then ``make signoff-base
                                                         SIGNOFF_ARGS=--record`` and ``make
                                                         eco-signoff SIGNOFF_ARGS=--record`` (4
                                                         cores each) side by side
52     clone A, clean clone of 4c1bbc5, fast-forwarded   ``make signoff-inputs THREADS=8`` (81
       to 670aa89                                        minutes, beside run 51's sign-off), then
                                                         ``make signoff SIGNOFF_ARGS=--release``
53     clone B, clean clone of 4c1bbc5                   ``make signoff-inputs THREADS=8``, views
                                                         compared
=====  ================================================  ===========================================

The commits after 4c1bbc5 change no input of the build: the record in
``runs/signoff.csv``, the pictures, the comments of the ECO's sign-off
configuration and the documents. CI (``.ci/run`` from a clean clone with
an empty HOME) passed on 3a5bc86 in 11 minutes 23 seconds and on be857a5 in
13 minutes 11 seconds, both placing DEF a851bb18.

2. Cause
========

The read queue raised ``dram_rdata_ready`` while its macro held at most one
unread beat, on the assumption that the read of that beat issues at once.
The read waits for room in the output FIFO (``out_settled < 2``), which a
D2 sector holds for up to four cycles while the expander sends its rows.
The DRAM beats let in meanwhile arrive with beats still in the macro, so
they are written to it (``arrive_macro``), and a write takes the single
macro port first, so the read waits for them. The expander then finds the
output FIFO empty for a cycle. Release 1.3's patch already wrote a beat
that arrives as the last macro read lands to the flop stage
(``FLOP_BEHIND_READ``), which covers only a read already in flight.

The workload's tile reads went over the tiles in the order i x 37 mod 128,
which puts an uncompressed and a constant tile behind every D4 tile, so
the queue never kept a backlog for long and the read figure read 1.000 on
both layouts. Three rounds of full-tile READs at metadata hits were added
to the workload run (commit 452bc44): D4 tiles back to back, D2 and D4
tiles in turn, and a random mix, each counted for idle cycles between
``l2_rdata`` beats over its steady state. The simulator's figures at a
128-cycle round trip are given in the following table.

===========================  ==============  =====================  =====================
Round                        Base RTL        ECO RTL, release 1.3   ECO RTL, release 1.5
===========================  ==============  =====================  =====================
D4 tiles back to back        0.800, 268      1.000, 0               1.000, 0
D2 and D4 tiles in turn      0.906, 84       0.985, 21              1.000, 0
Random mix of formats        0.971, 20       0.999, 1               1.000, 0
===========================  ==============  =====================  =====================

Each entry is the rate in sectors a cycle and the number of gaps. On the
release 1.3 patch the ECO bench fails the workload run, which is the
check seen to fail on the fault:

.. code-block:: text

   ERROR cycle 8575: workload: D2 and D4 tile reads 0.985 sectors a cycle, 21 gaps of up to 1 cycle, the first before the beat in cycle 7093; below 1.0
   ERROR cycle 10364: workload: mixed tile reads 0.999 sectors a cycle, 1 gap of up to 1 cycle, the first before the beat in cycle 9485; below 1.0
   BENCH FAIL: 2 errors, the first at cycle 8575

The base bench reports its rounds and does not fail, so that its
gate-level and mutant runs still judge the frozen RTL. Its read figure,
0.800, fails the locked goal and stands in ``signoff/pending``.

3. Fix
======

The ECO's RTL patch (commit 3a5bc86) lets the sector queue's almost-empty
output, which drives ``in_space`` and so the DRAM port's ready register,
rise only while the macro is empty or in the cycle in which the read of
its last unread beat issues:

.. code-block:: text

   assign macro_almost_empty = (macro_unread == 7'd0) || ((macro_unread == 7'd1) && read_issue);

The write queue leaves that output open. The patch puts ``read_issue`` on
the path to ``u_dram_port.ready_q``, which sign-off's timer gives +142.1 ps
of setup at SS on the ECO layout, from ``u_expander.credit_count[2]``.

The base layout is built with release 1.3's flow again (commit 8cf7f46,
the flow of df91aba), since the spare cell flow of runs 30 to 50 missed
release 1.3's figures and release 1.4 was not made. Run 51's base layout
is release 1.3's byte for byte: final DEF 0ff479829a3a68fe... and the 13
views equal to ``views/base/checksums.txt``.

4. Results
==========

The ECO's patch round on the base layout of run 51 logged the following.

.. code-block:: text

   [INFO FLW-0954] patch: 352 cells, 354 nets, 2092 pin connections, 223 dead cells, 1093 signed nets, 650 registers
   [INFO FLW-0989] 1093 released nets and 650 registers compared, 6 nets differ
   [INFO FLW-0969] 367 cells added, 59 pins of kept cells moved (28 more on clock gate clones), 223 dead gates (221 in the layout) left in place
   [INFO FLW-0991] repair of the patch added 20 cells
   [INFO FLW-1026] 1037 touched nets kept to M2-M5
   [INFO FLW-0992] round 0: 55 cells on late paths made SLVT, worst slack 11.24 ps
   [INFO FLW-0975] cells: 385 added, 0 removed, 26 resized, 0 moved, fill aside

Sign-off's verdicts of run 51 were the following.

.. code-block:: text

   SIGNOFF OPEN cmc (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record
           fail bench_read_sectors_per_cycle: 0.8 (at least 1) [open: ...]
   SIGNOFF PASS cmc_eco: 30 passed; not applicable: antenna, levels, faults, record

Every own check of both layouts passed: the clock reports at SS, TT and
FF, the floorplan checks, the bus plan, the SLVT share, utilization, the
netlist latencies (5, 5 and 3 cycles), scan shift through the 8 chains,
the four-state runs and the views' checks (``PASS 13 views equal the
committed checksums``). The ECO layout's figures against release 1.3's
are given in the following table.

==================================  ===============  ===============
Figure                              Release 1.3      Release 1.5
==================================  ===============  ===============
Setup at SS (ps)                    +14.2            +17.9
Hold at FF (ps)                     +12.9            +12.9
Skew at SS (ps)                     40.7             39.3
Insertion delay at SS (ps)          273.0            271.6
Port register offset (ps)           10.4             9.9
Cells added, moved                  357, 0           385, 0
Nets rerouted                       1,296            1,330
Read figure of the bench            1.000            1.000
Workload cycles                     4,898            11,056
Power at TT (mW)                    141.9            141.1
==================================  ===============  ===============

The worst setup path of the ECO layout is the base layout's, from
``u_l2_port.entry[0][36]`` to ``u_l2_port.unissued``. ECO final DEF
ed3517d0, GDS 40459891. The base layout's rows of ``runs/signoff.csv``
change only in the bench figures (read 0.8, 11,862 cycles) and power
(140.94 mW).

5. Release runs and second build
================================

The release commit is 4665c07 ("Release 1.5"). Two clean clones beside the
locked files, each with an empty build folder, built both layouts with
``make signoff-inputs THREADS=8`` from 4c1bbc5, the commit that holds the
views; the commits after it change no input of the build.

Clone A (run 52)
   Built in 81 minutes beside run 51's sign-off, then fast-forwarded to
   670aa89 with a clean working tree. ``make signoff SIGNOFF_ARGS=--release
   SIGNOFF_CORES=4 THREADS=8`` found every layout and view up to date,
   rebuilt nothing and judged them (75 minutes).

Clone B (run 53)
   Built in 84 minutes beside clone A's release run, then fast-forwarded to
   be857a5, after the release commit (it adds only documents), and judged
   by ``make signoff SIGNOFF_ARGS=--release SIGNOFF_CORES=4 THREADS=8``
   (69 minutes), which rebuilt nothing.

.. code-block:: text

   run 52  clone A  make signoff SIGNOFF_ARGS=--release   (layouts built before)
           SIGNOFF FAIL cmc (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, levels, faults
                   fail bench_read_sectors_per_cycle: 0.8 (at least 1) [open: 0.800 on the base layout ...]
           SIGNOFF PASS cmc_eco: 31 passed; not applicable: antenna, levels, faults
   run 53  clone B  make signoff SIGNOFF_ARGS=--release   (layouts built before)
           SIGNOFF FAIL cmc (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, levels, faults
           SIGNOFF PASS cmc_eco: 31 passed; not applicable: antenna, levels, faults

At the release bars an open item fails, so the base layout's listed read
figure fails its sign-off there; it was the only failing item. In both
sessions the lock check passed, the rebuilt check found the committed
Liberty, LEF, constraints and pin order views equal to those just built (7
items each), and the record check found every figure of each layout within
its tolerance of ``runs/signoff.csv``. The frozen check of ``cmc_eco``
passed with 0 cells moved, 385 added. Every own check of both layouts
passed, each views check ending ``PASS 13 views equal the committed
checksums``. The figures of runs 52 and 53 equal those of run 51: setup at SS
+18.45 and +17.89 ps, hold at FF +13.46 and +12.89 ps, skew 38.94 and
39.34 ps, port register offset 9.66 and 9.90 ps (base and ECO layout).

The three builds (the working build and clones A and B) wrote the same
final DEF of the base layout (SHA-256 0ff479829a3a68fe...) and of the ECO
layout (ed3517d04dcb11d6...), and the same 13 views of each, byte for
byte, GDS and SPEF included. The base layout's views are release 1.3's
(their full SHA-256 stand in the record of runs 26 to 29, section 7, and
in ``views/base/checksums.txt``). The ECO layout's follow.

.. code-block:: text

   ECO layout, the hand-off (views/checksums.txt)
   40459891613b3a59edf8a4806f37d4078cf3c6f9d00243160aa3431c81b526c9  cmc.gds
   33bfa2aa307f0ec2f1206f0ce10b063722a786f365728d4356c346f821c6bf35  cmc.lef
   a35f5b4ff5fc40415aabeab08f35930da8b6788e59e91c09ff0ecc7a5ab81e1f  cmc_ss.lib
   b4bfc88ca3e35f2e20e4975e3cefc03b619fe1b7612e732b1b2f58871415c246  cmc_tt.lib
   e719caac4d98dcd80eac8dd1f1154b9ee2d7629333e6bd418e8f81d3f02ec896  cmc_ff.lib
   8e055810bfd211e7709327fd5bd7b0f1638d7fcd564c53c8cbd12fd0f25d1211  cmc.v
   7c730bc5d25ccff5e4529d61205f84881d2976484a5dcca669b422f7e0324c12  cmc_ss.spef
   7c730bc5d25ccff5e4529d61205f84881d2976484a5dcca669b422f7e0324c12  cmc_tt.spef
   7c730bc5d25ccff5e4529d61205f84881d2976484a5dcca669b422f7e0324c12  cmc_ff.spef
   b59934ad816b6c449ec8a703b56ca8d5300b86664242a00865243ccef375bf5c  cmc_func.sdc
   7b30d6b5e34e3e96a01939f6b63e9890bb242d94979fba074be330739fd5af13  cmc_shift.sdc
   48b7f68838f883acec8ff14111e179b66567291bf2e0fa4773fe691e94b4deb4  cmc_pins.txt
   c5d1c2b150e3e69c30d00cf4ccca81bd153db709bf884aff7f03921e09315ed7  bus_plan.rst

6. Open and not checked
=======================

- The base layout's read figure stays at 0.800, listed in
  ``signoff/pending``; the base RTL is frozen.
- The format rounds run at the 128-cycle round trip only, leave the first
  and last 128 beats of each round unjudged, and run in the ECO bench's
  plain workload run, not under the ``encode_disable`` values. The random
  mix found a single gap before the fix.
- The ECO layout's skew at SS, 39.3 ps, is 0.1 ps over release 1.0's
  39.2 ps. Not traced.
- The patch's cells came to 385 against the bound of 390, which was set
  for release 1.1's smaller patch.
