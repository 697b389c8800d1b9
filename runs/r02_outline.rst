.. ===========================================================================
.. r02_outline.rst : outline from the measured area
.. ===========================================================================

=================================
Run 2: outline from measured area
=================================

1. Run
======

The placed cell area of run 1 (14,296 um2 with scan flops) and the macros
(10,606 um2) give 49,800 um2 of core at 50% utilization. At about 4:1 that
is a core of 448 by 112 um (50,176 um2). The macro regions of the floorplan
were scaled by the width, 448 / 404, and the macros kept against their
edges.

2. Result
=========

The floorplan check passed every rule on the new outline, with the
utilization given in the following table.

==============================  ===========
Stage                           Utilization
==============================  ===========
placement                       49.8%
after the clock tree            52.1%
final, after two ECO rounds     53.8%
==============================  ===========

The clock tree's hold repair (about 17,000 buffers on the fakeram inputs and
the short scan paths) and the ECO rounds' hold buffers raise utilization by
4 points. The check's bound is 55%.
