.. ===========================================================================
.. r13_release_1_1.rst : release 1.1, its layout, sign-off and record
.. ===========================================================================

=============================================================
Runs 13 to 15: release 1.1, its layout, sign-off and record
=============================================================

1. Runs
=======

Release 1.1 is commit 1cefa79. It changes the clock tree, the power grid,
the eco rounds and the writing of the views, and leaves the RTL, the
function, the outline and the limits as they were. Three runs judged it.

Run 13 (first layout)
   The layout with every change but the balance round, built at 8 threads
   in a working copy, signed off in full with ``signoff run
   signoff/cmc.toml -j 4``. Every check passed but ``rebuilt``, whose views
   had not been built. It gave the clock and grid figures that led to the
   balance round and to the VSS item of section 7.

Run 14 (release)
   A clean clone of 1cefa79 with an empty build folder. ``make signoff
   SIGNOFF_ARGS=--release SIGNOFF_CORES=4 THREADS=8`` rebuilt the layout
   from synthesis, wrote the views and ran every sign-off check and every
   own check.

Run 15 (record)
   A second clean clone of 1cefa79 with an empty build folder, run side by
   side with run 14 (``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=4
   THREADS=8``). It wrote ``runs/signoff.csv``.

The verdict lines are given below. Runs 14 and 15 rebuilt the same final
DEF (fa71d283950d600a...), and every view of both equals
``views/checksums.txt`` (``PASS 13 views equal the committed checksums``).

.. code-block:: text

   run 13  signoff run signoff/cmc.toml -j 4
           SIGNOFF FAIL cmc: 29 passed; failed: rebuilt (views not built)
   run 14  make signoff SIGNOFF_ARGS=--release SIGNOFF_CORES=4 THREADS=8   (6137 s)
           SIGNOFF PASS cmc: 30 passed; not applicable: frozen, antenna, levels, faults
   run 15  make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=4 THREADS=8    (6232 s)
           SIGNOFF PASS cmc: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every own check of ``make signoff`` passed in runs 14 and 15: clock report
at SS, TT and FF, floorplan, bus plan (all rules), SLVT share 6.3%,
utilization 53.8%, netlist latencies 3, 5 and 5 cycles, scan shift through
8 chains, the four-state run, and the views' checks.

2. Repeatable views
===================

Release 1.0's GDS and SPEF carried their time of writing. The final GDS now
has zero dates in its library and cell headers (``scripts/gds_fixed_date.py``,
293 headers), and each SPEF view has the fixed line ``*DATE "00:00:00
Thursday January 1, 1970"``. ``views/checksums.txt`` was written by ``make
views`` on the layout of the working copy (final DEF fa71d283), and the own
check ``views-check-repeat`` compares every rebuilt view with it. Its fault
case, one changed digit, was seen to fail. The SHA-256 of every view of the
release is given in the following table.

.. code-block:: text

   f0c4a00e716dab9816ebc25d58eb4de7ec7bfadbbb211c0dcf1f5bd7d0fbc8e0  cmc.gds
   33bfa2aa307f0ec2f1206f0ce10b063722a786f365728d4356c346f821c6bf35  cmc.lef
   29e0243b3933ba81fa55178b7473e7435310c5a277e3bf6bacf6b6ac3fd584c7  cmc_ss.lib
   d3b599bf0fc95fa122e31332c4ceefbb26be6c9c85a760e811dddda1b83b6867  cmc_tt.lib
   61e6229e203c07a262b8f2c124008047e176cf2f47b1d5a0b1abbef810ff9475  cmc_ff.lib
   82813ef21adc80ccdd99c844c3215e7a6fac642a7a6796fbb82e231666a6fee6  cmc.v
   1e86a0f1ba44f87191dc3324f4d25fe9e49f3d2628869660fd7fdce05e521c21  cmc_ss.spef
   1e86a0f1ba44f87191dc3324f4d25fe9e49f3d2628869660fd7fdce05e521c21  cmc_tt.spef
   1e86a0f1ba44f87191dc3324f4d25fe9e49f3d2628869660fd7fdce05e521c21  cmc_ff.spef
   722bbfe737eed6b7c6f6f7ed486d9a17ca6f4453de5671ed64a3e1bc90097de0  cmc_func.sdc
   108214c7d244a7a63aca66be0ae34d2dd79a92b11f120357e7bb45ae9f9815a5  cmc_shift.sdc
   48b7f68838f883acec8ff14111e179b66567291bf2e0fa4773fe691e94b4deb4  cmc_pins.txt
   c5d1c2b150e3e69c30d00cf4ccca81bd153db709bf884aff7f03921e09315ed7  bus_plan.rst


3. Clock slew at the sinks
==========================

The five worst clock-pin slews of release 1.0 at TT and SS are given in the
following table (``make clock-slews`` on the release 1.0 layout and sign-off
run 12's parasitics). The model column is the slew that the tree builder's
own wire model (M5 clock wires, placement estimate) gives for the same pin
on the same layout. Every pin hangs on one leaf, ``clkbuf_leaf_4_clock_tap_0``
(BUFx12f, 64 port registers of ``u_l2_port`` at the west edge, a 19.3 um
box, driver at x 1.9 um).

==================================  ======  ============  ==========  ========
Pin (TT, then SS)                   Reach   Extracted     Model       Driver
                                    (um)    (ps)          (ps)        out (ps)
==================================  ======  ============  ==========  ========
``u_l2_port.rdata[207]``            12.9    58.7 / 65.2   33.8 / 44.1 33.2
``u_l2_port.wdata[114]``            6.8     58.6 / 65.1   34.7 / 44.8 33.2
``u_l2_port.wdata[64]``             6.1     58.6 / 65.1   34.7 / 44.8 33.2
``u_l2_port.wdata[59]``             6.2     58.5 / 65.0   34.8 / 44.8 33.2
``u_l2_port.wdata[43]``             8.6     58.4 / 64.9   33.7 / 44.1 33.2
==================================  ======  ============  ==========  ========

The leaf's pin and wire capacitance equalled its neighbour's
(``clkbuf_leaf_5_clock_tap_0``, 63 registers, worst pin 35.5 ps), but the
router strung it as a chain: the resistance from the driver to its sinks
was 667 ohm at the median and 946 at the worst, against 285 and 518 on the
neighbour. The builder's model knows no such chain, so the cause is the
size of the leaf, which the builder had filled to its limit of 64 pins.
Leaves now drive at most 32 registers (``CLOCK_LEAF_SINKS``). The worst
pins of release 1.1 are given in the following table.

==================================  ======  ============  ==========  ========
Pin (TT, then SS)                   Reach   Extracted     Model       Driver
                                    (um)    (ps)          (ps)        out (ps)
==================================  ======  ============  ==========  ========
``u_xbar_pipe.stage_middle[281]``   23.8    42.9 / 51.9   41.7 / 52.0 31.1
``u_xbar_pipe.stage_middle[205]``   24.4    42.8 / 51.9   41.7 / 52.0 31.1
``u_xbar_pipe.stage_middle[254]``   22.9    42.8 / 51.8   41.6 / 51.9 31.1
``u_xbar_pipe.stage_middle[276]``   20.5    42.7 / 51.8   41.3 / 51.7 31.1
``u_xbar_pipe.stage_middle[277]``   21.3    42.7 / 51.7   41.4 / 51.8 31.1
==================================  ======  ============  ==========  ========

All five hang on ``clkbuf_leaf_53_clock_tap_4`` (BUFx6f, 30 registers, a
28.4 um box). Model and extraction now agree within 1.3 ps.

4. The trunk rule
=================

The rule asked for twice the default width on M6 and M7, 64 nm. The width
table of both layers lists 32, 160, 288, 416 and 544 nm only, and metal
wider than 32 nm needs 72 nm of spacing. The router therefore kept the least
width and wrote every trunk segment as TAPER (its log: 1,757 um of the wire
of nets with a non-default rule written as TAPER, 29 nets). The rule is now
160 nm wide with 72 nm spacing. In the routed DEF of release 1.1, 97 um of
such wire is TAPER, at the pins, and the M6 and M7 segments of the trunk
carry the rule. The router left no violation, and sign-off's DRC passed.

The trunk's wire delay did not fall, as the following table shows (SS,
``make clock-stages``). Sign-off's extraction gives the wide wire the
resistance of a default-width one (``clock_gate_east_net``: 3.95 kohm in
release 1.1 against 3.51 kohm in release 1.0, for 259 against about 240 um
of wire), so the gain in resistance does not show in any timing figure. The
rule stays for its spacing and current density, which the extracted
figures do not price.

==============================  ======================  ======================
Trunk net (SS)                  Release 1.0             Release 1.1
==============================  ======================  ======================
``clock_gate_east_net``         53.0 ps, 142.2 um span  56.2 ps, 147.3 um span
``clock_gate_west_net``         48.7 ps, 106.7 um span  43.1 ps, 102.2 um span
``clock_root_net``              45.1 ps, 171.6 um span  46.6 ps, 171.6 um span
==============================  ======================  ======================

5. Gate clones
==============

Clones were made by halving a gate's registers by count, so a register
placed far from the rest of its row stayed in a cluster whose gate stood at
the middle of the others. ``make clock-slews`` counts the registers over
30 um (Manhattan) from the gate or clone that clocks them, as given in the
following table.

=========================================  ===============  ===============
Figure                                     Release 1.0      Release 1.1
=========================================  ===============  ===============
Gates and clones                           302              372
Registers over 30 um from their gate       382 of 9,085     30 of 9,085
Furthest register from its gate            161.8 um         39.0 um
Latest sink at SS                          287.0 ps         268.8 ps
=========================================  ===============  ===============

A register over 30 um from its cluster's median now joins a nearer cluster
of the same gate that has room, or gets a clone of its own. The 30 that
remain lie 30 to 39 um from a gate placed at the mean of its cluster. The
latest sink is now a port register of ``u_l2_port`` (268.8 ps at SS), not
a packer register.

6. Static drop
==============

The worst VDD point of release 1.0 (10.9 mV) sat on the top row's rail at
x 257.6 um, where the row starts at the halo of macro ``u_bank0.u_state3``
and runs 3.7 um of 18 nm rail to its first M2 to M5 via stack. The two
BUFx12f clock buffers of ``u_state2`` and ``u_state3`` share that rail end
and draw 73 uA. The row below, with the same straps and 12 uA, read 4.6 mV.
VDD now has a second M5 strap halfway along each 5.4 um pitch, which adds
859 um2 of M5 (1.7% of the core). The clock root's two gate roots, which
stood on the root's row and drew 173 uA with it from one rail end, now stand
two and four rows lower.

Sign-off gave the figures in the following table.

=================================  ======================  ======================
Figure                             Release 1.0 (run 12)    Release 1.1 (run 14)
=================================  ======================  ======================
Worst VDD drop                     10.9 mV (1.555%)        9.35 mV (1.336%)
Place of the worst VDD drop        clock buffer of         macro ``u_bank0.u_tag0``
                                   ``u_bank0.u_state2``    (174.3, 102.0)
Left of 2% for the top, VDD        0.445%                  0.664%
Worst VSS drop                     6.2 mV (0.884%)         6.89 mV (0.985%)
=================================  ======================  ======================

VSS rose by 0.1 points. The same stub cause lies on the south edge's first
row for VSS, and a VSS half-pitch strap was tried, but the grid tool drops a
second single-net stripe on one layer without a message. A single stripe
with ``-nets {VDD VSS}`` builds both (checked in a grid trial), and was not
run through the flow in this release.

7. Margins
==========

Release 1.0's figures are the floor. They are compared in the following
table (sign-off run 14, own clock report).

=================================  ==============  ==============  ========
Figure                             Release 1.0     Release 1.1     Kept
=================================  ==============  ==============  ========
Setup slack, func SS               +13.4 ps        +10.9 ps        no
Hold slack, func FF                +12.1 ps        +11.7 ps        no
Static drop, VDD                   1.555%          1.336%          yes
Port register skew (sign-off)      10.9 ps         13.6 ps         no
Insertion delay, SS                287.0 ps        268.8 ps        yes
Clock skew, SS                     39.2 ps         35.9 ps         yes
Clock slew, TT                     58.7 ps         42.9 ps         yes
Utilization                        53.8%           53.8%           yes
Bus plan                           every rule      every rule      yes
=================================  ==============  ==============  ========

Three margins are lost: setup at SS by 2.5 ps, hold at FF by 0.4 ps and port
register skew by 2.7 ps. The ten worst setup endpoints at SS (own report on
the clock report's parasitics) are all in the packer's min and max
reduction (``u_packer.stage_low`` and ``stage_high``, from the write path
station) but one, ``u_bank1.victim[0]``, the same classes as in release
1.0. No round to win them back was run.

8. Not done and weaknesses
==========================

* Setup at SS, hold at FF and port register skew are below release 1.0's
  floor (section 7), so the exit of the release issue is not met in full.
* VSS drop rose from 0.884% to 0.985% (section 6).
* The trunk's wide rule does not lower its extracted delay (section 4).
* Runs 14 and 15 ran side by side on one machine; the GDS and SPEF checksums
  of both are equal and equal the committed ones.
* The margin losses were known from run 13 and the quick check before the
  release commit; time did not allow another layout.
