.. ===========================================================================
.. r30_spare_cells.rst : spare cell clusters and their cost in setup
.. ===========================================================================

==============================================================
Runs 30 to 43: spare cell clusters, placed before placement
==============================================================

1. Runs
=======

Release 1.4 is to carry spare cell clusters (block specification, section
13) on release 1.3's flow, and the encode disable ECO rebuilt on that base.
These runs placed the clusters and took the base layout through global
routing or to its final round, and run 43 built the ECO on run 41's base.
None of them had a full sign-off. Every run used 8 threads, in two worktrees
of the working tree with a build folder each, two runs at a time.

As a reference, release 1.3's flow (commit 67811c2) was rebuilt to global
routing in the same way. It gave release 1.3's placed layout again (DEF
a851bb18) and the same report after global routing, -4.35 ps of setup at
SS, so the runs below differ from release 1.3 by the clusters alone.

The setup slack of each run is given in the following table, at SS, in ps.
"Global route" is the report after global routing that gates detailed
routing at -20 ps; the later columns are the flow's final report of each
round on extracted parasitics. Sign-off read release 1.3's final layout
4.4 ps better than the flow's last round.

===  ===================================================  ============  ======  ======  =======  ======  =======
Run  Change                                               Global route  Base    Eco     Balance  Trim    Touchup
===  ===================================================  ============  ======  ======  =======  ======  =======
ref  release 1.3, no clusters                             -4.35         -2.41   +2.69   +14.12   +14.06  +14.03
30   52 clusters, flops clocked at placement              -16.67        -       -       -        -       -
31   55 clusters (reach taken to the core's edges)        -42.40        -       -       -        -       -
32   31 with the spare flops' clocks tied low             -14.50        -       -       -        -       -
33   31, spare flops clocked after the tree               -43.62        -       -       -        -       -
34   45 clusters, none in the station gaps                -52.46        -       -       -        -       -
35   34 with the L2 and merge clusters moved away         -64.92        -       -       -        -       -
36   34 without the L2 and merge clusters (42)            -35.32        -       -       -        -       -
37   34 to the final round                                -52.46        -30.79  -23.92  -16.07   -68.69  -66.43
38   36 to the final round                                -35.32        -2.40   +3.25   -17.99   -16.99  -16.91
39   34, flop clock tied until the tree, on the chains    -41.50        -42.23  -27.39  -13.55   -13.51  -15.28
40   36, flop connected as in 39                          -49.28        +11.50  +9.50   +7.43    +7.46   +7.46
41   36, flop clock and scan input tied until the tree    -44.38        -21.69  -17.41  -7.50    -7.34   -5.63
     (commit c1aa29d)
42   41 with the L2 port's issue registers on one tap     -15.10        -9.93   -29.53  -1.46    -60.62  -13.26
===  ===================================================  ============  ======  ======  =======  ======  =======

Sign-off's slack check (``--only slack``) read run 41's final layout at
+3.2 ps of setup at SS and +14.0 ps of hold at FF, and run 42's at +1.9 ps
and +12.6 ps; both passed, 36 of 36 items. It read release 1.3's layout
4.4 ps better than the flow and these 8.8 and 15.1 ps better.

Runs 37 to 42 were let through the route gate with its floor raised to
70 ps on the command line; the committed floor is still 20 ps. Runs 33 to
38 left the spare flops' clock pins open until the tree was built, and the
placed netlist of run 37 was refused by the equivalence check for the open
pin. Runs 39 and 40 tied the clock until the tree and put the flops on the
chains at placement; the early sign-off of run 39's placed layout failed,
since the 44 scan inputs behind a spare flop were unconstrained, and run
40 has the same connection. Neither connection was kept.

2. Changes
==========

The clusters are placed and fixed before global placement by
``flow/spare_cells.tcl``, at the sites that ``scripts/spare_plan.py`` chose
from the placed floorplan (``flow/spare_clusters.tcl``). Each holds the mix
of the block specification, section 13.1, on three rows, with every gate
input tied through the cluster's own ties and every gate output open.

The first plan (run 30) checked its reach on a 1.5 um grid of row points
and missed it on the placed layout (31.3 um and 55.7 um against 30 and
55 um), so the plan now covers 1 um points to the core's edges and keeps
1 um inside each bound (run 31). Run 31's worst path ran from the L2 port's
issue registers to the dispatch and back to ``u_l2_port.unissued``, with
repeaters in the 4 um gaps between the middle station fences, where two
clusters stood at the places of two of release 1.3's repeaters. The three
middle fences and their gaps became one station column with no clusters
and a reach of 75 um (run 34), since its middle is 54 um from either side
and its ends hold bank macros.

Runs 34 to 36 and 37 to 38 then compared the clusters that the
specification wants in the L2 port's issue logic and the merge control.
With them in place (runs 34, 37, 39) or moved 14 to 22 um away (run 35)
global routing left -52 to -65 ps, and without them -35 ps; to the final
round, run 38 ended 49 ps better than run 37. The L2 port and the merge
control now rely on the reach clusters, the nearest 25 um from their
control registers.

A spare flop whose clock is joined only after the tree is built does not
steer the tree builder, but one whose clock pin is open fails the placed
netlist's equivalence check, and one on a scan chain without a clock
leaves the next flop's scan input unconstrained in the early sign-off.
The spare flops now keep clock and scan input tied low until the tree is
built; ``flow/cts_repair.tcl`` then clocks each from its nearest ungated
leaf and stitches it into a shortest chain, which left all eight chains at
2,715 flops (run 41). The placed netlist's equivalence check leaves the
spare cells out after checking that nothing outside them reads them; that
check was seen to fail on a copy in which ``spare_00_buf2_0`` drove a cell
of the design.

3. Findings
===========

Every layout with clusters lost setup against release 1.3: after global
routing by 10 to 60 ps, and at the final round by 7 ps (run 40) to 80 ps
(run 37). The loss does not follow the clusters' area (62 to 82 um2) or
their clock load; it moves with small changes of the placement, in both
directions, and the eco rounds amplify it.

* Global routing. The worst path in runs 31 and 33 to 37 is the L2 port's
  issue round trip: from ``u_l2_port.entry`` or ``issue_select`` through the
  issue logic at x 85 um, eight repeaters to the dispatch at x 325 um, and
  back through four more to ``unissued``, about 1,000 um of wire. Release
  1.3's worst path after global routing is the same one, at -4.35 ps.
* Clock. In run 41's eco round the path launched under tap 0 at 278 ps and
  was captured under tap 1 at 228 ps: the 640 entry registers lie across
  the border of the first two slices (x 56 um), and tap 0's branch to them
  is one buffer level deeper. Run 42 put the entry, issue select, issue
  pointer and ``unissued`` registers (653) on the tap of their median
  register, tap 0, through a list of register groups read by
  ``flow/clock_trunk.tcl``. Global routing then left -15.1 ps instead of
  -44.4 ps, the balance round -1.5 ps instead of -7.5 ps, and the L2 issue
  path was no longer the worst, but the trim round lost 59 ps (below) and
  the touch-up round ended at -13.3 ps against run 41's -5.6 ps. The
  change was not committed.
* Trim round. In run 37 the port trim plan made a gate clone of the write
  queue one size smaller (``u_wq.u_queue.g_flop[3].u_gate.u_cell_clone_3``,
  ICGx4 to ICGx2) for its port registers, and setup fell from -16.1 to
  -68.7 ps on a path into ``u_wq.u_queue.head_data[175]``. In run 42 the
  plan made 15 leaves of tap 0 larger and 17 of tap 7 smaller, and setup
  fell from -1.5 to -60.6 ps on ``u_l2_port.wdata[249]`` to
  ``u_wq.u_queue.head_data[249]``. The plan judges port register offsets
  alone and is taken whatever it costs in setup; the touch-up round did not
  win the loss back. The path from the trim plan to the loss was not
  traced.
* Balance round. In run 38 the second clock plan left a path from
  ``u_wq.u_queue.read_pending`` to ``head_data[86]`` at -18 ps, with 100 ps
  of hold buffers from the round's hold repair on it.

4. Checks
=========

On run 41's final layout: the spare reach check passed (29.4 um, station
reach 72.4 um, no spare used), the floorplan check passed (8 chains of
2,715 flops with the 42 spare flops on them, utilization 54.2% against
release 1.3's 53.8%), the scan shift check sent 256 bits through each of
the 8 chains on its netlist in 2,971 cycles, and sign-off's slack check
passed as given in section 1. ``signoff run signoff/cmc.toml --only
clocks,structure,equiv,electrical,placement,routing`` passed all six with
no exception that names a spare cell. Its clock figures are worse than
release 1.3's, as given in the following table (SS unless noted).

=========================  ===========  ===========
Figure                     Release 1.3  Run 41
=========================  ===========  ===========
Skew                       38.9 ps      53.4 ps
Mean clock arrival         247.8 ps     274.6 ps
Port register offset       9.7 ps       10.3 ps
Clock-pin slew, TT         45.3 ps      46.0 ps
=========================  ===========  ===========

The encode disable ECO was built on run 41's layout as run 43 (``make
eco-layout``, 8 threads). It added 350 cells, used no spare cell (the spare reach check
passed on it with 0 of 630 used), resized 66 and moved none, and kept 989
of its touched nets below M6. Its new flops went to chains 3 and 4.
``signoff run signoff/cmc_eco.toml --only slack,frozen,clocks,goals``
passed slack (36 of 36), frozen (4 of 4) and clocks (10 of 10). Its goals
check reported an error, since a partial run measures none of the figures
of the limits' goals; the ECO's own goals passed: 0 cells moved, 350 added
(at most 390) and 1,362 nets rerouted (at most 1,500). Its figures are
given in the following table against release 1.3's ECO layout.

=========================  ===========  ==============
Figure                     Release 1.3  ECO on run 41
=========================  ===========  ==============
Setup, SS                  +14.2 ps     +5.2 ps
Hold, FF                   +12.9 ps     +7.3 ps
Skew                       40.7 ps      53.3 ps
Port register offset       10.4 ps      10.2 ps
Clock-pin slew, TT         45.3 ps      46.0 ps
=========================  ===========  ==============

The ECO's skew is that of its base to 0.2 ps (53.4 ps), where release
1.3's ECO added 1.8 ps to its base's 38.9 ps, so the patch's nets below M6
keep it from the trunk. The base's own skew is 14.5 ps over release 1.3's.

On run 41's placed layout, the same as the commit's: the floorplan check
passed (8 chains of 2,709 and 2,710 flops before the spare flops join,
utilization 49.7%), the spare reach check passed (reach 29.4 um against
30 um, station reach 72.7 um against 75 um, 42 clusters of 630 cells,
62.5 um2) and failed on the copy without cluster 26 (3,358 cells beyond
30 um, worst 47.8 um), the equivalence check of the placed netlist passed
with the 630 spare cells left out, and the early sign-off passed (lock,
placement, exceptions, constrained, sdc). The plan script rebuilt the
committed cluster table byte for byte. CI (``.ci/run`` from a clean clone
of c1aa29d with an empty home) passed in 10 minutes 10 seconds and placed
the same layout, DEF aa113c43.

Sign-off's equivalence, RTL and structure checks and the netlist
simulation passed on a placed layout of an earlier plan (52 clusters, flop
clocks tied), with no exception. They were not run on a routed layout with
clusters.

The sign-off lines of runs 41 and 43 were these::

   signoff 1.6d: cmc (block, asap7)
   PASS  slack        36 of 36 items passed, 535 s
   figures: period_ns=0.888 setup_slack_ns=0.003179 hold_slack_ns=0.014028
   PASS  structure    6 of 6 items passed, 40 s
   PASS  placement    4 of 4 items passed, 50 s
   PASS  equiv        6 of 6 items passed, 350 s
   PASS  electrical   13 of 13 items passed, 704 s
   PASS  routing      5 of 5 items passed, 901 s
   PASS  clocks       10 of 10 items passed, 2228 s

   signoff 1.6d: cmc_eco (block, asap7)
   PASS  frozen       4 of 4 items passed, 226 s
   PASS  slack        36 of 36 items passed, 623 s
   PASS  clocks       10 of 10 items passed, 2086 s
   ERROR goals        3 of 7 items passed, 0 s
   figures: period_ns=0.888 setup_slack_ns=0.005225 hold_slack_ns=0.007293

5. Open
=======

* No base layout with clusters meets release 1.3's setup floor. The
  committed flow's layout (run 41) reads +3.2 ps at sign-off against the
  floor of +18.5 ps; its hold, +14.0 ps, meets the floor of +13.5 ps, and
  its utilization is 54.2%, 0.3% over the floor with the clusters' share.
* The ECO on run 41's base misses the floors of setup (+5.2 against
  +14.2 ps), hold (+7.3 against +12.9 ps) and skew (53.3 against 39.2 ps);
  the skew comes from the base.
* Run 41's base misses the skew floor by 14.5 ps; the cause was not
  traced.
* Neither layout had a full sign-off: lock, bench, coverage, mutants,
  gatesim, RTL, crossings, grid, antenna, power, IR, DRC, LVS, corners,
  parasitics, sdc, constrained, exceptions, rebuilt, levels and faults
  were not run on them, no views were written, and release 1.4 was not
  made.
* The trim round takes its plan whatever it costs in setup. A guard that
  kept the balance round's layout where the trim round loses setup would
  have left runs 37 and 42 at -16.1 and -1.5 ps before the touch-up. Not
  built.
* Run 42's register groups on one trunk tap are not committed.
* A duplicate scan of the change against release 1.3's last commit lists
  two pairs alike in shape: the scan chain walk of ``flow/cts_repair.tcl``
  beside the branch walk of ``flow/clock_branches.tcl``, and the row
  placement of ``flow/spare_cells.tcl`` beside that of the trunk buffers
  in ``flow/clock_trunk.tcl``. Neither was merged.
* The reach check's fault case names one cluster of the committed plan; a
  new plan needs a new choice.
