.. ===========================================================================
.. r16_eco_prototype.rst : encode disable ECO on the release 1.0 layout
.. ===========================================================================

====================================================
Run 16: encode disable ECO on the release 1.0 layout
====================================================

1. Run
======

The encode disable register (``eco/rtl.patch``) was built as a functional
ECO on release 1.0's final database, which stands in for release 1.1's. The
run used 4 threads and the following command line.

.. code-block:: text

   make eco-layout eco-frozen eco-checks THREADS=4 \
     ECO_START_ODB=/var/cache/cmc-build/flow/layout/results/asap7/cmc/touchup/6_final.odb \
     ECO_START_DEF=/var/cache/cmc-build/flow/final/cmc.def \
     ECO_BASE_NETLIST=/var/cache/cmc-build/flow/synth/cmc.v

Release 1.0 keeps no ``6_final.sdc`` beside its database, so the round read
``6_1_fill.sdc`` from the same folder. Synthesis of the unpatched RTL at 4
threads gives the release netlist byte for byte, which the patch relies on.

2. Patch
========

The router's own netlist update, run on the routed database with the
patched netlist, swapped every scan flop back to a plain flop and removed
15,471 clock, hold and repair buffers. It is therefore run only between the
two synthesized netlists, and the round applies its edits by odb. The patch
and the round gave the following lines.

.. code-block:: text

   [INFO FLW-0954] patch: 28 cells, 27 nets, 110 pin connections, 1 dead cells
   [INFO FLW-0966] net _024653_ made again by a copy of _074239_ (INVx2_ASAP7_75t_SL)
   [INFO FLW-0969] 29 cells added, 9 pins of kept cells moved, 1 dead cells left in place with 1 outputs opened
   [INFO FLW-0971] new cells legalized at most 3.92 um from their targets
   [INFO FLW-0976] 1 new gates made SLVT: _114914__eco3
   [INFO FLW-0978] scan chain lengths: 2710 2710 2710 2710 2710 2710 2709 2709
   [INFO FLW-0974] 70 nets touched by the patch
   [INFO FLW-0975] cells: 29 added, 0 removed, 0 resized, 0 moved, fill aside

One released inverter had been rebuilt by placement repair, so its net is
driven by a copy of it. The OR4 that the patched netlist drops stays in
place with its inputs wired and its output open. The two flops are clocked
from ``clknet_leaf_9_clock_tap_4_net``. The first stitch put both into the
nearest chain, 3, and the floorplan check failed its rule that chain lengths
differ by one at most (2712 against 2709). Each new flop now joins a
shortest chain, ahead of that chain's flop nearest to it, so they went to
chains 6 and 7, 46 and 98 um east of them, and every chain holds 2,710.

With the patch's own cells the format decision missed setup by 30.4 ps in
the flow's final report. The output gate of that path was made SLVT, after
which the report gives the release's figures again.

3. Figures
==========

The figures of the start and of the ECO layout are compared in the
following table. Slack is from the flow's final report at the slow corner,
and the frozen figures are sign-off's.

======================  ============  ==========
Figure                  Release 1.0   ECO layout
======================  ============  ==========
Setup WNS, ps           -2.82         -2.81
Setup TNS, ps           -6.85         -6.79
Hold WNS, ps            9.12          9.12
Router DRC markers      0             0
Cells added             -             29
Cells removed           -             0
Cells resized           -             0
Cells moved             -             0
Nets rerouted           -             122
Scan flops              21,678        21,680
======================  ============  ==========

Of the 122 rerouted nets, 28 are new and 42 are kept nets whose pins
changed. The other 52 are neighbours that the detailed router ripped up and
routed again to clear its own markers.

4. Checks
=========

The verdict lines of the checks that were run are given below.

.. code-block:: text

   signoff run signoff/cmc_eco.toml --only frozen,equiv,placement
   PASS  placement    4 of 4 items passed, 58 s
   PASS  equiv        6 of 6 items passed, 121 s
   PASS  frozen       4 of 4 items passed, 184 s
   SIGNOFF PARTIAL cmc_eco (not signed off): 3 passed

   signoff run signoff/cmc_eco.toml --only frozen,placement,goals
   ERROR goals        7 of 9 items passed, 0 s
           cells_moved 0 (at most 0), cells_added 29 (at most 32), nets_rerouted 122 (at most 138)
           bench_write_sectors_per_cycle, bench_read_sectors_per_cycle: no figure without the bench

   bus_plan_check: all rules passed
   PASS SLVT share: 5.5% of the logic cells, at most 25%
   PASS utilization: 53.8% of the core of 50076 um2 (cells 16322 um2, macros 10606 um2), at most 55%
   latency l2_req to dram_cmd: 5 5 5 cycles, at most 5 allowed
   PASS: 8 chains shifted for 2966 cycles
   PASS: control outputs known from cycle 6, 3 cycles after rst_n fell, to cycle 452; 7 DRAM commands
   slow     sinks  21697 (17 SRAM)  mean  260.0 ps  insertion  287.1 ps  latest late  310.3 ps  skew  39.3 ps
   PASS slow: insertion and skew within 350 and 80 ps        (also typical, fast)
   PASS chain lengths: lengths 2710 2710 2710 2710 2710 2710 2710 2710
   check_floorplan: all rules passed

The clock report gives 21,697 sinks against the release's 21,695, and its
insertion and skew are within 0.1 ps of the release's at every corner.

5. Not checked
==============

The full sign-off of ``signoff/cmc_eco.toml`` was not run, so its slack,
clocks, drc and lvs checks have not judged the ECO layout, and the two
goals on the bench's figures have not been judged.
The slack figures are the router's, which read a few ps below sign-off's on
the release. The hand-off views were not rebuilt for the ECO layout.
