.. ===========================================================================
.. r10_signoff.rst : sign-off of the shortened clock tree
.. ===========================================================================

============================================
Run 10: sign-off of the shortened clock tree
============================================

1. Run
======

``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=4 THREADS=8`` on commit
5bbc139 signed off the layout of trial c1e (run 9), rebuilt in the main
build folder with the same final DEF checksum (92ac196d...). The verdict is
given below, and ``runs/signoff.csv`` holds its figures.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 987 s
   PASS  ir           2 of 2 items passed, 2009 s
   PASS  clocks       10 of 10 items passed, 2336 s
   PASS  drc          3 of 3 items passed, 2929 s
   PASS  mutants      2 of 2 items passed, 2952 s
   SIGNOFF PASS cmc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The equivalence and register checks passed with the 261 clock gate clones,
which they prove as enables.

2. Figures against run 8
========================

The sign-off figures of both runs are given in the following table.

==================================  ==========  ==========
Figure                              Run 8       Run 10
==================================  ==========  ==========
Setup slack, func SS (ps)           +5.7        +13.4
Hold slack, func FF (ps)            +9.6        +7.7
Hold slack, func SS (ps)            -           +27.0
Static drop, worst rail (%)         1.94        1.56
Port register skew (ps)             12.9        10.9
Clock arrival, sign-off, SS (ps)    -           260.0
Clock skew, sign-off (ps)           -           39.2
Clock slew, worst sink (ps)         40.2        58.6
Power on the workload, TT (mW)      139.0       141.4
Clock tree power (mW)               -           13.5
Utilization (%)                     54.9        53.4
Mutants, control draw               18 of 20    19 of 20
==================================  ==========  ==========

The project's clock report gave 287.0 ps of insertion at SS (260.0 ps mean,
39.2 ps skew) on this layout, and the bus plan passed every rule (run 9).
The clock report at TT and FF was not run on it; on trial c1d it gave 267.3
and 240.3 ps.

3. What failed
==============

Hold at FF fell from 9.6 to 7.7 ps, on a scan path inside the write
station (``main_data[92]`` to ``main_data[184]``), whose bits hang on
different clones of one gate. The four next paths read 10.0 to 10.2 ps.
Issue 8 asks that no closure run lose hold at FF against run 8, so the
touch-up round now buffers every endpoint under 12 ps of hold slack at FF,
timed as sign-off times it, where it buffered only misses before. The
release run takes that change.

The own checks that ``make signoff`` runs after the sign-off command did not
run to the end: a document that the global routing step reads (the bus plan,
which gained its measured figures) had changed during the run, so the
layout began to rebuild, and the run was stopped. The own checks were run on
the same layout as trial c1e before (clock report at SS, bus plan,
utilization, SLVT share, views checks); they run again in the release run.
