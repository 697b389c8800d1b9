.. ===========================================================================
.. r13_eco_prototype.rst : encode disable ECO on the release 1.0 layout
.. ===========================================================================

====================================================
Run 13: encode disable ECO on the release 1.0 layout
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
   [INFO FLW-0974] 69 nets touched by the patch
   [INFO FLW-0975] cells: 29 added, 0 removed, 0 resized, 0 moved, fill aside

One released inverter had been rebuilt by placement repair, so its net is
driven by a copy of it. The OR4 that the patched netlist drops stays in
place with its inputs wired and its output open. The two flops are clocked
from ``clknet_leaf_9_clock_tap_4_net`` and join chain 3.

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
Setup TNS, ps           -6.85         -6.81
Hold WNS, ps            9.12          9.12
Router DRC markers      0             0
Cells added             -             29
Cells removed           -             0
Cells resized           -             0
Cells moved             -             0
Nets rerouted           -             112
Scan flops              21,678        21,680
======================  ============  ==========

Of the 112 rerouted nets, 28 are new and 41 are kept nets whose pins
changed. The other 43 are neighbours that the detailed router ripped up and
routed again to clear its own markers.

4. Checks
=========

The verdict lines of the checks that were run are given below.

.. code-block:: text

   signoff run signoff/cmc_eco.toml --only frozen,equiv,placement
   PASS  placement    4 of 4 items passed, 68 s
   PASS  equiv        6 of 6 items passed, 148 s
   PASS  frozen       4 of 4 items passed, 230 s
   SIGNOFF PARTIAL cmc_eco (not signed off): 3 passed

   bus_plan_check: all rules passed
   PASS SLVT share: 5.5% of the logic cells, at most 25%
   PASS utilization: 53.8% of the core of 50076 um2 (cells 16322 um2, macros 10606 um2), at most 55%
   latency l2_req to dram_cmd: 5 5 5 cycles, at most 5 allowed
   PASS: 8 chains shifted for 2968 cycles
   PASS: control outputs known from cycle 6, 3 cycles after rst_n fell, to cycle 452; 7 DRAM commands
   slow     sinks  21697 (17 SRAM)  mean  260.0 ps  insertion  287.1 ps  latest late  310.3 ps  skew  39.3 ps
   PASS slow: insertion and skew within 350 and 80 ps

Chain 3 holds 2,712 flops and the other chains 2,709 or 2,710.

5. Not checked
==============

The full sign-off of ``signoff/cmc_eco.toml`` was not run, so its slack,
clocks, drc, lvs and goals checks have not judged the ECO layout, and the
goals on cells added and nets rerouted are met by the figures above only.
The slack figures are the router's, which read a few ps below sign-off's on
the release. The hand-off views were not rebuilt for the ECO layout.
