.. ===========================================================================
.. r08_signoff.rst : sign-off with the denser power straps
.. ===========================================================================

=============================================
Run 8: sign-off with the denser power straps
=============================================

1. Cause and fix
================

Run 7 failed sign-off on static IR drop alone: 3.09% on VDD and 3.67% on
VSS at the north bank's tag macro, against 2%. Commit 5e84ca2 doubled the
density of the M6 straps (5.4 um pitch) and the M7 straps (10.8 um pitch).
A trial layout built with the same scripts in a build folder of its own
read 1.77% and 1.94% in sign-off's drop check, and passed its slack and
electrical checks, before the main build was rebuilt with
``make final THREADS=6``. The rebuilt final DEF has the same checksum as the
trial's.

2. Flow figures
===============

The flow's figures at the slow corner are given in the following table,
against run 6.

===============================  ==========  ==========
Figure                           Run 6       Run 8
===============================  ==========  ==========
placed WNS, ideal clocks (ps)    -30.2       -40.4
global route WNS (ps)            +1.95       -14.6
global route overflow (tracks)   1,343       3,107, no edge short of tracks
placed cells without taps        87,075      86,675
utilization after placement (%)  49.8        49.7
===============================  ==========  ==========

The denser straps take about 10% of the M6 and M7 tracks, which costs the
placed slack 10 ps and doubles the global route overflow. Placed slack is
still within the trial netlist's goal of -44 ps, and global routing within
the route gate's floor of -20 ps.

3. Sign-off
===========

``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=8 THREADS=6`` on commit
31efd71 gave the verdict below, and ``runs/signoff.csv`` holds its figures.

.. code-block:: text

   SIGNOFF PASS cmc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup slack is +5.7 ps at SS and hold slack +9.6 ps at FF. Static drop is
1.94% (VSS), port skew 12.9 ps, clock slew 40.2 ps at TT, no DRC marker
beyond a stock block's, 30 of 30 mutants caught in the full draw and 18 of
20 in the control draw, and 139.0 mW on the workload at TT. Utilization is
54.9% of the core.

The project's own checks that ``make signoff`` runs after sign-off failed
two: the clock report at SS (insertion 427.7 ps at the latest register,
396.2 ps mean, against 350 ps; TT and FF pass) and the bus plan (runs up to
152.8 um against 100 um, and long M2 and M3 pieces). Both stay open. The
SLVT share (3.2%), utilization, netlist latencies, scan shift and the
four-state run passed.
