.. ===========================================================================
.. integration.rst : integration notes of cmc for the chip top
.. ===========================================================================

=================================
Berehynia-CMC integration notes
=================================

1. Design
=========

``cmc`` is the compression metadata cache and tile packer of one GPU
frame-buffer partition. The chip top places 24 copies of it, one for each
partition. Each copy is one flat ASAP7 block with 17 SRAM macros, one clock,
``clk``, at 1.125 GHz (888 ps), and one synchronous active-low partition
reset, ``rst_n``. The L2 slice connects on the west edge and the DRAM channel
controller on the east edge. The crossbar return bus of the neighbouring
partition enters on the west edge and leaves on the east edge three cycles
later. Clock, reset and scan pins are on the north edge.

The ports and protocols are given in the Berehynia-CMC interface
specification, and the structure behind them in the Berehynia-CMC
specification. Layout figures in this document come from the layout of
release 1.2 (final DEF dd45af93), which sign-off runs 21 (the release run)
and 22 (the record run) of the Berehynia-CMC run table rebuilt from two
clean clones of the same commit and signed off with the verdict SIGNOFF
PASS. Both runs gave the same final DEF and the same views. Each table of
figures names the run whose report it was taken from. Where a figure comes
from an earlier release (release 1.0: final DEF 4206848c, sign-off run 11),
its text says so.

1.1 Release 1.2
---------------

Release 1.2 is release 1.1's layout with two functional changes, made as
an ECO on release 1.1's final database. A CONFIG write to register 10 sets
``encode_disable``, whose bit 0 bars the two-sector delta encoding (D2) and
bit 1 the four-sector delta encoding (D4) for new encodings. A tile that
would be encoded in a barred format takes the next larger format that is
enabled. The register is zero after reset. The Berehynia-CMC interface
specification, section 3.4, gives the register and which requests see a
new value. The read queue writes a DRAM beat that arrives as its last SRAM
read lands to its flop stage and not to the SRAM, so that full-tile READs
of D4 tiles back to back return one sector a cycle (release 1.1: 0.80).
A block that software never configures at register 10 behaves as release
1.1 but for that read rate.

For the top, release 1.2 changes the following, and nothing else.

* Pins, pin order, outline, macros, supply pins and the LEF view are those
  of release 1.1; the LEF and pin order views are byte for byte equal.
* No cell of release 1.1 was moved or removed. 360 cells were added in free
  sites, among them the register's two flops, and 129 kept cells were given
  their SLVT twins of the same footprint. 1,339 nets were routed again.
* The two new flops joined scan chains 6 and 7, so every chain now holds
  2,710 flops and returns the bit as shifted in (section 8).
* The mean clock arrival rose by 0.9 to 1.1 ps at each corner, and the worst
  port register offset from 13.6 to 14.9 ps (section 3). The constraints
  views name other reference registers and hold their new arrivals, which
  differ from release 1.1's by at most 2.8 ps.
* Worst setup at SS is +11.0 ps and worst hold at FF +11.7 ps, as in
  release 1.1 to 0.1 ps (section 5.3). The Liberty views were written again
  from the new layout.

1.2 Release 1.3
---------------

Release 1.3 has release 1.2's function,
pins, outline, macros, grid and LEF view. Only the eco rounds at the end of
the base flow changed: they repair setup and hold with larger margins, and
a trim round resizes the clock drivers of port registers that stood far
from the mean arrival at some corner (Berehynia-CMC specification, section
10). The encode disable ECO was rebuilt on the new base layout, and its
patch round now sizes the patch's own cells on the routed layout. Release 1.3
is commit de98afb; both layouts were signed off with ``--record`` in the
working build (runs 25 and 26 of the run table) and with ``--release`` in
clean checkouts (runs 27 and 29), and every build of it gave the same
views. For the top it changes the
following against release 1.2, measured in run 26 on the ECO layout (base
layout, run 25, in brackets).

* The worst port register offset from the mean clock arrival falls to
  10.4 ps (9.7) from 14.9 ps in release 1.2, so every port
  budget of section 5 loses less inside the block.
* The mean clock arrival falls by about 9 ps at SS (to 248.6 ps,
  247.8), since the branch plan now adds fewer delay buffers; the
  skew is 40.7 ps at SS (38.9).
* Worst setup at SS is +14.2 ps (+18.5) and worst hold at FF
  +12.9 ps (+13.5), against +11.0 and +11.7 ps in release 1.2.
* The Liberty and constraints views were written again; the LEF and the
  pin order are byte for byte release 1.2's.

1.3 Release 1.5
---------------

Release 1.5 has release 1.3's base layout, rebuilt byte for byte, and the
ECO rebuilt on it with one more functional change. The read queue raises
``dram_rdata_ready`` only while its SRAM is empty or in the cycle in which
the read of its last unread beat issues, where release 1.3 raised it at one
unread beat (Berehynia-CMC specification, section 6). Tile reads of D2 and
D4 tiles in turn then return one sector a cycle at ``l2_rdata`` with no
gap, where release 1.3's RTL left 21 idle cycles in about 1,300 beats.
The DRAM controller sees ``dram_rdata_ready`` low for more cycles while
the queue drains. Ready remains flow control that may be low for any
number of cycles (interface specification, section 4.2). For the top,
release 1.5 changes the following against release 1.3, measured in run 51
on the ECO layout.

* Pins, pin order, outline, macros, supply pins and the LEF view are
  release 1.3's, byte for byte; the frozen check found no cell moved.
* 385 cells were added (357 in release 1.3) and 1,330 nets routed again.
* Worst setup at SS is +17.9 ps (release 1.3: +14.2 ps) and worst hold at
  FF +12.9 ps (+12.9 ps).
* The skew is 39.3 ps at SS (40.7 ps), and the worst port register offset
  from the mean clock arrival 9.9 ps (10.4 ps).
* The Liberty and constraints views were written again.

The base layout in ``views/base/`` is release 1.3's, view for view. Its
read queue is the released one, which returns 0.80 sectors a cycle on
full-tile READs of D4 tiles back to back (section 9).

The tables of the sections below still give release 1.2's figures (run 21).

2. Outline and pins
===================

2.1 Outline
-----------

The block is a rectangle with its long side east to west. The core lies
1.08 um inside the die on every side, and the rows fill the core from its
south-west corner. The outline was fixed at RTL freeze and is derived in the
Berehynia-CMC specification, section 12.2. The sizes are given in the
following table.

==================  ==================  ==========
Item                Size (um)           Area (um2)
==================  ==================  ==========
Die                 450.16 by 114.16    51,390.3
Core                448 by 112          50,176
Rows                447.984 by 111.78   50,075.7
==================  ==================  ==========

Positions in this document are given in um from the south-west corner of
the die.

2.2 Pins
--------

Every signal pin lies on the die edge, and the south edge has none. The pins
of the west and east edges are on M4, 0.084 um long and 0.024 um wide, at a
pitch of 0.096 um. On the north edge ``clk`` is on M7 and the reset and scan
pins are on M5. Within a group on the west or east edge the single-bit pins
lie at the south end, and the bus bits follow northwards in ascending index.
The pin groups are given in the following table, from north to south on
the west and east edges and from west to east on the north edge. The
positions are those of the pin centres, read from the layout of release 1.0
(sign-off run 11). The pin order views of releases 1.1 and 1.2, which
sign-off runs 14, 15, 21 and 22 rebuilt, are unchanged from release 1.0's.

=====  ==============================================  ====  =====  ===========================
Edge   Pins                                            Bits  Layer  Position (um)
=====  ==============================================  ====  =====  ===========================
west   ``xbar_in``                                     288   M4     y 76.716 to 104.268
west   ``l2_rdata``, ``l2_rdata_valid``,               258   M4     y 45.612 to 70.284
       ``l2_rdata_credit``
west   ``l2_req``, ``l2_req_valid``,                   82    M4     y 36.204 to 43.980
       ``l2_req_credit``
west   ``l2_wdata``, ``l2_wdata_valid``,               258   M4     y 8.940 to 33.612
       ``l2_wdata_credit``
east   ``xbar_out``                                    288   M4     y 75.372 to 102.924
east   ``dram_cmd``, ``dram_cmd_valid``,               50    M4     y 68.844 to 73.548
       ``dram_cmd_ready``
east   ``dram_rdata``, ``dram_rdata_valid``,           258   M4     y 44.076 to 68.748
       ``dram_rdata_ready``
east   ``dram_wdata``, ``dram_wdata_valid``,           258   M4     y 10.188 to 34.860
       ``dram_wdata_ready``
north  ``scan_in[0]`` to ``scan_in[7]``                8     M5     x 223.308 to 223.980
north  ``scan_en``                                     1     M5     x 224.076
north  ``clk``                                         1     M7     x 225.104
north  ``rst_n``                                       1     M5     x 232.236
north  ``scan_out[0]`` to ``scan_out[7]``              8     M5     x 232.332 to 233.004
=====  ==============================================  ====  =====  ===========================

The pin order view (section 11) lists every pin with its layer and position.

3. Clock
========

3.1 Clock entry
---------------

``clk`` enters on M7 at the middle of the north edge. The root buffer stands
in the pin channel of the north metadata bank, 4 um from the pin, and drives
a trunk west and east along the middle corridor to eight taps, one for each
eighth of the core's width. The clock gates, cloned so that none drives more
than 32 registers and none stands more than about 30 um from a register,
take the clock from two gate roots below the root through a slice buffer in
each eighth. Every cell of the clock path is SLVT. The tree ends at every
flop and at the clock pins of the 17 macros, which are balanced with the
flops, and it is routed on M4 to M7. The root, trunk, gate root and slice
nets run on M6 and M7 at 160 nm width with 72 nm spacing.

The block's constraints drive every input, ``clk`` included, from a
``BUFx4_ASAP7_75t_L``. Clock arrivals are therefore measured from the edge at
the input of that buffer, and they include its delay into the ``clk`` pin.

3.2 Insertion delay and skew
----------------------------

The clock report measures the final layout with extracted parasitics at each
corner. A sink's arrival is taken midway between its early and late arrival,
so that the derates cancel. The insertion delay is the latest of these
arrivals, the skew is its difference from the earliest, and the mean is
taken over every sink. The latest late arrival is the latest arrival of any
sink with the 5% derate. A port register's offset is its arrival less the mean.
The figures of the clock report of run 21 (an own check of ``make
signoff``) are given in the following table, with the specification's
limits. The clock slew is that of the sign-off check, which reads it at TT.

.. table:: Clock at each corner, run 21

   ========================================  =============  =============  =============  ==========
   Figure (ps)                               SS             TT             FF             Limit
   ========================================  =============  =============  =============  ==========
   Sinks (macro clock pins included)         21,697         21,697         21,697
   Mean arrival                              257.5          208.2          182.4
   Insertion delay, latest sink              268.9          221.8          198.3          350
   Latest late arrival, derated              291.6          239.9          214.2
   Skew                                      36.0           35.4           36.7           80
   Port register offset, ``l2_*``            -9.3 to +10.9  -9.8 to +9.1   -11.5 to +8.1  within 44.4
   Port register offset, ``dram_*``          -3.1 to +8.1   -5.8 to +9.9   -8.0 to +11.0  within 44.4
   Port register offset, ``xbar_*``          -10.8 to +8.3  -9.5 to +4.8   -11.1 to +2.5  within 44.4
   Port register offset, ``rst_n``           -2.7           -3.3           -3.9           within 44.4
   Port register offset, scan                -10.2 to +8.8  -8.4 to +12.1  -9.2 to +14.9  within 44.4
   Clock slew, worst sink                                   42.9                          60
   ========================================  =============  =============  =============  ==========

The worst port register offset of sign-off run 21 is 14.9 ps at FF, at
``u_packer.g_row[11].data[251]``, a register at a scan port, against 13.6 ps in
release 1.1 and 10.9 ps in release 1.0. On release 1.1's layout, measured
by the same report in run 21, the mean arrivals were 256.4, 207.2 and
181.5 ps and the insertion delays 268.8, 219.5 and 196.1 ps at SS, TT and
FF. The ECO added two sinks and moved the arrivals of port registers near
its cells by up to 2.8 ps; the cause of the rise was not traced further.

The latest sink at SS is a port register of ``u_l2_port`` (268.9 ps). Since
release 1.0, whose latest sink was a packer register 104 um from its gate
clone and whose worst clock slew was 58.7 ps, gate clones are placed by
location and every leaf drives at most 32 registers (Berehynia-CMC
specification, section 10).

3.3 Balancing the copies
------------------------

The 24 copies are the same layout, so at any one corner their clock trees
have the same delays, and the top balances only its own tree to the 24
``clk`` pins. The top's clock tree builder must take each ``clk`` pin as a
sink whose insertion delay is the block's mean arrival at that corner. The
copies' registers are then balanced with the registers of the L2 slices, the
DRAM channel controllers and the crossbar on the other side of their ports,
not just their pins. The mean arrival is used, not the latest sink, because
the port budgets count from the mean (section 5.2).

The block's mean arrival changes from corner to corner, and the top's own
tree follows its own cells and wires. A top balanced at one corner must
therefore check the balance at the others. Any difference that it finds
between a copy's mean arrival and the clock at the registers on the other
side of a port comes off that port's budget. The skew inside a copy is the
block's own and needs no action from the top.

The Liberty views are written with the propagated clock of the layout, so
their arcs count from the edge at the ``clk`` pin and already hold the
block's insertion delay. A top that times the copies by these views needs no
clock latency of its own on the pin.

The specification bounds the insertion delay to 350 ps at every corner,
because the neighbouring partitions are built to the same insertion. The
block's latest sink is 268.9 ps at SS (section 3.2), within that bound, but
the top must still balance against the measured mean arrival and not
against 350 ps.

4. Reset
========

``rst_n`` is the partition reset. It is synchronous and active low, and it
is timed against ``clk`` with the 320 ps budget of the north pins, so the top
must drive it from a register clocked by the partition's ``clk``. The L2
slice and the DRAM channel controller must take the same reset in the same
cycle, because transfers in flight on every interface are discarded. The
scan flops have no asynchronous reset, so every register that takes the
reset takes it on a clock edge, and ``clk`` must run while ``rst_n`` is
asserted.

The reset must be asserted for at least 8 cycles of ``clk``. It is
registered at the north edge and passed through one more register to each
unit, so it takes effect two cycles after it is presented, and the ports keep
their normal behaviour for those two cycles. Only control registers are
reset. Data registers, the pipeline stations and the macros keep whatever
they hold.

After the release each metadata bank clears the valid and pseudo-LRU bits of
its 128 sets, one set a cycle, and the block then returns its credits, one
pulse a cycle. The first credit pulse comes at most 140 cycles after
``rst_n`` rises (the design gives it after 132 cycles). From the third cycle
after ``rst_n`` falls until that initialization has ended, each port behaves
as given in the following table.

==========================================  ======================================================
Port                                        While reset is asserted and during initialization
==========================================  ======================================================
``l2_req_credit``, ``l2_wdata_credit``      low, and both sides hold no credit
``l2_rdata_valid``                          low
``l2_rdata``                                not defined
``l2_req_valid``, ``l2_wdata_valid``        must be low, because the L2 holds no credit
``l2_rdata_credit``                         must be low until the first request credit pulse
``dram_cmd_valid``, ``dram_wdata_valid``    low
``dram_cmd``, ``dram_wdata``                not defined
``dram_rdata_ready``                        low, so no read data is taken
``dram_cmd_ready``, ``dram_wdata_ready``    not used, because no command or write data is sent
``dram_rdata_valid``, ``dram_rdata``        not taken
``xbar_in``, ``xbar_out``                   ``xbar_out`` follows ``xbar_in`` three cycles later,
                                            as in normal operation
``scan_en``                                 must be low
``scan_in``                                 not used
``scan_out``                                shows the inverted output of the last flop of its
                                            chain, which has no function
==========================================  ======================================================

5. Port budgets
===============

5.1 Budgets
-----------

Each port has a budget, which is the part of the 888 ps cycle that the block
leaves to the top. An input may arrive at its pin up to its budget after the
clock edge, and an output is valid at its pin at least its budget before the
next edge. The block keeps the rest of the cycle, from which the 25 ps setup
uncertainty also comes. Every minimum delay is 0 ps. The budgets of the
block's constraints are given in the following table.

=======================  ===========  ============  ===============  ============
Group                    Edge         func (ps)     Kept by block    shift (ps)
                                                    (ps)
=======================  ===========  ============  ===============  ============
L2 (``l2_*``)            west         320           568              4,000
DRAM (``dram_*``)        east         400           488              4,000
Crossbar (``xbar_*``)    west, east   450           438              4,000
Reset and scan           north        320           568              4,000
=======================  ===========  ============  ===============  ============

The budgets hold with a ``BUFx4_ASAP7_75t_L`` driving every input and a load
of 5 fF on every output. Clock uncertainty is 25 ps for setup and 8 ps for
hold, and the derate is 5% on cells and nets and 10% on the macros
(section 10). A top that drives a pin more weakly, or loads it more, must
account for the difference.

5.2 Clock arrival of the budgets
--------------------------------

The budgets count from the clock edge as it reaches the block's registers,
taken as the mean arrival over every sink (section 3.2), and not from the
edge at the ``clk`` pin. In the block's constraints the sign-off helper
finds the register nearest the mean arrival and names it as the reference
pin of every port delay. Each port register's offset from the mean comes off
its budget inside the block, so the top gets the whole budget. An input
budget of 320 ps thus means that the input must be at its pin no later than
320 ps after the clock reaches the block's registers, which is the arrival
at the ``clk`` pin plus the block's mean arrival at that corner.

The constraints views (section 11) hold the arrival of that register at SS,
TT and FF as numbers, so that they stand without the sign-off helper. The
corner is chosen by setting the Tcl variable ``cmc_corner`` to SS, TT or FF
before a view is read.

5.3 Timing at sign-off
----------------------

Sign-off run 21 timed the final layout in both modes at SS (0.63 V, 100 C),
TT and FF with extracted parasitics, with the clock uncertainty and derates
of section 5.1. The worst slacks are given in the following table, with
release 1.1's from the same run.

.. table:: Timing at sign-off, sign-off run 21

   ================  ============  ============  ============  ==============================
   Slack (ps)        SS            TT            FF            Release 1.1, SS / TT / FF
   ================  ============  ============  ============  ==============================
   func setup        +11.0         +202.1        +267.9        +10.9 / +202.6 / +268.0
   func hold         +29.4         +19.7         +11.7         +29.6 / +20.4 / +11.7
   shift setup       +5,555.5      +5,692.6      +5,759.3      +5,558.2 / +5,693.7 / +5,760.6
   shift hold        +29.4         +19.7         +11.7         +29.6 / +20.4 / +11.7
   ================  ============  ============  ============  ==============================

The worst setup path at SS runs from the write path station to the packer's
minimum and maximum reduction (``u_station_write.g_skid.main_data[251]`` to
``u_packer.stage_low[1][1][4]``). Since release 1.0 setup at SS has fallen
from +13.4 ps and hold at FF from +12.1 ps.

Hold inside a copy may read a few ps worse when the top times the block
flat with its own clock tree than the block does alone; the 11.7 ps at FF is
the margin left for that.

The setup and clock-to-output times at each pin are held by the Liberty
views and are not listed here.

6. Supply and power
===================

6.1 Supply pins
---------------

The block has one supply, ``VDD``, and its ground, ``VSS``. Their pins are
the straps of the top layer of the block's grid, on M9, which run north to
south across the core. Each rail has 21 straps, and the
``VSS`` strap of each pair lies 3.2 um west of its ``VDD`` strap. The straps
are given in the following table.

=======  ======  ==========  ==========  =====================  ==================
Net      Straps  Width (um)  Pitch (um)  Centre x (um)          y (um)
=======  ======  ==========  ==========  =====================  ==================
``VDD``  21      1.6         21.6        8.28 to 440.28         1.071 to 112.869
``VSS``  21      1.6         21.6        5.08 to 437.08         1.071 to 112.869
=======  ======  ==========  ==========  =====================  ==================

Below them the grid has M1 and M2 rails along the rows and straps on M5 to
M8, and each pair of adjacent strap layers is joined by its own vias
(section 7). The macros' supply pins are M4 bars, which M5 straps over every
macro take up to the M6 straps.

6.2 Static IR drop
------------------

The static drop of each rail is computed at TT (0.70 V) with the power of
every instance on the workload (section 6.3) and with ideal supplies at the
21 M9 straps of the rail. The limit is 2% of the supply, or 14.0 mV, per
rail. The drop in the top's grid up to the straps adds to the block's. If
the 2% is to hold from the top's supply to the cells, the top's grid may
take only what the block leaves of it. The figures of sign-off run 21 are
given in the following table. They equal release 1.1's: the ECO changed no
supply wire and adds no drop at these points.

.. table:: Static drop, sign-off run 21

   ===================================  ============================  ============================
   Figure                               ``VDD``                       ``VSS``
   ===================================  ============================  ============================
   Worst drop in the block              9.35 mV (1.336%)              6.89 mV (0.985%)
   Left of the 2% for the top's grid    4.65 mV (0.664%)              7.11 mV (1.015%)
   Place of the worst drop              x 174.3 um, y 102.0 um, at    x 104.4 um, y 84.8 um, at
                                        macro ``u_bank0.u_tag0``      cell ``rebuffer3610``
   ===================================  ============================  ============================

Since release 1.0 a second ``VDD`` strap on M5 halfway along each
5.4 um pitch has lowered the worst ``VDD`` drop from 1.555%, while the
``VSS`` drop has risen from 0.884%.

6.3 Power on the workload
-------------------------

Power is computed at TT on the final layout with the activity of the bench's
workload run (``test=workload``), in the functional mode at 888 ps. The
figures of sign-off run 21 are given in the following table, with those of
24 copies that each run the same workload.

.. table:: Power on the workload, sign-off run 21

   ======================================  ==========  ===========
   Figure                                  One copy    24 copies
   ======================================  ==========  ===========
   Workload run (ns)                       4,349
   Total power (mW)                        142.1       3,409
   Macros (mW)                             87.7
   Sequential cells (mW)                   24.9
   Combinational cells (mW)                15.1
   Clock tree (mW)                         14.3
   Leakage, included above (mW)            2.4
   Mean supply current at 0.70 V (mA)      203         4,871
   Energy of the workload run (nJ)         617.8
   ======================================  ==========  ===========

Release 1.1's total in the same run was 142.0 mW, and release 1.0's 141.5
mW. The workload leaves ``encode_disable`` at zero. The run's length, the supply current and the energy follow from
the total power and the bench's 4,898 cycles of 888 ps.

The macros' share rests on estimated macro power (section 10).

7. Layers
=========

The router uses M2 to M7 for signals and M4 to M7 for the clock tree, and no
signal wire of the block lies above M7. The macros block M1 to M4 over their
area. The block leaves no routing track to the top inside its outline on M1
to M7, and the LEF view closes these layers over the whole outline. M8 and M9
carry only the block's supply mesh. The LEF view gives the M8 straps as
obstructions and the M9 straps as the supply pins, so the top may route over
the block on M8 and M9 between the straps, at the spacing that the rules
require from them. The two straps of a pair take 3.2 um of every 10.8 um on
M8 and of every 21.6 um on M9. The use of each layer is given in the
following table.

=====  ===========  ============================================================  ==================
Layer  Direction    Use in the block                                              Open to the top
=====  ===========  ============================================================  ==================
M1     north-south  cell pins, supply rails                                       no
M2     east-west    signals, supply rails                                         no
M3     north-south  signals                                                       no
M4     east-west    signals, clock, macro pins, west and east pins                no
M5     north-south  signals, clock, north pins, straps 0.12 um wide in pairs      no
                    at 5.4 um (2.7 um over the macros), a second ``VDD`` strap
                    halfway along each 5.4 um pitch
M6     east-west    signals, clock, straps 0.288 um wide in pairs at 5.4 um       no
M7     north-south  signals, clock, ``clk`` pin, straps 0.544 um wide in pairs    no
                    at 10.8 um
M8     east-west    supply straps 1.6 um wide in pairs at 10.8 um                 between the straps
M9     north-south  supply straps 1.6 um wide in pairs at 21.6 um, supply pins    between the straps
=====  ===========  ============================================================  ==================

8. Scan
=======

Every flop of the block is a scan flop. The flops are ordered west to east by
location and cut into 8 chains, from ``scan_in[i]`` to ``scan_out[i]``,
that differ in length by at most one flop. The macros are not in the chains.
The ASAP7 scan flop has only an inverted output, so each chain inverts at
every stage, and a bit shifted into a chain of n flops reaches ``scan_out``
inverted n times. The ECO of release 1.2 stitched its two flops into chains
6 and 7, next to a flop of each chain near them, so that every chain now
holds 2,710 flops. The chains are given in the following table, as the
project's chain check read them from the final netlist of run 21.

.. table:: Scan chains, run 21 (release 1.2)

   ==========  ==========  ==========================================
   Chains      Flops       Bit at ``scan_out`` after a full shift
   ==========  ==========  ==========================================
   0 to 7      2,710       as shifted in
   ==========  ==========  ==========================================

In releases 1.0 and 1.1 chains 6 and 7 held 2,709 flops and returned the
bit inverted. A pattern set written for release 1.1 must be written again
for release 1.2: the chains are one flop longer and the order of their
flops has changed.

Shift runs in the timing mode ``shift``, with ``clk`` at 10 ns (100 MHz) and
4 ns budgets on every port. A load and unload of the chains proceeds as
follows.

1. ``scan_en`` is raised. Every scan flop then takes its scan input and every
   clock gate passes the clock, whatever the functional enables hold, and
   ``rst_n`` has no effect on the shift.
2. ``clk`` runs at 10 ns for as many cycles as the longest chain has flops.
   The shorter chains take one more bit ahead of their data. ``scan_in`` is
   presented and ``scan_out`` sampled within the 4 ns budgets.
3. ``scan_en`` is lowered for capture. A capture cycle is a functional cycle,
   timed by the functional mode. The read data of a macro is not defined in a
   cycle that does not follow a read, so a pattern must not capture it
   otherwise.

The shift of every chain was simulated on the final netlist of run 21 by
the project's scan check (``make scan-shift`` on the ECO layout), which
passed: it sent 256 bits through each chain in 2,966 cycles.

9. Latency and throughput
=========================

The latencies below hold without contention, with empty queues, a read-data
credit available and the DRAM ports ready. They count from the cycle in
which a beat is presented at an input to the cycle in which the resulting
beat is valid at an output. The bounds and design values are those of the
Berehynia-CMC interface specification, section 8, and are given in the
following table in cycles of ``clk``. The bench on the RTL measured every
row, and the netlist latency check of run 21 measured the
first three on the final netlist and on the released netlist view.

==========================  ==============================  ==========  ==========  ===============================
From                        To                              Bound       Value       Case
==========================  ==============================  ==========  ==========  ===============================
``l2_req``                  ``dram_cmd``                    at most 5   5           READ that hits in the metadata
``dram_rdata``              first sector at ``l2_rdata``    at most 6   5           compressed read return
``xbar_in``                 ``xbar_out``                    3           exactly 3   every beat
last ``l2_wdata`` beat      first ``dram_cmd``              8           exactly 8   write that hits
each ``l2_wdata`` beat      its ``l2_wdata_credit`` pulse   4           exactly 4   write that hits
``l2_req``                  its ``l2_req_credit`` pulse     5           exactly 5   write that hits
==========================  ==============================  ==========  ==========  ===============================

The write rows hold for a WRITE or WRITE_TILE that needs no
read-modify-write, whose data beats are sent one a cycle with the first at
least 3 cycles after the request. The interface specification, section 8,
gives the latencies for earlier beats.

At metadata hits, with the DRAM ports always ready, read credits available
and a DRAM round trip of up to 128 cycles, the ECO layout accepts full-tile
writes at one sector a cycle at ``l2_wdata`` and returns reads at one
sector a cycle at ``l2_rdata``, for single-sector READs and for full-tile
READs of every format in any order. One sector a cycle is 36 GB/s at
1.125 GHz. The base layout returns full-tile READs of D2 and D4 tiles
below that rate, because its read queue lets DRAM beats in before its last
macro beat is read. The rates, measured by the bench's workload run at a
round trip of 128 cycles over the steady state of each stream, are given
in the following table.

.. table:: Throughput, sign-off run 51

   ==========================================  ================  ============  ============
   Stream                                      Specification     ECO layout    Base layout
   ==========================================  ================  ============  ============
   Full-tile writes, ``l2_wdata``              1 sector a cycle  1.000         1.000
   Single-sector READs, ``l2_rdata``           1 sector a cycle  1.000         1.000
   Full-tile READs, formats mixed in a fixed   1 sector a cycle  1.000         1.000
   order (each D4 tile followed by an
   uncompressed and a constant tile)
   Full-tile READs, D4 tiles back to back      1 sector a cycle  1.000         0.800
   Full-tile READs, D2 and D4 tiles in turn    1 sector a cycle  1.000         0.906
   Full-tile READs, random mix of formats      1 sector a cycle  1.000         0.971
   ==========================================  ================  ============  ============

The block returns 8 request credits and 64 write-data credits, and the L2
may grant up to 255 read-data credits outstanding. The DRAM channel
controller can see up to 130 READs of tile data outstanding, plus one
metadata fill for each bank.

10. Typical-only SRAM views
===========================

The 17 macros are fakeram models of the ASAP7 platform. Their views are
generated estimates, not those of characterized memories, and they have a
typical Liberty view only, which the timing of every corner uses. To cover
the missing corners the block's constraints derate the macros by 10% (early
0.90, late 1.10), twice the derate of the cells and nets. A macro read takes
218 ps, or 240 ps derated (Berehynia-CMC specification, section 12.1).

The following rest on these views:

* the setup and hold slack of every path that starts or ends at a macro, at
  SS, TT and FF (section 5.3),
* the balance of the macros' clock pins with the flops (section 3.2),
* the block's Liberty views, which are estimates for that reason and say so
  in their header,
* the macros' share of the power, and the static drop computed from it
  (section 6).

When corner views of the memories become available, the block must be timed
again with them and its views written again.

11. Hand-off views
==================

11.1 Views
----------

``make views`` writes the views of the signed-off layout into
``build/views``. The text views that the top reads (LEF, Liberty, pin order
and constraints) are also committed under ``views/``. On the main line
they are release 1.3's, written from its ECO layout in run 26, and ``views/checksums.txt`` holds the SHA-256 of every view; the views
of its base layout stand in ``views/base``. Release 1.2's views are those of
its commit, a0bb8e9 (``views/`` there, with release 1.1's in
``views/release_1_1``). The LEF and pin order of every release are equal.
The views are given in
the following table.

=================  =========================================  =========  ==================================================
View               Files                                      Committed  Contents
=================  =========================================  =========  ==================================================
Layout             ``cmc.gds``                                no         merged final layout
Abstract           ``cmc.lef``                                yes        outline, signal pins as placed, supply pins on the
                                                                         M9 straps, M1 to M7 closed, M8 straps as
                                                                         obstructions
Timing model       ``cmc_ss.lib``, ``cmc_tt.lib``,            yes        Liberty model of each corner, from the final
                   ``cmc_ff.lib``                                        netlist with extracted parasitics and the
                                                                         propagated clock
Netlist            ``cmc.v``                                  no         final netlist of the layout
Parasitics         ``cmc_ss.spef``, ``cmc_tt.spef``,          no         parasitics of each corner
                   ``cmc_ff.spef``
Constraints        ``cmc_func.sdc``, ``cmc_shift.sdc``        yes        block constraints of both modes, with the
                                                                         reference arrival of each corner as numbers
Pin order          ``cmc_pins.txt``                           yes        one row a pin along each edge, with name,
                                                                         direction, edge, layer and position
Bus plan           ``bus_plan.rst``                           no         the Berehynia-CMC bus plan
Checksums          ``checksums.txt``                          yes        SHA-256 of every view
=================  =========================================  =========  ==================================================

The platform has one set of extraction rules, so the three SPEF files hold
the same parasitics. The corners differ in their cells alone. The GDS and
SPEF views are written with fixed dates, so the three SPEF files are equal
and a view rebuilt from the same commit equals its committed checksum byte
for byte. Every view that sign-off runs 21 and 22 rebuilt equals the
committed checksums of release 1.2, and every view of release 1.1 that they
rebuilt equals those of ``views/release_1_1`` of that commit. The views of
release 1.3 in ``views/base`` (run 25) and ``views`` (run 26) equal the
checksums committed from them; three more builds of the release
(runs 27 to 29) gave the same views byte for byte.

11.2 Checks of the views
------------------------

``make views-check`` compares the views with the layout that they were
written from, and ``make views-check-fault`` shows that each of its checks
fails on a damaged view. The checks are the following:

* The pin check compares the LEF and the pin order with the final DEF. Every
  port must be present once, on the same layer and at the same position.
* The timing check times a wrapper of one copy at SS and FF twice, by the
  Liberty view and by the final netlist with its SPEF, under the same
  constraints, and compares the setup, hold and clock-to-output slack of
  every port.
* The latency check runs the project's netlist latency check on the released
  netlist.
* The repeat check compares the SHA-256 of every view with the committed
  checksums.

The timing check compares 1,792 input and 1,724 output arcs at each
corner. Setup and hold of the models hold the block's derates and are
judged against the derated netlist within 1 ps. Clock-to-output of the
models is nominal and is judged against the netlist without derates within
3 ps. Both tolerances cover the reading of the models' tables between their
points of slew and load. Every check of the views passed in run 21. On
release 1.2's layout the worst differences were 0.30 ps (setup), 0.52 ps
(hold) and 0.85 ps (clock-to-output) at SS, and 0.27, 0.23 and 0.49 ps at
FF. Against the derated netlist the nominal clock-to-output read up to
30.5 ps early at SS and 19.0 ps at FF, so a top that times the copies by
the models must put the block's derates on them.
A top tool that ignores the early clock-to-output group (the one with an
``sdf_cond``) reads hold from the late clock-to-output, which was about
24 ps optimistic at SS when measured on the layout of run 8.

12. Open items
==============

The following items are open and concern the top.

* The static drop of the block leaves part of the 2% to the top's grid
  (section 6.2), and the specification gives the top's grid no share of its
  own.
* Timing and power of the macros rest on their typical-only views, with a
  10% derate (section 10), so the Liberty models are estimates.
* The models hold nominal clock-to-output arcs, and a top must put the
  block's derates on them (section 11.2).
* Scan patterns must be written for release 1.2's chains (section 8).

One item of the block's own verification is open as well: one mutant of
the control draw without a killing test, which is equivalent by argument.
It changes no port, view or figure of this document. One of the block's
margins is thin: setup at SS is +11.0 ps (section 5.3). The clock slew at
the worst sink, 58.7 ps against a limit of 60 ps in release 1.0, is 42.9 ps
(section 3.2).
