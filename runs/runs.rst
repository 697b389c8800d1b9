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
   * - 5
     - packer input select reduced per input (5d379e4)
     - placement
     - +34.6
     - 0
     - -
     - -
     - -
     - 49.1
     - ``r05_packer_sizing``
   * - 6
     - M6 and M7 straps, station fences, gate taps, clock report reads
       the SPEF (e6674e0)
     - final (flow)
     - -30.2 placed, +1.95 global route, +36.5 final
     - 0 final
     - -
     - 1,343 tracks over derated capacity, no edge short of tracks
     - -
     - 49.8
     - ``r06_grid_fences_clock``
   * - 7
     - full sign-off of run 6's layout (211c1cf)
     - full sign-off
     - +36.8
     - 0
     - +4.0 (FF)
     - as run 6
     - 0 beyond a stock block's
     - 53.8
     - ``r07_signoff``
   * - 8
     - M6 and M7 straps at twice the density (31efd71), full sign-off
     - full sign-off, SIGNOFF PASS
     - -40.4 placed, +5.7 sign-off
     - 0
     - +9.6 (FF)
     - 3,107 tracks over derated capacity, no edge short of tracks
     - 0 beyond a stock block's
     - 54.9
     - ``r08_signoff``
   * - 9
     - clock and bus plan trials c1 to c1e: SLVT clock path, gate clones,
       slice buffers, fixed trunk, bus layers and repeaters (154b45c)
     - final (flow), clock report, bus plan
     - -40.4 placed, +8.5 final (flow)
     - 0 final
     - -
     - 2,648 tracks over derated capacity, no edge short of tracks (c1e)
     - -
     - 53.4
     - ``r09_clock_bus_closure``
   * - 10
     - full sign-off of run 9's layout c1e (5bbc139)
     - full sign-off, SIGNOFF PASS
     - +13.4 sign-off
     - 0
     - +7.7 (FF)
     - as run 9
     - 0 beyond a stock block's
     - 53.4
     - ``r10_signoff``
   * - 11
     - release 1.0 (ed4de2f) from a clean clone, ``signoff run --release``
     - full sign-off, SIGNOFF PASS (release)
     - +13.4 sign-off
     - 0
     - +12.1 (FF)
     - as run 9
     - 0 beyond a stock block's
     - 53.8
     - ``r11_release``
   * - 12
     - the same commit and layout, ``--record`` (runs/signoff.csv)
     - full sign-off, SIGNOFF PASS
     - +13.4 sign-off
     - 0
     - +12.1 (FF)
     - as run 9
     - 0 beyond a stock block's
     - 53.8
     - ``r11_release``
   * - 13
     - release 1.1 changes without the balance round
     - full sign-off, all passed but rebuilt
     - +17.9 sign-off
     - 0
     - +11.3 (FF)
     - -
     - 0 beyond a stock block's
     - 53.8
     - ``r13_release_1_1``
   * - 14
     - release 1.1 (1cefa79), clean clone, ``--release``
     - full sign-off, SIGNOFF PASS
     - +10.9 sign-off
     - 0
     - +11.7 (FF)
     - free tracks on every edge
     - 0 beyond a stock block's
     - 53.8
     - ``r13_release_1_1``
   * - 15
     - the same commit, second clean clone, ``--record``
     - full sign-off, SIGNOFF PASS
     - +10.9 sign-off
     - 0
     - +11.7 (FF)
     - free tracks on every edge
     - 0 beyond a stock block's
     - 53.8
     - ``r13_release_1_1``
   * - 16
     - encode disable ECO on the release 1.0 database, 29 cells added
     - ECO layout, frozen, equiv and placement passed
     - -2.8 router
     - -6.8 router
     - +9.1 router
     - -
     - 0
     - 53.8
     - ``r16_eco_prototype``
   * - 17
     - encode disable ECO on release 1.1, patch applied in place
     - ECO layout, equivalence failed on 1,053 registers
     - -
     - -
     - -
     - -
     - 0 (router)
     - 53.9
     - ``r17_eco_release_1_1``
   * - 18
     - twin patch, repair of the patch, threshold swaps (658f4e3)
     - full ECO sign-off, failed electrical (slew)
     - +11.0 sign-off
     - 0
     - +11.7 (FF)
     - -
     - 0 beyond a stock block's
     - 53.9
     - ``r17_eco_release_1_1``
   * - 19
     - buffers for the new loads of weak kept nets (88e1e59), ``--record``
     - full ECO sign-off, failed routing (3 M7 shapes on a trunk net)
     - +11.1 sign-off
     - 0
     - +11.7 (FF)
     - -
     - 0 beyond a stock block's
     - 53.9
     - ``r17_eco_release_1_1``
   * - 20
     - held clock wiring in the patch round (dda3cf0)
     - ECO layout, views, sign-off of frozen, equiv, placement, routing, electrical, timing
     - -2.7 round
     - -
     - -
     - -
     - 0 (router)
     - 53.9
     - ``r20_release_1_2``
   * - 21
     - release 1.2 (a0bb8e9), clean clone, ``--release``
     - release 1.1 and ECO signed off, SIGNOFF PASS for both
     - +11.0 sign-off
     - 0
     - +11.7 (FF)
     - -
     - 0 beyond a stock block's
     - 53.9
     - ``r20_release_1_2``
   * - 22
     - release 1.2 (a0bb8e9), second clean clone, ``--record``
     - release 1.1 and ECO signed off, SIGNOFF PASS for both, ``runs/signoff.csv`` written
     - +11.0 sign-off
     - 0
     - +11.7 (FF)
     - -
     - 0 beyond a stock block's
     - 53.9
     - ``r20_release_1_2``
   * - 23
     - eco rounds at 16 ps setup and 14 ps hold list margin, port register trim round, restarted from release 1.1's finished layout
     - balance round; stopped: the plan took out 87 delay buffers and the branch means spread over 44 ps
     - -
     - -
     - -
     - -
     - -
     - -
     - ``r23_release_1_3``
   * - 24
     - 23 with the plan's fewest-changes target and no delay buffer taken out ahead of a trunk tap
     - final base layout, sign-off slack and clocks
     - +16.7 sign-off
     - 0
     - +5.8 (FF)
     - -
     - -
     - -
     - ``r23_release_1_3``
   * - 25
     - 24 with the trim's second pass and the hold list reading parasitics before constraints (fd2f1ef)
     - base and ECO layouts, views, full sign-off of both with ``--record`` in the working build
     - +18.5 sign-off
     - 0
     - +13.5 (FF)
     - -
     - 0 beyond a stock block's
     - 53.8
     - ``r23_release_1_3``
   * - 26
     - ECO of 25 with the patch's own cells sized on the routed layout (553cbee)
     - ECO layout and views, its full sign-off with ``--record`` in the working build
     - +14.2 sign-off
     - 0
     - +12.9 (FF)
     - -
     - 0 beyond a stock block's
     - 53.9
     - ``r26_release_1_3``
   * - 27
     - release commit de98afb, clone A (built at 553cbee, fast-forwarded)
     - full sign-off of both layouts with ``--release``, own checks
     - +18.5 (ECO +14.2) sign-off
     - 0
     - +13.5 (ECO +12.9) (FF)
     - -
     - 0 beyond a stock block's
     - 53.8
     - ``r26_release_1_3``
   * - 28
     - release commit de98afb, clone B (built at 553cbee, fast-forwarded)
     - both layouts and their views; every view equal to the committed checksums
     - -
     - -
     - -
     - -
     - -
     - 53.8
     - ``r26_release_1_3``
   * - 29
     - release commit de98afb, clone C (clean clone of de98afb)
     - both layouts and views, full sign-off of both with ``--release``, own checks
     - +18.5 (ECO +14.2) sign-off
     - 0
     - +13.5 (ECO +12.9) (FF)
     - -
     - 0 beyond a stock block's
     - 53.8
     - ``r26_release_1_3``
   * - 30
     - spare clusters, first plan (52), spare flops clocked at placement
     - global routing
     - -16.7 (GR)
     - -
     - -
     - -
     - -
     - -
     - ``r30_spare_cells``
   * - 31
     - plan to the core edges with 1 um margin (55 clusters)
     - global routing
     - -42.4 (GR)
     - -
     - -
     - -
     - -
     - -
     - ``r30_spare_cells``
   * - 32
     - 31 with the spare flops' clocks tied (diagnostic)
     - global routing
     - -14.5 (GR)
     - -
     - -
     - -
     - -
     - -
     - ``r30_spare_cells``
   * - 33
     - 31 with the spare flops clocked after the tree
     - global routing
     - -43.6 (GR)
     - -
     - -
     - -
     - -
     - -
     - ``r30_spare_cells``
   * - 34
     - no cluster in the station gaps, station reach 75 um (45 clusters)
     - global routing
     - -52.5 (GR)
     - -
     - -
     - -
     - -
     - -
     - ``r30_spare_cells``
   * - 35
     - 34 with the L2 and merge clusters moved away
     - global routing
     - -64.9 (GR)
     - -
     - -
     - -
     - -
     - -
     - ``r30_spare_cells``
   * - 36
     - 34 without the L2 and merge clusters (42 clusters)
     - global routing
     - -35.3 (GR)
     - -
     - -
     - -
     - -
     - -
     - ``r30_spare_cells``
   * - 37
     - 34 to the final round (route gate floor 70 ps)
     - final base layout
     - -66.4 flow
     - -
     - -
     - -
     - -
     - -
     - ``r30_spare_cells``
   * - 38
     - 36 to the final round (route gate floor 70 ps)
     - final base layout
     - -16.9 flow
     - -
     - -
     - -
     - -
     - -
     - ``r30_spare_cells``
   * - 39
     - 34 with flop clocks tied until the tree, chained at placement
     - final base layout
     - -15.3 flow
     - -
     - -
     - -
     - -
     - -
     - ``r30_spare_cells``
   * - 40
     - 36 with the flops connected as in 39
     - final base layout
     - +7.5 flow
     - -
     - -
     - -
     - -
     - -
     - ``r30_spare_cells``
   * - 41
     - 36 with flop clock and scan input tied until the tree (c1aa29d)
     - final base layout, sign-off slack check
     - +3.2 sign-off (-5.6 flow)
     - -
     - +14.0 (FF)
     - -
     - -
     - 49.7 (placed)
     - ``r30_spare_cells``
   * - 42
     - 41 with the L2 port's issue registers on one trunk tap (not committed)
     - final base layout, sign-off slack check
     - +1.9 sign-off (-13.3 flow)
     - -
     - +12.6 (FF)
     - -
     - -
     - -
     - ``r30_spare_cells``
   * - 43
     - encode disable ECO on run 41's base layout, patch nets below M6
     - ECO layout, sign-off slack, frozen and clocks checks
     - +5.2 sign-off
     - -
     - +7.3 (FF)
     - -
     - -
     - -
     - ``r30_spare_cells``
   * - 44
     - 41 with the trunk taps left out of the branch plan
     - final base layout, own clock report
     - -13.4 flow
     - -
     - -
     - -
     - -
     - -
     - ``r44_clock_balance``
   * - 45
     - 44 with the L2 port's issue registers on one trunk tap, touch-up from the balance round's layout
     - final base layout, own clock report
     - 0.00 flow
     - -
     - -
     - -
     - -
     - -
     - ``r44_clock_balance``
   * - 46
     - 45 with the 5 um reach of new delay buffers and the trim guard (316a14c)
     - final base layout, sign-off slack check
     - -2.2 sign-off (-4.1 flow)
     - -
     - +10.1 (FF)
     - -
     - -
     - -
     - ``r44_clock_balance``
   * - 47
     - 46 with the touch-up round's skew list (a68d92d)
     - final base layout, sign-off slack check
     - +10.5 sign-off
     - -
     - +10.1 (FF)
     - -
     - -
     - -
     - ``r44_clock_balance``
   * - 48
     - clean clone of a68d92d: both layouts and their views; pins moved
     - ECO layout, sign-off slack and frozen checks
     - +10.5 sign-off (ECO)
     - -
     - +9.8 (FF, ECO)
     - -
     - -
     - -
     - ``r44_clock_balance``
   * - 49
     - clean clone of a68d92d, second build
     - views of both layouts, equal to run 48's
     - -
     - -
     - -
     - -
     - -
     - -
     - ``r44_clock_balance``
   * - 50
     - clean clone of 0826873: pins at their locked places
     - final base layout, sign-off slack check (route gate at 70 ps)
     - +17.5 sign-off (0.00 flow)
     - -
     - +13.5 (FF)
     - -
     - -
     - -
     - ``r44_clock_balance``
   * - 50 ECO
     - encode disable ECO on run 50's base layout
     - ECO layout, sign-off slack and frozen checks
     - +17.7 sign-off
     - -
     - +13.5 (FF)
     - -
     - -
     - -
     - ``r44_clock_balance``
   * - 51
     - release 1.3's base flow again (8cf7f46) and the ECO with the read queue's ready mended (3a5bc86)
     - both layouts and views, full sign-off of both with ``--record`` in the working build, own checks
     - +18.5 (ECO +17.9) sign-off
     - 0
     - +13.5 (ECO +12.9) (FF)
     - -
     - 0 beyond a stock block's
     - 53.8 (ECO 53.9)
     - ``r51_read_queue``
   * - 52
     - clone A, clean clone of 4c1bbc5, fast-forwarded to 670aa89
     - both layouts and views, every view equal to the committed checksums; sign-off of both with ``--release`` (ECO PASS, base FAIL on the listed read figure), own checks
     - +18.5 (ECO +17.9) sign-off
     - 0
     - +13.5 (ECO +12.9) (FF)
     - -
     - 0 beyond a stock block's
     - 53.8 (ECO 53.9)
     - ``r51_read_queue``
   * - 53
     - clone B, clean clone of 4c1bbc5, fast-forwarded to be857a5
     - both layouts and views, every view equal to the committed checksums; sign-off of both with ``--release`` (ECO PASS, base FAIL on the listed read figure), own checks
     - +18.5 (ECO +17.9) sign-off
     - 0
     - +13.5 (ECO +12.9) (FF)
     - -
     - 0 beyond a stock block's
     - 53.8 (ECO 53.9)
     - ``r51_read_queue``

2. Sizing runs
==============

``PACK_TILES`` was synthesized at each value on the RTL of run 1, and
synthesized and placed at each value by ``make sizing`` on commit 5d379e4
(run 5). The cell counts are given in the following table (standard cells,
without taps and the 17 macros).

==========  ===============  ===============  ===============  ==================
PACK_TILES  Synthesis,       Synthesis,       Placed,          Full-tile writes,
            run 1 RTL        5d379e4          5d379e4          sectors a cycle
==========  ===============  ===============  ===============  ==================
1           71,884           68,102           76,308           0.681
2           76,176           71,712           81,990           1.000
3           79,355           75,168           85,161           1.000
==========  ===============  ===============  ===============  ==================

Every value lands far above the estimate of 50,000 cells, so the sizing rule
(the placed count nearest 50,000) would pick 1. At 1, full-tile writes fall
to 0.681 sector a cycle in the bench's workload run, below the
specification's one sector a cycle, which is a locked goal. ``PACK_TILES``
stays at 2, the smallest value that meets it.
