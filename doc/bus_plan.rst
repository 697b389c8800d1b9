.. ===========================================================================
.. bus_plan.rst : wide buses of cmc, stations, layers and repeaters
.. ===========================================================================

==========================
Berehynia-CMC bus plan
==========================

1. Buses
========

Five wide buses run east and west along the core of ``cmc``, which is
448 um wide and 112 um high. Each is cut into segments by pipeline
registers, and every register that a bus passes through is named in the
RTL. The buses are listed in the following table, with the registers they
pass in order from their source.

==============  =====  =========================================================
Bus             Width  Registers, from the source
==============  =====  =========================================================
``l2_wdata``    339    west port register, write queue, ``u_station_write``,
                       packer tile buffers
``l2_rdata``    266    expander output (R3), ``u_station_return`` (R4), west
                       port register (R5)
``dram_rdata``  256    east port register (R1), read queue output (R2),
                       expander
``dram_wdata``  256    packer write data register, write data skid station
                       of the DRAM port
``xbar``        288    ``stage_west``, ``stage_middle`` and ``stage_east`` of
                       ``u_xbar_pipe``
==============  =====  =========================================================

The width of ``l2_wdata`` is that of the write path east of the write queue,
where the sector travels with its row, byte mask, tile address, tag and
destination. The width of ``l2_rdata`` likewise includes the destination,
slot, row and last flag of each returned sector.

Positions in this document are x coordinates in um from the west edge of
the core. The write queue and the merge mask stand at 13 to 47 um, the
merge data macros at 69 to 102 um, the metadata banks at 120 to 255 um
against the north and south edges, and the read queue at 266 to 300 um with
its pins facing east. The packer and the DRAM port fill the east end of the
core, from 305 um to the edge.

2. Wire delay
=============

2.1 Layers
----------

The resistance and capacitance of the signal layers are those of the ASAP7
platform's layer RC settings, which the placement and repair steps use. The
extraction rules of the platform give the same resistance for M6 and M7 and
11% less for M4. The kit has one set of wire parasitics for every corner,
so the slow corner enters through the cells alone. The layers are given in
the following table.

=====  ===========  ==========  ==========  =========
Layer  Direction    Pitch (um)  r (ohm/um)  c (fF/um)
=====  ===========  ==========  ==========  =========
M2     east-west    0.036       46.2        0.185
M3     north-south  0.036       36.3        0.154
M4     east-west    0.048       20.3        0.189
M5     north-south  0.048       19.3        0.172
M6     east-west    0.064       11.9        0.176
M7     north-south  0.064       12.5        0.147
=====  ===========  ==========  ==========  =========

The macros block M1 to M4, and M5 carries the power straps of the core,
one in every 5.4 um. Over the macro rows a bus can therefore run east and
west on M6 alone, and between the rows on M4 or M6.

2.2 Unbuffered run and repeater spacing
---------------------------------------

An unbuffered wire of length L has a distributed RC delay of
0.38 r c L\ :sup:`2`. On M6 this is 8 ps at 100 um and 32 ps at 200 um. On
M4 it is 15 ps and 59 ps. The driver adds its own resistance times the wire
capacitance, and the slew at the far end grows with both, which slows the
next stage.

The repeater is ``BUFx4_ASAP7_75t_R``, taken at the slow corner (SS, 0.63 V,
100 C) from its Liberty tables, with an input capacitance of 0.51 fF. A
chain of these repeaters, each driving the wire to the next and that
repeater's input, settles to the stage delays in the following table. The
stage delay is the mean of rise and fall and includes the wire, the slew is
the settled slew at the input of each repeater, and the delay per um is the
stage delay over the spacing.

=======  ========  =======  ==========  ========  =======  ==========
Spacing  M6 stage  M6 slew  M6 delay    M4 stage  M4 slew  M4 delay
=======  ========  =======  ==========  ========  =======  ==========
50 um    63 ps     40 ps    1.27 ps/um  67 ps     43 ps    1.35 ps/um
100 um   93 ps     69 ps    0.93 ps/um  105 ps    78 ps    1.05 ps/um
150 um   126 ps    101 ps   0.84 ps/um  150 ps    125 ps   1.00 ps/um
200 um   162 ps    140 ps   0.81 ps/um  203 ps    185 ps   1.02 ps/um
=======  ========  =======  ==========  ========  =======  ==========

The repeater spacing is 100 um. A stage then takes at most 105 ps, 12% of
the 888 ps cycle, and its slew stays below 80 ps, a quarter of the
library's 320 ps limit. A longer spacing would save at most 13% of the
delay per um on M6 and 5% on M4, while the slew of a stage passes 100 ps. A driver weaker than the repeater (a register output, a logic gate)
must not drive more than the same 100 um.

2.3 Cycle budget
----------------

A segment between two registers has the cycle less the clock uncertainty
(25 ps), the clock-to-output delay of the scan flop at the slow corner
(90 ps) and its setup time (35 ps), divided by the 5% late derate. This
leaves 703 ps. A segment that starts at an input port has the cycle less
the input delay, the uncertainty and the setup time, and one that ends at
an output port the cycle less the output delay, the uncertainty and the
clock-to-output delay. The input and output delays are 320 ps at the L2
ports, 400 ps at the DRAM ports and 450 ps at the crossbar ports.

Wire delay is estimated at 1.05 ps/um, the M4 figure at 100 um spacing,
which also covers a segment routed on M6. The logic of a segment (the skid
buffer multiplexer of a station, the row select of the read queue) comes
out of the remaining budget.

3. Stations and port registers
==============================

The interface specification requires every input to be captured by a
register at its edge and every output to be driven straight from a
register, so the port registers of each bus stand within 30 um of their
edge. The mid-block stations halve the distance between the registers on
either side of them. ``stage_middle`` stands at the middle of the core,
``u_station_write`` between the write queue (10 um) and the middle of the
packer (370 um), and ``u_station_return`` between the expander (310 um) and
the west port register (15 um). Each window allows 25 um either side, which
moves the wire delay of a segment by 26 ps, under 4% of its budget.

The registers are given in the following table. Every bit of a register
must lie in its window, and the number of bits found must equal the count
given.

==============  =============================================  ====  ======  ===========
Bus             Registers                                      Bits  x (um)  Window (um)
==============  =============================================  ====  ======  ===========
``xbar``        ``u_xbar_pipe.stage_west``                     288   15      0 to 30
``xbar``        ``u_xbar_pipe.stage_middle``                   288   224     199 to 249
``xbar``        ``u_xbar_pipe.stage_east``                     288   433     418 to 448
``l2_wdata``    ``u_l2_port.wdata``                            256   15      0 to 30
``l2_wdata``    ``u_station_write.g_skid.*_data``              678   200     175 to 225
``l2_rdata``    ``u_station_return.g_plain.stage_data``        266   160     135 to 185
``l2_rdata``    ``u_l2_port.rdata``                            256   15      0 to 30
``dram_rdata``  ``u_dram_port.return_data``                    256   433     418 to 448
``dram_wdata``  ``u_dram_port.u_wdata_station.g_skid.*_data``  512   433     418 to 448
==============  =============================================  ====  ======  ===========

The write station and the DRAM write data station are skid buffers, so
each bit is held in a main and a skid register, and both are counted.

4. Segments
===========

Each segment runs from the registers or port in its first column, through
logic and repeaters alone, to those in its second. A pattern ending in
``.*`` takes every register and macro of that unit. The segments are given
in the following table, with the planned length, the wire delay estimated
from it and the budget of section 2.3.

==============  ================================================  =============================================  ======  ====  ======
Bus             From                                              To                                             Length  Wire  Budget
                                                                                                                 (um)    (ps)  (ps)
==============  ================================================  =============================================  ======  ====  ======
``xbar``        ``xbar_in``                                       ``u_xbar_pipe.stage_west``                     15      16    360
``xbar``        ``u_xbar_pipe.stage_west``                        ``u_xbar_pipe.stage_middle``                   209     219   703
``xbar``        ``u_xbar_pipe.stage_middle``                      ``u_xbar_pipe.stage_east``                     209     219   703
``xbar``        ``u_xbar_pipe.stage_east``                        ``xbar_out``                                   15      16    308
``l2_wdata``    ``l2_wdata``                                      ``u_l2_port.wdata``                            15      16    484
``l2_wdata``    ``u_l2_port.wdata``                               ``u_wq.*``                                     10      11    703
``l2_wdata``    ``u_wq.*``                                        ``u_station_write.g_skid.*_data``              190     200   703
``l2_wdata``    ``u_station_write.g_skid.main_data``              ``u_packer.*``                                 170     179   703
``l2_rdata``    ``u_expander.out_*``                              ``u_station_return.g_plain.stage_data``        150     158   703
``l2_rdata``    ``u_station_return.g_plain.stage_data``           ``u_l2_port.rdata, u_merge.*``                 145     152   703
``l2_rdata``    ``u_l2_port.rdata``                               ``l2_rdata``                                   15      16    431
``dram_rdata``  ``dram_rdata``                                    ``u_dram_port.return_data``                    15      16    408
``dram_rdata``  ``u_dram_port.return_data``                       ``u_rq.*``                                     133     140   703
``dram_rdata``  ``u_rq.*``                                        ``u_expander.*``                               10      11    703
``dram_wdata``  ``u_packer.*``                                    ``u_dram_port.u_wdata_station.g_skid.*_data``  63      66    703
``dram_wdata``  ``u_dram_port.u_wdata_station.g_skid.main_data``  ``dram_wdata``                                 15      16    355
==============  ================================================  =============================================  ======  ====  ======

The longest segment takes 219 ps, under a third of its budget. The plan
therefore has room for the detours of the router and for the logic at the
ends of each segment, and the stations could move by far more than their
windows before a budget is reached. The windows hold them where they are
because the crossing of the read return and the write path must stay
predictable while the layout changes around them.

5. Routing layers and repeaters
===============================

The routing rules of each bus are given in the following table. The layers
are those on which the bus may run. A piece of wire on any other layer,
for pin access, may be at most as long as the last column, so that the
resistance of the low layers adds less than 3 ps to a stage. The repeater spacing is the
longest unbuffered run, from the driver of a net to its farthest load.

==============  =====  ========  =====================  ===============
Bus             Width  Layers    Repeater spacing (um)  Pin access (um)
==============  =====  ========  =====================  ===============
``l2_wdata``    339    M4 to M7  100                    25
``l2_rdata``    266    M4 to M7  100                    25
``dram_rdata``  256    M4 to M7  100                    25
``dram_wdata``  256    M4 to M7  100                    25
``xbar``        288    M4 to M7  100                    25
==============  =====  ========  =====================  ===============

Between the macro rows the three buses that cross the middle of the core
(write path, read return and crossbar) need 893 tracks east and west. M4
has 1,430 tracks in the 69 um between the rows and M6 has 1,750 over the
whole height, so the buses take 28% of those tracks.

6. Layout rules
===============

Timing repair rebuffers bus nets after the repeater pass of placement, and
the router put 11 to 16% of the bus wire on M2 and M3 when it was left
free. The layout therefore keeps the plan with two rules of its own, which
read the tables of sections 4 and 5 from this document.

- Before global routing and in each ECO round, every net of a segment that
  spans more than the pin access length is held to the layers of its bus.
  Nets behind buffers added later take the same range.
- After the repairs of global routing and of each ECO round, every bus net
  whose run passes 90 um gets a repeater halfway to its loads beyond half
  the run, until every run is within 90 um, which leaves 10 um for
  legalization. Setup is then repaired once more without buffering.

The late repeater is a ``BUFx6f_ASAP7_75t_L``. It is stronger than the
repeater of section 2.2, so a stage stays within the delays derived there.
The plan's ``BUFx4_ASAP7_75t_R`` cost one path 30 ps where it went in after
timing repair.

7. Check
========

``make bus-plan`` reads the tables of sections 3, 4 and 5 from this document
and compares them with the layout in the DEF given by ``CHECK_DEF``, by
default the final one. It finds the registers of each station by name, and
the nets of each segment by tracing the logic from its first column to its
second, leaving out clock and scan pins. For every net it measures the run
from the driver to the farthest load in a straight east-west and north-south
line, and on a routed layout it sums the wire on each layer. A register
outside its window, a wrong bit count, a run longer than the repeater
spacing, a long piece on a layer outside the list, or a bus without routed
wires fails the check. ``make bus-plan-fault`` moves one bit of
``stage_middle`` to the west edge in a copy of the DEF and shows that the
check fails on it.

8. Measured figures
===================

The figures of this section were measured on the signed-off layout of
sign-off run 10 (final DEF 92ac196d), by ``make bus-plan`` and by
``make bus-delays`` on the parasitics that the clock report extracted at
the slow corner. The stations are given in the following table, with the
span and mean of their bits against the plan.

==============================================  =======  ===========  ==============  =========
Registers                                       Planned  Window (um)  Measured x      Mean x
                                                x (um)                (um)            (um)
==============================================  =======  ===========  ==============  =========
``u_xbar_pipe.stage_west``                      15       0 to 30      2.7 to 26.3     20.2
``u_xbar_pipe.stage_middle``                    224      199 to 249   203.7 to 245.3  235.8
``u_xbar_pipe.stage_east``                      433      418 to 448   421.7 to 430.3  423.7
``u_l2_port.wdata``                             15       0 to 30      2.7 to 26.1     5.8
``u_station_write.g_skid.*_data``               200      175 to 225   175.7 to 198.3  184.2
``u_station_return.g_plain.stage_data``         160      135 to 185   138.7 to 170.3  165.1
``u_l2_port.rdata``                             15       0 to 30      3.1 to 26.3     13.6
``u_dram_port.return_data``                     433      418 to 448   421.7 to 433.4  429.1
``u_dram_port.u_wdata_station.g_skid.*_data``   433      418 to 448   421.7 to 439.3  425.9
==============================================  =======  ===========  ==============  =========

Each segment is given in the following table with its longest unbuffered
run against the 100 um spacing, and with the data delay of its worst setup
path (logic, repeaters and wire, from the launching clock pin or the input
port) and that path's slack at SS.

==============  ================================================  ==========  ==========  ==========  =========
Bus             From                                              Planned     Longest     Worst path  Slack
                                                                  wire (ps)   run (um)    delay (ps)  (ps)
==============  ================================================  ==========  ==========  ==========  =========
``xbar``        ``xbar_in``                                       16          64.6        221.5       131.0
``xbar``        ``u_xbar_pipe.stage_west``                        219         89.7        580.3       113.6
``xbar``        ``u_xbar_pipe.stage_middle``                      219         89.3        480.6       226.0
``xbar``        ``u_xbar_pipe.stage_east``                        16          54.7        154.1       155.2
``l2_wdata``    ``l2_wdata``                                      16          40.1        223.7       266.2
``l2_wdata``    ``u_l2_port.wdata``                               11          87.2        543.0       128.2
``l2_wdata``    ``u_wq.*``                                        200         87.4        598.2       154.3
``l2_wdata``    ``u_station_write.g_skid.main_data``              179         89.6        707.6       13.4
``l2_rdata``    ``u_expander.out_*``                              158         89.6        549.0       177.2
``l2_rdata``    ``u_station_return.g_plain.stage_data``           152         89.8        524.0       213.8
``l2_rdata``    ``u_l2_port.rdata``                               16          65.6        272.0       194.7
``dram_rdata``  ``dram_rdata``                                    16          38.4        234.7       172.6
``dram_rdata``  ``u_dram_port.return_data``                       140         89.0        592.6       123.7
``dram_rdata``  ``u_rq.*``                                        11          45.2        604.7       79.4
``dram_wdata``  ``u_packer.*``                                    66          86.0        337.8       333.4
``dram_wdata``  ``u_dram_port.u_wdata_station.g_skid.main_data``  16          57.3        143.9       211.1
==============  ================================================  ==========  ==========  ==========  =========

The worst path delays hold the logic at the ends of each segment, which the
planned wire delay leaves out. The tightest segment is the write path east
of ``u_station_write``, whose paths end in the packer's stage registers
through its row select logic.

The routed wire of each bus is given in the following table by layer.
No piece outside M4 to M7 is longer than the 25 um of pin access.

==============  ==========  ====  ====  ====  ====  ====  ====
Bus             Routed um   M2    M3    M4    M5    M6    M7
==============  ==========  ====  ====  ====  ====  ====  ====
``l2_wdata``    186,825     3%    5%    26%   16%   41%   8%
``l2_rdata``    120,914     2%    3%    26%   20%   38%   11%
``dram_rdata``  76,441      6%    8%    32%   16%   32%   7%
``dram_wdata``  23,839      8%    10%   40%   10%   32%   1%
``xbar``        171,624     2%    3%    30%   15%   45%   5%
==============  ==========  ====  ====  ====  ====  ====  ====
