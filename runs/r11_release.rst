.. ===========================================================================
.. r11_release.rst : release 1.0, its sign-off and its record
.. ===========================================================================

=====================================================
Runs 11 and 12: release 1.0, its sign-off and record
=====================================================

1. Runs
=======

Release 1.0 is commit ed4de2f. Two runs signed off its layout, and both
rebuilt it from synthesis to GDS at 8 threads, with the same final DEF
(sha256 4206848cb2b0d674...), which is also the DEF of the touch-up round
that sign-off's slack check read after run 10.

Run 11 (release)
   A clean clone of ed4de2f, with its build folder empty.
   ``make signoff SIGNOFF_ARGS="--release --record"`` rebuilt the layout and
   the views and ran the project's own checks, but the sign-off command
   refused the pair of options with "SIGNOFF ERROR: CI and releases compare
   figures with the record; write it in a run of your own" (make exit 2).
   ``signoff run signoff/cmc.toml --release -j 4 --out
   build/signoff/release`` was then run on the same build. Its verdict is
   given below. The build folder of run 11 was lost with the machine after
   the run; the figures of run 11 given here are those written down from its
   report and logs at the time.

Run 12 (record)
   The main checkout at ed4de2f, with its build folder empty (a new
   machine). ``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=4 THREADS=8``
   took 102 min 52 s from synthesis to the last own check. It wrote
   ``runs/signoff.csv``, which therefore holds the figures of the release
   layout.

The verdict lines are given below.

.. code-block:: text

   run 11  signoff run signoff/cmc.toml --release -j 4 --out build/signoff/release
           SIGNOFF PASS cmc: 30 passed; not applicable: frozen, antenna, levels, faults
           (rebuilt 7 of 7 passed, record 17 of 17 passed)

   run 12  make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=4 THREADS=8
           PASS  slack        36 of 36 items passed, 788 s
           PASS  ir           2 of 2 items passed, 2358 s
           PASS  clocks       10 of 10 items passed, 2555 s
           PASS  mutants      2 of 2 items passed, 3294 s
           SIGNOFF PASS cmc: 29 passed; not applicable: frozen, antenna, levels, faults, record

In run 11 the record check compared the 17 recorded figures of run 10 with
the release layout and passed them all. Run 12 wrote the record, so its
record check is not applicable. Every figure that both runs gave is equal.

2. Own checks
=============

Both runs ran every own check that ``make signoff`` runs after the sign-off
command, and every one passed. The lines of run 12 are given below; run 11
gave the same figures.

.. code-block:: text

   slow     sinks 21695 (17 SRAM)  mean 260.0 ps  insertion 287.0 ps  latest late 310.2 ps  skew 39.2 ps
   typical  sinks 21695 (17 SRAM)  mean 210.3 ps  insertion 234.9 ps  latest late 253.1 ps  skew 36.6 ps
   fast     sinks 21695 (17 SRAM)  mean 184.2 ps  insertion 208.5 ps  latest late 224.2 ps  skew 36.6 ps
   PASS slow: insertion and skew within 350 and 80 ps        (also typical, fast)
   bus_plan_check: all rules passed
   PASS SLVT share: 5.5% of the logic cells, at most 25%
   PASS utilization: 53.8% of the core of 50076 um2 (cells 16319 um2, macros 10606 um2), at most 55%
   latency xbar_in to xbar_out: 3 cycles, exactly 3 required
   latency l2_req to dram_cmd: 5 5 5 cycles, at most 5 allowed
   latency dram_rdata to l2_rdata: 5 5 5 cycles, at most 6 allowed
   PASS: 8 chains shifted for 2966 cycles
   PASS: control outputs known from cycle 6, 3 cycles after rst_n fell, to cycle 452; 7 DRAM commands
   PASS lef and pin order: 1759 signal pins and 2 supply pins (VDD, VSS on M9) agree with the DEF, M1 to M7 closed
   PASS liberty model: setup and hold of every timed port within 1 ps of the derated netlist,
        clock-to-output within 3 ps of the nominal one

The latency lines stand twice in each run: once on the netlist of the final
DEF, once on the released netlist view.

3. Figures
==========

The sign-off figures of run 10 and of the release layout (runs 11 and 12)
are given in the following table.

==================================  ==========  ==========
Figure                              Run 10      Release
==================================  ==========  ==========
Setup slack, func SS (ps)           +13.4       +13.4
Setup slack, func TT / FF (ps)      +199.3 /    +199.3 /
                                    +254.9      +254.9
Hold slack, func SS (ps)            +27.0       +29.8
Hold slack, func TT (ps)            +15.5       +19.5
Hold slack, func FF (ps)            +7.7        +12.1
Setup slack, shift SS (ps)          -           +5,555.5
Static drop, VDD (%)                1.56        1.555 (10.9 mV)
Static drop, VSS (%)                -           0.884 (6.2 mV)
Port register skew (ps)             10.9        10.9
Clock arrival, sign-off, SS (ps)    260.0       260.0
Clock skew, sign-off (ps)           39.2        39.2
Clock slew, worst sink (ps)         58.6        58.7 (limit 60)
Power on the workload, TT (mW)      141.4       141.5
Clock tree power (mW)               13.5        13.5
Energy of the workload run (nJ)     -           615.2
Placed cells                        -           108,970
Utilization (%)                     53.4        53.8
Mutants, full and control draw      30 of 30,   30 of 30,
                                    19 of 20    19 of 20
DRC beyond a stock block's          0           0
==================================  ==========  ==========

The touch-up round, which since 0f825ab buffers every endpoint under 12 ps
of hold at FF (35 endpoints in this layout), raised hold at FF from 7.7 to
12.1 ps and left setup at SS at +13.4 ps. Its log in run 12 reads 1,934 hold
buffers inserted and 621 instances resized, with 3,003 endpoints padded for
coupling and variation. Cell area rose from 15,978.8 um2 (run 10's record) to
16,140.6 um2, 0.3 points of utilization. Hold at FF is now above run 8's
9.6 ps, as issue 8 asked.

4. Clock stages
===============

``make clock-stages`` on the layout of run 12 gave the following latest
branch at SS (cell and wire delays in ps, spans in um). It is the same as
the branch of run 10's layout.

.. code-block:: text

   latest sink u_packer.g_row[11].data[84]$_DFF_P_/CLK at 287.0 ps
     stage                        cell                  cell_ps  out_ps  wire_ps  span_um
     clk                          port                     0.0     0.0     12.4      9.6
     clock_gate_east              BUFx16f_ASAP7_75t_SL    23.0    35.4     53.0    142.2
     clock_gate_slice_5           BUFx16f_ASAP7_75t_SL    44.9   133.4     13.0     37.0
     clock_gate_tap_5_0           BUFx16f_ASAP7_75t_SL    26.0   172.4      0.3      1.4
     clock_delay67517             BUFx2_ASAP7_75t_SL      19.4   192.2      0.1      0.4
     u_packer.g_row[11].u_gate    ICGx4_ASAP7_75t_SL      20.2   212.5      1.3     13.6
     clkbuf_0__023274_            BUFx12f_ASAP7_75t_SL    25.8   239.5     25.8    127.1
     clkbuf_leaf_0__023274_       BUFx6f_ASAP7_75t_SL     21.7   287.0      0.1      2.3

   median sink u_xbar_pipe.stage_west[134]$_DFF_P_/CLK at 259.4 ps
     clk -> clock_root -> clock_trunk_west -> 2 delay buffers -> clock_tap_0
         -> clkbuf_1_2__f -> clkbuf_leaf_14 (SLVT throughout)

The latest sink hangs on the one branch of its gate's clone whose register
was placed at x 175.8 um, 104 um west of the clone at x 279.7 um, so the
clone's root buffer drives 127 um of wire (25.8 ps). Every other packer
branch arrives 17 ps or more earlier. No run moved that register; it leaves
the insertion delay 63 ps inside the bound at SS.

5. Worst setup endpoints
========================

``make clock-stages`` on the layout of run 12 gave the ten worst setup
endpoints at SS on the extracted layout, given in the following table. The
release has no next run; the column says what a later run would weigh.

==================================  ==========  ===================================  ===============================
Endpoint                            Slack (ps)  Class                                Next
==================================  ==========  ===================================  ===============================
``u_packer.stage_high[1][1][2]``    +13.4       write station to packer stage, the   nothing in the release; the
                                                ``l2_wdata`` segment east of         segment's 707.5 ps is the
                                                ``u_station_write``                  longest of the bus plan
``u_packer.stage_low[2][0][4]``     +14.0       the same segment                     as above
``u_packer.stage_high[1][0][0]``    +15.0       the same segment                     as above
``u_packer.stage_low[0][0][2]``     +16.9       the same segment                     as above
``u_packer.stage_high[1][1][0]``    +18.6       the same segment                     as above
``u_packer.stage_high[1][1][1]``    +18.6       the same segment                     as above
``u_packer.stage_high[0][0][3]``    +19.9       the same segment                     as above
``u_packer.stage_high[1][0][3]``    +20.0       the same segment                     as above
``u_packer.stage_high[1][1][3]``    +20.1       the same segment                     as above
``u_packer.stage_high[1][0][4]``    +20.5       the same segment                     as above
==================================  ==========  ===================================  ===============================

``make bus-delays`` on the same layout gave every segment delay of the bus
plan within 1.0 ps of the figures that the Berehynia-CMC bus plan, section
Measured figures, gives from run 10, and the same longest runs between
repeaters. The bus plan's measured figures were therefore left as they are:
the document is an input of the router's layer settings, and a change to it
would rebuild the released layout.

6. Views
========

The checksums (SHA-256) of the views of run 11 are given below, from
``build/views/checksums.txt`` of the clean clone.

.. code-block:: text

   888b375d...  cmc.gds
   33bfa2aa307f0ec2f1206f0ce10b063722a786f365728d4356c346f821c6bf35  cmc.lef
   b2cd39e3777daabcb07398b58b78c7d7a1311853d69ab60e4ebe72122d5c083d  cmc_ss.lib
   13bedb83c1536b574cdbecf6870d8eec3be7ca1abc44c7c7cee3a24c54191c77  cmc_tt.lib
   6d74c9a469d9420a92e06f6d5874c267f898eb7b1da4b66571494630ac516ddb  cmc_ff.lib
   80670d79615767611679435815a9a70816f7c94e6f1317434208a793810a3a19  cmc.v
   55d800fc...  cmc_ss.spef
   332cbfe9...  cmc_tt.spef
   c8e0619b...  cmc_ff.spef
   bd9563d8ed078a646901f87753d96a0c7ea3ef323cc77e8b11fef5eb3a6d4596  cmc_func.sdc
   94bb0511226c1aae175ffe79fa6c0c7722d668dcef0d5d8b9ee270a29c1b85dc  cmc_shift.sdc
   48b7f68838f883acec8ff14111e179b66567291bf2e0fa4773fe691e94b4deb4  cmc_pins.txt
   c5d1c2b150e3e69c30d00cf4ccca81bd153db709bf884aff7f03921e09315ed7  bus_plan.rst

Only the first eight digits of the GDS and SPEF checksums of run 11 were
written down. Run 12 gave the same checksum for every view but those four:
the GDS holds its date of writing in its library and structure headers, and
each SPEF in its ``*DATE`` line, so they differ from run to run. Run 12's are
b85bfb1a (GDS), d9a71815 (SS), 5661f5e0 (TT) and dabf6ad4 (FF); its three
SPEF files are equal but for their date line, which ``make views`` checks.
In both runs the sign-off command's rebuilt check found the committed text
views (LEF, three Liberty models, both SDC files, pin order) equal to the
rebuilt ones.

The Liberty models are written one corner a session, so no model takes
another corner's clock-to-output. The first clock-to-output table of
``cmc_ss.lib``, ``cmc_tt.lib`` and ``cmc_ff.lib`` starts at 476.0, 354.4 and
284.4 ps, and the views' timing check compares each model with the netlist at
its own corner.

7. CI
=====

``.ci/run`` passed from a clean clone of ed4de2f with an empty home folder in
493 s, and the project's CI passed on the landing of release 1.0 in 543 s.

8. What was not run, and weaknesses
===================================

* ``signoff run --release`` and ``--record`` cannot be given together, so the
  release verdict (run 11) and the record (run 12) come from two runs of the
  same layout.
* Clock slew at the worst sink is 58.7 ps against the 60 ps limit (1.3 ps
  of margin) at ``u_l2_port.rdata[207]`` at TT.
* The latest clock sink is one packer register placed 104 um from its gate
  clone (section 4).
* The trunk's non-default rule is written with every segment tapered to the
  default width in the routed DEF, so the trunk runs at single width. This
  was seen in run 9 and not changed.
* Mutant 90 of the control draw survives; the run record of run 9, section 6,
  gives the argument that no test can tell it apart. No formal proof was run.
* The macros' timing and power rest on their typical-only views with a 10%
  derate, and the Liberty models are estimates for that reason.
* The Liberty models hold nominal clock-to-output arcs; the integration
  notes say how a top puts the derates on them.
* The repository's duplicate scan lists 140 pairs of repeated lines. Most lie
  in the frozen RTL (port lists of the units, the four SRAM wrappers), the
  protocol models and the benches, and the rest in the loading lines that
  several Tcl scripts of the flow and checks repeat. None was changed for the
  release.
* The run 11 build folder is gone, so its full report can no longer be
  read; run 12's report stands in for it.
