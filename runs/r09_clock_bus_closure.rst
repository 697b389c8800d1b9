.. ===========================================================================
.. r09_clock_bus_closure.rst : clock insertion and bus plan trials
.. ===========================================================================

==========================================
Run 9: clock insertion and bus plan trials
==========================================

1. Cause
========

Run 8 signed off with 427.7 ps of clock insertion at SS against 350 ps,
and with 10 failing rules of the bus plan. The stage table of its latest
and median branches at SS, made by ``flow/clock_stages.tcl`` on the
extracted final layout, is given below (cell and wire delays in ps, spans
in um).

.. code-block:: text

   latest sink u_bank1.u_tag1.u_macro/clk at 427.7 ps
     clk                   port                   0.0     0.0   19.9   36.0
     clock_root            BUFx24_ASAP7_75t_L    35.8    55.7   53.0  200.4
     clock_trunk_west      BUFx16f_ASAP7_75t_L   49.4   158.1   10.9   87.2
     clock_delay (7)       BUFx2_ASAP7_75t_L    148.0   317.8    1.4
     clock_tap_3           BUFx16f_ASAP7_75t_L   29.1   347.7    1.9    8.5
     clkbuf_1_2__f         BUFx12f_ASAP7_75t_L   25.5   375.1    2.6   26.0
     u_macro_clock         BUFx6f_ASAP7_75t_L    36.4   414.1   13.6   13.2

   packer row gate sink u_packer.g_row[0].data[27] at 409.2 ps
     clk                   port                   0.0     0.0   19.9   36.3
     clock_gate_east       BUFx16f_ASAP7_75t_L   30.5    50.4   71.6  197.4
     clock_gate_tap_6_2    BUFx16f_ASAP7_75t_L   46.2   168.2    0.7    3.4
     clock_delay (4)       BUFx2_ASAP7_75t_L     79.7   248.7    0.4
     u_gate.u_cell         ICGx1_ASAP7_75t_R     38.6   287.6    0.9   14.6
     clkbuf_0              BUFx6f_ASAP7_75t_L    34.6   323.0    3.3   34.3
     clkbuf_1_0__f         BUFx12f_ASAP7_75t_L   30.6   356.9    7.2   55.0
     clkbuf_leaf_0         BUFx8_ASAP7_75t_L     41.7   405.7    3.4   22.7

Every register branch carried 2 to 7 delay buffers, 228 in all, because
the balance delays each branch to the latest one. Without them the tap
branches arrive near 290 ps, and the packer's sixteen row gates, each with a
root buffer and three levels for 256 registers, set the target at about
360 ps. The root stood 34 um east of the pin, beside the north bank, where
the port wire alone took 20 ps. The SRAM clock buffer, a copy of the leaf
buffer, put the macros 30 ps behind their registers.

The bus plan's long runs started at buffers that timing repair added after
the repeater pass, and 11 to 16% of the bus wire ran on M2 and M3.

2. Trials
=========

Each trial was built with ``make final`` in a build folder of its own, at 8
threads unless noted. The figures are given in the following table. Clock
figures are the project's clock report on the extracted final layout; flow
WNS is the flow's own figure at SS.

=======  ====================================  ==========  ==========  ============  ==========
Trial    Change                                Stage       Insertion   Mean, skew    Flow WNS
                                                           SS (ps)     SS (ps)       (ps)
=======  ====================================  ==========  ==========  ============  ==========
run 8    as signed off                         final       427.7       396.2, 53.5   +14.9
c1       SLVT clock cells, gates cloned per    global      -           -             -41.3
         32 registers, gate taps on the gate   route
         roots; bus nets on M4 to M7 and a
         repair_design -max_wire_length pass
c2       c1 with LVT clock cells (6 threads)   stopped     -           -             -
c1d      slice buffers between gate roots and  final       331.4       307.7, 35.3   -19.9
         gate taps; only bus nets over 25 um
         held to M4 to M7; repeaters on bus
         nets over 90 um after the repairs
c1e      trunk buffers fixed on their rows     final       287.0       260.0, 39.2   +8.5
         (root in the pin channel)
=======  ====================================  ==========  ==========  ============  ==========

c1 and c2 stopped at global routing, which the route gate holds to -20 ps.
At the tree step c1 estimated the branch means at 175 to 276 ps against
334 to 368 ps in run 8, and c2 at 201 to 316 ps, so the LVT variant was not
taken further. In c1 the gate roots drove 40 gate taps straight: an
estimate of the stage table showed one net of 250 um and 283 ps from
``clock_gate_east``, and the station registers behind it arrived 138 ps
after the packer registers that they feed. Holding all 25,600 bus segment
nets to M4 and above, and a ``repair_design -max_wire_length 80`` pass over
every net after the repairs of global routing, which put a BUFx2 RVT buffer
on 848 nets, took global routing from -41 to -214 ps. Both were dropped.

c1d held only the 8,252 bus nets that span more than the pin access length
of 25 um, and put repeaters on the bus nets past 90 um alone. The plan's
BUFx4 RVT repeater cost one path 30 ps, so the repeater is a BUFx6f LVT,
and setup is repaired once more without buffering after it. Every rule of
the bus plan passed, and insertion fell to 331.4 ps, but legalization after
the tree had moved the root 29 um east of the free pin channel in which it
was placed, because placement had filled the channel top with repair
buffers (largest move of the step 45 um).

c1e places every trunk buffer on a row and site of its own and fixes it.
The root now stands in the channel 4 um from the pin, and the extracted
branch means fell from 263 to 311 ps in c1d to 239 to 272 ps. The clock
report of c1e is given below.

.. code-block:: text

   slow     sinks  21695 (17 SRAM)  mean  260.0 ps  insertion  287.0 ps  latest late  310.2 ps  skew  39.2 ps
   slow     port registers dram     568  offset   -7.4 to   +5.3 ps
   slow     port registers l2       598  offset   -9.1 to   +9.9 ps
   slow     port registers rst        1  offset   -1.8 to   -1.8 ps
   slow     port registers scan      16  offset  -10.9 to   +8.4 ps
   slow     port registers xbar     576  offset   -4.1 to   +7.4 ps
   PASS slow: insertion and skew within 350 and 80 ps

The bus plan check on c1e passed every rule: the longest run is 89.8 um,
and no piece outside M4 to M7 is longer than 25 um. Utilization is 53.4%
and the SLVT share 5.6%.

3. Worst setup endpoints
========================

The ten worst setup endpoints at SS on the extracted layout of run 8 and of
c1d are given in the following table, with their class.

==================================  ==========  ==========  ===================================
Endpoint                            Run 8 (ps)  c1d (ps)    Class
==================================  ==========  ==========  ===================================
``u_packer.stage_low`` (6 bits)     +14.9       -19.5       write station to packer stage, the
                                                            ``l2_wdata`` segment east of the
                                                            station
``u_packer.stage_high`` (4 bits)    +16.4       -16.7       the same segment
``u_xbar_pipe.stage_west`` (2)      +17.9       -           ``xbar_in`` port to its register
``u_l2_port.unissued``,             -           -18.0       L2 request issue select
``issue_select``,
``issue_pointer``
==================================  ==========  ==========  ===================================

In both, the worst paths run from the write station, which sits behind a
gated branch, to the packer stage, on a tap branch. In c1d the station
registers were the latest sinks (331 ps) and the packer stage registers
arrived 53 ps earlier, which the fixed trunk of c1e shortened. The sign-off
run that follows takes c1e unchanged; its record names the worst endpoints
of the signed-off layout.

4. Determinism
==============

``make final THREADS=8`` on commit 154b45c, in the main build folder, gave
a final DEF with the same checksum as c1e (92ac196d...). Placement differs
from run 8's, which was built with 6 threads.

5. Not checked
==============

c1 and c1d were not taken through sign-off. The non-default rule of the
trunk is written with every segment tapered to the default width in the
routed DEF, so the trunk runs at single width; this was seen, not changed.

6. Mutants of the control draw
==============================

Mutant 106, which sends every write beat through the write queue's flop
stage, only delays a write's DRAM command and credit by one cycle. The
interface specification (section Latency and throughput) now gives those
cycles on an idle block, and the latency run checks them on five kinds of
write; the mutant fails it with "full-sector WRITE, data 5 cycles after the
request: first DRAM command 9 cycles after the last beat, not 8". The
mutant check of sign-off run 10 catches 19 of 20 in the control draw.

Mutant 90 survives. The argument that no test can tell it apart follows.

The mutant holds the condition ``line_state == LINE_IDLE`` at 1 for
``u_bank1.miss_tag_register`` (the RTL of ``cmc_meta_bank``, line 701), so the register
loads ``miss_tag`` in every cycle instead of only while the line engine is
idle. It changes no port in any cycle after reset, so no test can catch it.

The register is read in three places only, all inside one miss: the tag word
of ``OP_FILL_WRITE`` (``new_tag_half``), and ``line_tag`` in
``LINE_VICTIM_ADDR`` without a write-back and in ``LINE_WRITEBACK`` with
``meta_ready``. The line engine enters a miss only from ``LINE_IDLE`` with
``miss_valid`` high, in a cycle c0 in which both versions load ``miss_tag``,
and it stays out of ``LINE_IDLE`` until the cycle after ``OP_FILL_WRITE``.
The mutant therefore reads the same value as the design at every read,
provided that ``miss_tag`` does not change from c0 to the ``OP_FILL_WRITE``
cycle m.

``miss_tag`` is the dispatcher's ``miss_tag_register``, which loads only in a
cycle with ``miss_start`` (``p3_valid && miss``). ``miss_valid`` at c0 means
``miss_start`` at c0 - 1. In that cycle ``replay`` is high, so ``p3_valid``
and ``p2_valid`` are low at c0 (``issue`` is gated by ``replay``).
``miss_pending`` is set at c0 and cleared only in the cycle after
``miss_done``, which is ``OP_FILL_WRITE`` of this bank at m, because the
other bank finished its last fill before this miss could start. While
``miss_pending`` is high, ``global_hold`` keeps ``issue`` low, so
``p3_valid``, and with it ``miss_start``, stays low from c0 to m + 1.
``p3_stall`` needs ``p3_valid`` and cannot hold an old request in P3.
``miss_tag`` is therefore constant from c0 to m + 2.

Resets do not break this. The dispatcher and both banks take their reset
from ``reset_port`` through one register each, in the same cycle. After a
reset the bank runs ``LINE_INIT`` for 128 cycles and reads the register only
in a later miss, which again starts with a load at c0.

Outside a miss the two versions can differ, during ``LINE_INIT`` and flush
walks, but the register is not read there and has no other load. The bench
cannot reach inside ``dut`` (a rule of the sign-off bench), and an assertion
that the tag does not change while a miss is open would pass on the mutant
too, because the mutant's copy is constant over the miss as well. The
sign-off check leaves the mutant as a survivor because its proof cuts the
bank off from the dispatcher, and ``miss_tag`` is then a free input.

Checked by simulation, outside the repository, on copies of the RTL:

=========================================  ==============================
Run                                        Result
=========================================  ==============================
the 10 bench runs, bank 1 register loaded  all pass
in every cycle (the mutant)
the 10 bench runs, with an assertion that  2,183 reads (1,131 in bank 0,
an every-cycle copy of ``miss_tag``        1,052 in bank 1), no mismatch
equals the register at each of its reads
the same assertion, with the dispatcher's  assertion fails at the first
tag toggled while ``miss_pending`` is set  miss (``test=partial``)
=========================================  ==============================

No formal proof was run at the top level.
