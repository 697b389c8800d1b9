.. ===========================================================================
.. r23_release_1_3.rst : release 1.3 layouts, the margins of release 1.0 won back
.. ===========================================================================

==========================================================================
Runs 23 to 25: the margins of release 1.0 won back on a new release 1.1
==========================================================================

1. Runs
=======

Release 1.1 kept three of release 1.0's margins below their floor: setup at
SS (+13.4 to +10.9 ps), hold at FF (+12.1 to +11.7 ps) and the port register
offset from the mean clock arrival (10.9 to 13.6 ps), and release 1.2, the
encode disable ECO on release 1.1, carried them (14.9 ps of port register
offset). The RTL, the function, the outline, the grid and the limits stay as
they were; only the eco rounds at the end of the base flow changed, so every
stage up to the finished base layout (synthesis to ``finish``) is release
1.1's, from the same inputs. The new base layout and the ECO rebuilt on it
are release 1.3's layouts. Three runs, all in the working build, led to
them.

Run 23 (first layout)
   The working copy at commit 98e709a, with the changes of section 2 but the
   plan's tie rule and
   the second trim pass, in the working build, restarted from release 1.1's
   finished layout. The balance round's plan took one delay buffer out of
   87 branches, and the branch means after it spread over 44.3 ps (233.2
   to 277.5 ps) against the 16.9 ps planned: ``clock_tap_0``, which the plan
   left alone, came 24.7 ps later, and ``clock_tap_1``, whose delay buffer
   came out, only 1.2 ps earlier. The run was stopped before the trim round.

Run 24 (second layout)
   The same with the plan's tie rule (section 2.2). Setup at SS +16.7 ps and
   the port trim's own figures were on target, but sign-off (``--only
   slack,clocks``) read +5.8 ps of hold at FF on the L2 write data inputs,
   and the clock report 11.8 ps of port register offset at SS on six L2
   request registers (section 2.4 and 2.5).

Run 25 (release 1.3 layouts)
   The same with the trim's second pass and the hold list's reading order,
   built in the working build by ``make final``, ``make eco-layout``,
   ``make views`` and ``make eco-views`` (8 threads), and signed off there
   by ``make signoff``. Section 6 gives its verdicts.

2. Changes
==========

2.1 Setup and hold margins of the eco rounds
--------------------------------------------

The eco rounds repaired setup to 10 ps on their own parasitics, which left
+10.9 ps at SS in sign-off, and the touch-up round's hold list buffered each
endpoint under 12 ps at FF, which left +11.7 ps. The setup margin is now
16 ps (``ECO_SETUP_MARGIN``) and the hold list's 14 ps
(``HOLD_LIST_MARGIN``), in ``flow/eco.mk``. In run 25 the first eco round
reached +16.1 ps on its own timing by resizing 107 cells (release 1.1's
round: 85 cells, to +11.7 ps).

2.2 The branch plan's choice of target
--------------------------------------

The clock plan (``flow/clock_plan.tcl``) moves each branch by whole delay
buffers (17 ps at SS), so every target within one step leaves about one
step of spread between the branch means; on the eco round's layout of run
23 all 35 targets gave 16.8 to 17.0 ps. The plan took the first target of
the least spread, to 0.1 ps, and that target changed from run to run with
the tenths: release 1.1's balance plan added 73 buffers and took out 2, run
23's took out 87. Every change lands off its step (a buffer taken out of a
chain leaves the buffer ahead of it to drive the chain's wire), so the plan
now takes the target with the fewest changes among those within 1 ps of the
least spread. The delay buffer ahead of a trunk tap is never taken out,
since the tap's wire then joins the trunk (run 23).

2.3 Port register trim
----------------------

The branch plan is measured at SS alone, and the branches do not track
alike across corners: a gated branch behind the long east gate root comes
later at FF, a tap branch with more cells later at SS. In release 1.1 the
port registers stood up to 13.6 ps from the mean at FF (the first register
behind ``scan_in[7]``, on a packer gate clone) and 11.9 ps at SS (L2
request registers). A trim round now runs between the balance and the
touch-up round:

* ``flow/port_trim.tcl`` measures, one session a corner on the balance
  round's extracted layout, every port register's offset from the mean sink
  arrival under every size of the leaf buffer or gate that clocks it and of
  the buffer or gate above that; and, for a leaf buffer with at most four
  port registers and other loads, the offset at its input, where the
  registers may be handed up behind the same gates, with each size of its
  parent where no other port register lies below the parent.
* ``flow/port_trim_plan.py`` takes, for every driver whose port registers
  stand over 8 ps from the mean at some corner, the choice with the
  smallest worst offset over the three corners, if it gains 1 ps and keeps
  the load slew within 48 ps at TT.
* A second pass times every size again with the first plan applied, since
  a leaf resized under a shared parent loads the parent and moves its
  siblings (section 2.5), and adds its choices to the first plan's.
* ``flow/eco.tcl`` applies the plan in the trim round, which then repairs
  and routes as the other rounds do.

Drive strength does not order delay here: a BUFx6f leaf came 4.7 ps
earlier as BUFx12f and 5 ps later as BUFx8 at SS, so every size is timed.

2.4 The hold list's reading order
---------------------------------

The port budgets count from the register at the mean clock arrival, which
the constraints choose when they are read. Sign-off reads the parasitics
before the constraints; the hold list read them after, so its reference was
chosen on unwired arrivals. In run 24, sign-off read +5.8 ps of hold at FF
from ``l2_wdata[246]`` to its port register, which the list (14 ps) had
passed. ``flow/hold_list.tcl`` now reads the parasitics before the
constraints and again after them, as sign-off does; in run 25 the list held
141 endpoints (123 in run 24).

2.5 What the first trim left
----------------------------

Run 24's trim took six of the seven leaves under ``clkbuf_1_2__f_clock_tap_0_net``
from BUFx6f to BUFx12f. Each leaf's table was timed with its siblings as
they stood, and the six larger inputs on the parent's net left the seventh
leaf, already a BUFx12f, 5.9 ps later at SS than its table said (+11.8 ps
on six L2 request registers). The second pass of run 25 timed the tree with
the first plan applied and took that parent to BUFx12f.

3. Figures against the floor
============================

Release 1.0's figures are the floor. They are compared in the following
table with release 1.1's (run 14), with the new base layout's and with the
ECO rebuilt on it (sign-off run 25, ``--record``, and the own checks of
the same ``make signoff``).

=================================  ===========  ===========  ============  ============  =====
Figure                             Release 1.0  Release 1.1  Run 25 base   Run 25 ECO    Kept
=================================  ===========  ===========  ============  ============  =====
Setup slack, func SS               +13.4 ps     +10.9 ps     +18.5 ps      +0.4 ps       base
Hold slack, func FF                +12.1 ps     +11.7 ps     +13.5 ps      +12.3 ps      both
Static drop, VDD                   1.555%       1.336%       1.336%        1.336%        both
Port register offset (sign-off)    10.9 ps      13.6 ps      9.7 ps        10.5 ps       both
Insertion delay, SS (own report)   287.0 ps     268.8 ps     271.2 ps      273.0 ps      both
Clock skew (sign-off)              39.2 ps      35.9 ps      38.9 ps       40.7 ps       base
Clock slew, TT (sign-off)          58.7 ps      42.9 ps      45.3 ps       45.3 ps       both
Utilization (own check)            53.8%        53.8%        53.8%         53.9%         base
Bus plan (own check)               every rule,  every rule   every rule,   every rule,   see
                                   89.8 um                   89.9 um       89.9 um       below
=================================  ===========  ===========  ============  ============  =====

The base layout, which has release 1.1's function, keeps every figure of
the floor but the bus plan's longest unbuffered run, 0.1 um longer than
release 1.0's (89.9 against 89.8 um, against a rule of 100 um); that run
comes from the routing stages, which are release 1.1's, and release 1.2
read the same 89.9 um. Its clock skew keeps the floor by 0.3 ps only. The
clock slew at TT rose by 2.4 ps to 45.3 ps, at ``u_packer.g_row[1].data[217]``,
behind the gate clone that the trim gave a smaller size (section 7); it
stays under the 52 ps that release 1.1's job set.

The ECO layout keeps hold, drop, port register offset and slew, but not
setup at SS and skew:

* Setup at SS is +0.4 ps, from ``u_expander.credit_count[2]`` through 16 of
  the patch's gates to ``u_rq.u_queue.macro_unread[6]``. The launch
  register hangs on ``clock_tap_4``, which now has two delay buffers, and the
  capture register on ``clock_tap_5``, with one: the launch clock arrives
  50 ps after the capture clock. Release 1.2's patch, on release 1.1's
  tree, read +11.0 ps. The patch round's threshold swaps stopped at
  -17.9 ps on the flow's own timing (every cell of the path is already
  SLVT), and the round resizes no other way.
* Clock skew is 40.7 ps at SS, 1.5 ps over release 1.0's 39.2 ps: the ECO
  raised the latest sink's arrival by 1.8 ps, as release 1.2's ECO raised
  arrivals near the patch.

4. Port register offsets
========================

The own clock report of run 25 gives the offsets of each port group from
the mean sink arrival in the following table, in ps (base layout, then the
ECO layout). Release 1.1's worst were +13.6 at FF (scan) and +11.9 at SS
(L2).

=========  ==============================  ==============================  ==============================
Group      SS                              TT                              FF
=========  ==============================  ==============================  ==============================
``l2``     -5.9 to +8.7 / -6.7 to +9.5     -6.9 to +7.6 / -7.6 to +7.3     -7.6 to +7.7 / -8.2 to +7.4
``dram``   -5.1 to +7.2 / -4.1 to +8.1     -3.3 to +7.9 / -3.8 to +8.9     -5.6 to +9.5 / -5.8 to +10.4
``xbar``   -2.1 to +9.7 / -2.7 to +9.4     -3.9 to +8.5 / -4.5 to +8.2     -5.4 to +8.6 / -5.9 to +8.2
scan       -6.1 to +7.7 / -6.9 to +8.6     -7.0 to +6.8 / -7.5 to +7.7     -7.9 to +7.9 / -8.3 to +8.8
``rst_n``  +8.7 / +8.1                     +7.2 / +6.6                     +6.3 / +5.8
=========  ==============================  ==============================  ==============================

The mean arrivals of the base layout are 247.8, 201.1 and 176.8 ps at SS,
TT and FF (release 1.1: 256.4, 207.2, 181.5), its insertion delays 271.2,
222.9 and 198.4 ps, and its skews 38.9, 36.6 and 36.9 ps. The trim of run
25 resized 21 drivers and handed one port register up; the second pass
took two tap-level buffers (``clkbuf_1_1__f_clock_tap_0_net`` to BUFx24,
``clkbuf_1_2__f_clock_tap_0_net`` to BUFx12f) where the first had resized
their leaves. The plan's own estimate, from the balance round's
parasitics, was a worst offset of 11.8 ps before its second pass; the
finished layout reads 9.7 ps. The plan's log line prints the worst offset
of the drivers it judged before their parents, so it read 11.8 ps
"planned" where the parent's new size brought it to 3.0 ps (section 7).

5. Ten worst setup endpoints at SS
==================================

The ten worst setup endpoints of the base layout at SS are given in the
following table (``make clock-stages``: OpenSTA on the clock report's
extracted parasitics of run 25, the SS corner with the constraints' derates
and uncertainty).

=============================================  ========  ============================================
Endpoint                                       Slack     Class
=============================================  ========  ============================================
``u_l2_port.unissued``                         +18.45    L2 port request entries to the issue state
``u_l2_port.issue_select[4]``                  +20.35    L2 port request entries to the issue select
``u_l2_port.issue_pointer[0]``                 +20.47    L2 port request entries to the issue pointer
``u_l2_port.issue_select[1]``                  +20.57    same
``u_l2_port.issue_pointer[1]``                 +20.61    same
``u_l2_port.issue_select[5]``                  +20.63    same
``u_l2_port.issue_select[2]``                  +20.74    same
``u_l2_port.issue_select[0]``                  +20.93    same
``u_l2_port.issue_select[3]``                  +21.12    same
``u_packer.stage_low[1][1][0]``                +21.41    packer minimum and maximum reduction, from
                                                         the write path station
=============================================  ========  ============================================

In release 1.1 nine of the ten were the packer's reduction (release 1.1's
record, section 7). Those paths now stand from +21.4 ps, and the L2 port's
issue logic leads; its slack in release 1.1 was not recorded. The worst
path runs from ``u_l2_port.entry[0][36]`` through five inverters
of the repair to a 26-load net, at a clock arrival of 270.1 ps.

6. Sign-off
===========

``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=4 THREADS=8`` in the
working build of commit 4b024b0 (layouts and views built before; 4,100 s
with the own checks) gave the following verdicts and wrote ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS cmc: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS cmc_eco: 30 passed; not applicable: antenna, levels, faults, record

The frozen check of ``cmc_eco`` passed with 0 cells moved, 357 added, 0
removed, 31 resized and 1,280 nets rerouted, within its goals (390 and
1,500). Every own check of both layouts passed: the clock report at SS,
TT and FF, the floorplan check of the placed and the final layout, the bus
plan, the SLVT share (6.2%), utilization (53.8% and 53.9%), the netlist
latencies, scan shift through the 8 chains, the four-state run, and the
views' checks (pins, Liberty models against the netlist, latency, and
``PASS 13 views equal the committed checksums`` for each layout).

The sign-off command refuses ``--release`` together with ``--record``
(``SIGNOFF ERROR: CI and releases compare figures with the record; write it
in a run of your own``), as the README says; a first start of this run
with both stopped there. No ``--release`` run of these layouts was made, no
clean clone built them, and no second build compared their views. The
views in ``views/base`` and ``views`` are those of this working build.

Power on the workload is 141.8 mW for the base layout and 141.9 mW for the
ECO layout (release 1.2: 142.1 mW), of which the clock tree is 14.1 mW.
Static drop is 1.336% on ``VDD`` and 0.985% on ``VSS`` on both, as in
release 1.1: the grid is unchanged.

7. Not done and weaknesses
==========================

* Issue of release 1.1 not closed: the ECO layout, which carries the
  function that the top takes, keeps setup at SS at +0.4 ps and skew at
  40.7 ps (section 3), below release 1.0's floor and below release 1.2's
  +11.0 ps of setup. The tree's tap branches now differ by up to one delay
  buffer where the ECO's deep path crosses them; a fix in the patch round
  (sizes beside threshold swaps) or a skew bound in the branch plan was not
  built.
* No release run from a clean clone and no second clean build of these
  layouts were made (section 6); the release stays 1.2 until they are.
* The trim plan's log and comment line give the worst offset of a driver
  whose parent was resized later in the same pass as "planned", without
  the parent's change (run 25: 11.8 ps printed, 3.0 ps timed). The fix was
  left out so that the flow's inputs stay those that built run 25.
* The trim gave the gate clone above a hoisted port register
  (``u_packer.g_row[1].u_gate.u_cell_clone_7``) a smaller size; its branch
  now holds the latest sink at every corner and the worst clock slew
  (45.3 ps at TT). The trim bounds the slew of the trimmed driver's loads
  (48 ps) but not the insertion or skew of the other registers below it.
* The trim times a hoisted register without the wire that joins it to its
  new net, and every size with the parasitics of the balance round.
* The eco rounds still time their repairs with the constraints that the
  flow wrote at its start, whose port budgets count from a reference
  register chosen then; only the hold list chooses it as sign-off does.
* The lines that load a layout and its parasitics repeat across the flow's
  timing scripts (``duplicates`` lists port_trim.tcl beside six others).
* The VSS half-pitch strap was not built; VSS drop stays 0.985%.
* The bus plan's longest unbuffered run is 89.9 um, 0.1 um over release
  1.0's figure (rule: 100 um).
