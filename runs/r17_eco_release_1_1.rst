.. ===========================================================================
.. r17_eco_release_1_1.rst : encode disable ECO on the release 1.1 layout
.. ===========================================================================

====================================================
Runs 17 to 19: encode disable ECO on release 1.1
====================================================

1. Runs
=======

The encode disable register and the read queue fix (``eco/rtl.patch``) were
built as a functional ECO on release 1.1's final database (final DEF
fa71d283), in a build made from release 1.1's clean build of run 14. Every
round ran ``make eco-layout`` at the round's fixed 8 threads, and was judged
by ``make eco-frozen`` (frozen, equivalence and placement). The runs that
decided something are the following.

- Run 17: the patch of run 16, applied in place, on release 1.1. The frozen
  and placement checks passed and equivalence failed.
- Run 18: the twin patch with setup repair and threshold swaps (commit
  658f4e3). The full sign-off of ``signoff/cmc_eco.toml`` passed 29 checks
  and failed electrical.
- Run 19: run 18 with buffers for the new loads of weak kept nets (commit
  88e1e59), signed off in full with ``--record``.

2. Equivalence of the patch
===========================

The patched RTL synthesizes to a netlist whose read queue control differs
far more than the RTL does: the patch between the two synthesized netlists
holds 229 cells and drops 241. Applied in place on the release database, as
in run 16, it failed equivalence on 1,053 registers (the packer's format and
state registers, the read queue's control and its 1,024 flop stage data
registers) and 8 macro inputs. Three causes were found, each by tracing one
failing register in the layout against the synthesized netlists.

- Placement repair had rebuilt the logic of the release: a gate of the
  synthesized netlist may be gone (remapped) while its net stays, driven by
  other gates. A dead gate that the layout lacks could not be disconnected,
  so two nets had two drivers. More generally, the loads of a released net
  in the layout need not be those of the synthesized netlist, so editing a
  kept gate in place leaves the layout's own copies of its logic on the old
  function.
- The clock tree step clones clock gates for far clusters of their
  registers. The patch moved the enable of the read queue's four flop stage
  gates, but not of their 28 clones, which clock most of the 1,024 data
  registers.
- Placement repair moved an inverter and gave the net's name to its other
  side: net ``_029037_`` of the layout carries the complement of its
  namesake. A 64-pattern signature of each of the 1,090 released nets that
  the patch reads found it, with five more that differ.

The patch is now built beside the released logic (``tools/eco_patch.tcl``).
Every net whose function may change gets a twin driven by a twin gate (333
nets, 102 twins of kept gates), and only the register, clock gate and macro
pins move to the twins, on clock gate clones too. The layout round compares
the signatures of the nets it reads and makes the six that differ or are
missing again from copies of their released gates, and it checks that none
of the 648 registers it reads or drives is stored inverted. The patch,
applied to the released synthesized netlist, was proved equal to the
patched RTL by the equivalence tool before it was run on the layout, and the
equivalence check of sign-off passes on every layout of runs 18 and 19.

3. Timing of the patch
======================

The twins copy the synthesized structure of logic that placement repair
had rebuilt for the release, so the first twin layout missed setup by 110.7
ps in the flow's final report, on the read queue's ``macro_unread[6]``.
Setup repair of the patch alone (kept cells and nets untouchable) took back
each of its steps, since each cost hold slack at some kept end; with hold
checks left out of that session it brought the flow's figure to -31.6 ps.
The rest were packer paths whose kept cells the new gates load. After
detailed routing, the round extracts the layout as the final report does
and gives each combinational cell of a path under 2 ps its SLVT twin, which
has the same footprint and changes no wire. The following table gives the
setup slack at SS of each step.

==================================================  ==================
Step                                                Flow final report
==================================================  ==================
Release 1.1                                         -2.09 ps
Twin patch, no repair                               -82.4 ps
Twin patch, sizing of new gates only                -103.7 ps
Repair of the patch, hold left out                  -31.6 ps
With threshold swaps on the routed layout (run 18)  +2.26 ps
With buffers for weak kept nets (run 19)            -0.20 ps
==================================================  ==================

Run 18 first read its routed timing without parasitics: OpenROAD's
extraction reaches the timer only through a SPEF, which the round now
writes and reads, as the final report does.

Run 18's sign-off failed electrical only: 85 pins over the 0.32 ns slew
limit at SS, all on the kept net of an OR3x1 to which the patch had added 30
loads (0.3585 ns). Kept nets of the smallest drive with eight new loads or
more now feed them through a buffer of the patch's own (10 nets).

4. Figures
==========

Run 19 was signed off in full with ``make eco-signoff SIGNOFF_ARGS=--record
SIGNOFF_CORES=12`` on commit 88e1e59 with its views, and wrote the 15
figures of ``cmc_eco`` to ``runs/signoff.csv``. Its figures are compared
with release 1.1's (runs 14 and 15) in the following table.

===============================  =======================  =======================
Figure                           Release 1.1              ECO layout, run 19
===============================  =======================  =======================
Setup slack, SS / TT / FF, ps    +10.9 / +202.6 / +268.0  +11.1 / +201.8 / +266.0
Hold slack, SS / TT / FF, ps     +29.6 / +20.4 / +11.7    +29.6 / +20.4 / +11.7
Clock insertion, SS mean, ps     256.4                    256.7
Clock skew, SS, ps               35.9                     35.9
Clock slew at the sinks, TT, ps  42.9                     42.9
Port register skew, ps           13.6                     14.0
Static drop, VDD                 1.336%                   1.336%
Power on the workload, TT, mW    142.0                    142.0
Utilization                      53.8%                    53.9%
Placed cells                     108,478                  108,838
Cells added / removed            -                        360 / 0
Cells moved / resized            -                        0 / 117
Nets rerouted                    -                        1,272
Mutants, all / control           100% / 95%               100% / 95%
===============================  =======================  =======================

The 117 resized cells are kept cells that the threshold swaps gave their
SLVT twins. The two flops of the register are clocked from the leaves
``clknet_leaf_8_clock_tap_4_net`` and ``clknet_leaf_23_clock_tap_5_net``
and stitched into chains 6 and 7, which then hold 2,710 flops each like the
other chains but two (2,709).

5. Checks
=========

The verdict of run 19 is SIGNOFF FAIL: 29 checks passed, among them
frozen, equiv, placement, slack, electrical, clocks, drc, lvs, ir, bench,
coverage, mutants and goals, and routing failed.

.. code-block:: text

   FAIL  routing      4 of 5 items passed, 1337 s
           fail rules/Rect_Only/M7: 3 in .../routing/violations.txt:
           clock_gate_slice_5_net at 319.680 56.424 um, ...
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL cmc_eco (not signed off): 29 passed; failed: routing;
   not applicable: antenna, levels, faults, record

The router of the patch round rerouted a piece of the clock trunk net
``clock_gate_slice_5_net`` (non-default rule, M7) as a neighbour and left
three non-rectangular shapes on M7. Run 18's layout, routed from the same
start without the ten load buffers, passed routing. The trunk nets are not
yet held out of the patch round's routing.

The own checks of run 19 did not run: with the patched copy named, the
sub-make of ``eco-checks`` took release 1.1's synthesis for stale and began
to rebuild release 1.1's flow from the patched RTL in the run's build, which
was stopped. ``eco-checks`` now keeps the ECO layout and the release netlist
as they are (``make -o``); that change was not run. The bus plan, SLVT,
utilization, latency, scan shift and clock report checks of the ECO layout,
and the checks of its views, have therefore not been run on run 19's
layout. The four-state run on the patched RTL passed.

6. Not run and weak points
==========================

- Release 1.2 was not made: run 19 fails routing, its own checks did not
  run, and neither a ``--release`` run from a clean checkout nor a second
  clean build was made. ``make signoff`` was not run end to end with the
  ECO. Run 19's views and record figures are committed.
- The guard that stops the round on a register stored inverted in the
  layout was not seen to fail: no register that the patch reads or drives
  is stored so on release 1.1.
- The signatures find a net of another function only where 64 patterns
  tell the two apart; the equivalence check of sign-off is the proof.
- The threshold swaps resize kept cells (117 in run 19), which the frozen
  check allows but counts.
- The patch's session times the layout with slow and fast corners loaded,
  and its placement estimate was 25 ps off the extracted figure for the new
  nets; only the routed, extracted step is trusted for setup.
