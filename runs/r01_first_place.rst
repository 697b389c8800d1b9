.. ===========================================================================
.. r01_first_place.rst : first placement of the full RTL
.. ===========================================================================

======================================
Run 1: first placement of the full RTL
======================================

1. Run
======

The full RTL at ``PACK_TILES`` = 2 was synthesized at the slow corner and
placed on the first outline, a core of 404 by 101 um, with scan flops
swapped in and 8 chains stitched. The figures are the flow's own, at the
slow corner with ideal clocks.

2. Result
=========

The figures before and after the placement's setup repair hook are given in
the following table.

=================================  ===============  ===============
Figure                             Before repair    After repair
=================================  ===============  ===============
worst setup slack (ps)             -174             +28.9
total negative slack (ns)          -26.5            0
fast-corner hold (ps)              -12              -12 (left to CTS)
placed cells without taps          -                87,067
utilization (%)                    -                61.0
=================================  ===============  ===============

The floorplan check failed on one rule:

.. code-block:: text

   FAIL utilization: 61.0% of the core (cells 14296 um2, macros 10606.1 um2), at most 55%

3. Diagnosis and fix
====================

The RTL has 21,590 flops against the plan's 16,300 and 76,176 cells after
synthesis against 44,400, mostly because of the 128-entry read descriptor
queue (second review case 5), the 32-entry hazard table and one inverter a
flop (ASAP7's flops that have a scan twin have only an inverted output). The
outline was therefore set again from the measured area at 50% utilization,
in run 2.
