.. ===========================================================================
.. r06_grid_fences_clock.rst : power straps, station fences, clock report
.. ===========================================================================

=========================================================
Run 6: power straps, station fences and the clock report
=========================================================

1. Causes
=========

Run 4 failed sign-off on four checks. Each was traced in this run.

DRC. The markers of M6.W.2 measured 54 nm by 1.536 um, on the x pitch of
the M5 straps (5.4 um) and under the M8 mesh. They were the M6 pads of the
power grid's via stacks from M5 straight to M8, which pdngen sizes to the
M8 strap's width, 2.4 times M6's maximum of 640 nm. The V7.M7.EN.1 markers
sat on the M7 pads of the same stacks.

Clock skew and port skew. The project's clock report and the clock plan of
the ECO round extracted the layout and wrote a SPEF, but never read it
back, so the timer saw cell delays without wires. Read back, the report
gave on the layout of run 4 exactly what sign-off had given:

.. code-block:: text

   slow     sinks  21695 (17 SRAM)  mean  350.5 ps  insertion  433.8 ps  latest late  469.9 ps  skew 158.4 ps
   slow     port registers dram     568  offset  -70.6 to  +35.1 ps

Slew. The two gate roots each drove about 20 feed buffers, one for each
clock gate, over half the core. The far inputs saw up to 0.336 ns.

Bus plan. The placer spread the station and port registers far from their
windows (the west crossbar station at x 185 to 386 um against 0 to 30).

2. Fixes
========

The fixes are given in the following table, with their commits.

=======  ====================================================================
Commit   Change
=======  ====================================================================
bb76c48  The clock report and the clock plan read the extracted SPEF back.
ccc0046  M6 straps (0.288 um, 10.8 um pitch) and M7 straps (0.544 um,
         21.6 um pitch) carry the supply from M5 to M8, each pair of layers
         joined by its own vias, over the macros too.
dde8f1a  The station and port registers are fenced into their windows ahead
         of the first global placement, and placement repair buffers every
         net longer than 100 um.
e6674e0  Gate taps of up to six gates each replace the feed buffers. The
         root and the gate roots stand beside the north metadata bank, not
         75 um below the pin under it. Long nets are buffered at 80 um, at
         placement and again after the tree.
=======  ====================================================================

3. Result
=========

The layout was built from synthesis to GDS on commit e6674e0 with
``make final THREADS=8`` (the flow stages take under six minutes). The
flow's own figures at the slow corner are given in the following table.

===============================  ==========  ==========
Figure                           Run 4       Run 6
===============================  ==========  ==========
placed WNS, ideal clocks (ps)    -107.3      -30.2
global route WNS (ps)            -51.2       +1.95
global route overflow (tracks)   1,555       1,343, no edge short of tracks
final WNS, flow report (ps)      -           +36.5
placed cells without taps        -           87,075
utilization after placement (%)  49.7        49.8
===============================  ==========  ==========

Placed slack is within the trial netlist's goal of -44 ps. The fences cost
about 90 ps of it, against +61.8 ps without them: the L2 port's issue
select now spans the west fence and the dispatch. Global routing meets the
route gate's default floor of -20 ps again.

The project's clock report on the final layout (``make clock-report``),
with extracted wires read back, is given in the following table.

=========  ===========  =========  =========  ========================
Corner     Insertion    Mean       Skew       Port register offsets
=========  ===========  =========  =========  ========================
SS         398.3 ps     367.6 ps   48.0 ps    -9.6 to +15.0 ps
TT         304.5 ps     282.2 ps   35.6 ps    -7.5 to +16.2 ps
FF         254.0 ps     233.6 ps   32.8 ps    -7.5 to +16.2 ps
=========  ===========  =========  =========  ========================

Skew and port offsets are now within their limits at every corner. The
insertion delay at SS is 48 ps over the specification's 350 ps. The latest
branches are the packer's sixteen row gates: behind each ICG the tree
builder adds a root buffer and three more levels for 256 registers, and
every other branch is delayed to meet them. This is open.

The bus plan check (``make bus-plan``, run by ``make signoff`` after run 7)
passes every station window and fails 10 rules, against 23 on the layout
of run 4: seven runs of 100.5 to 132.7 um against the 100 um spacing, and
wire pieces over 25 um on M2 and M3 on the write, read return and crossbar
buses, which the router is not kept from. The longest runs start at
buffers that timing repair added after the 80 um repeater pass, so that
pass alone does not hold the spacing.

The sign-off run on this layout is recorded in run 7.
