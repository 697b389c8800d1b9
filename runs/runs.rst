.. ===========================================================================
.. runs.rst : table of layout runs of cmc
.. ===========================================================================

=======================
Berehynia-CMC run table
=======================

1. Runs
=======

Each run that decided something is listed in the following table, with the
stage it reached and its figures. Slack is at the slow corner (SS, 0.63 V,
100 C) unless noted, in ps. Utilization counts cells, taps and macros over
the core. A dash marks a figure that the run did not produce. Each run has a
short record in this folder.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Change
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Util. (%)
     - Record
   * - 1
     - first full RTL, 404 x 101 um core
     - placement
     - +28.9
     - 0
     - -12 (FF)
     - -
     - -
     - 61.0
     - ``r01_first_place``
   * - 2
     - outline 448 x 112 um
     - placement
     - +51
     - 0
     - -
     - -
     - -
     - 49.8
     - ``r02_outline``
   * - 3
     - clock tree, route, two ECO rounds (netlist of 05:12)
     - quick sign-off
     - +28.2
     - 0
     - +0.24 (FF)
     - 1,151 tracks over derated capacity, free tracks on every edge
     - 0 (router)
     - 53.8
     - ``r03_first_route``
   * - 4
     - frozen RTL, clean checkout, full sign-off
     - full sign-off
     - see record
     - 0
     - see record
     - 1,555 tracks over derated capacity, free tracks on every edge
     - see record
     - see record
     - ``r04_signoff``

2. Sizing runs
==============

``PACK_TILES`` was synthesized at each value on the RTL of run 1. The cell
counts are given in the following table (standard cells, without the 17
macros).

===========  ===========  ======  =======  ===========
PACK_TILES   Synthesis    Flops   Buffers  Placed
===========  ===========  ======  =======  ===========
1            71,884       19,381  127      not placed
2            76,176       21,590  184      87,067
3            79,355       23,797  215      not placed
===========  ===========  ======  =======  ===========

Every value lands far above the estimate of 50,000 cells, so the sizing rule
(the placed count nearest 50,000) would pick 1. At 1, full-tile writes fall
to 0.67 sector a cycle in the packer's own bench, below the specification's
one sector a cycle, which is a locked goal. ``PACK_TILES`` stays at 2, the
smallest value that meets it. The placed counts at 1 and 3 were not run.
