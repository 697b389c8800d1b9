.. ===========================================================================
.. r03_first_route.rst : first clock tree, route and ECO
.. ===========================================================================

=========================================
Run 3: first clock tree, route and ECO
=========================================

1. Run
======

The layout of run 2 was taken through the clock tree with the project's own
trunk, global and detailed routing, fill, GDS and two scripted ECO rounds,
and then timed by ``make signoff-quick`` (sign-off's slack and electrical
checks, with its own extraction). The netlist was the one synthesized at
05:12, before the last RTL changes.

2. Result
=========

The quick sign-off figures of successive layouts are given in the following
table, in ps.

==========================================  =========  ==========  ==============
Layout                                      Setup SS   Hold        Hold misses
==========================================  =========  ==========  ==============
after routing, before the clock plan        -16.6      -28.5       108 to 230
with the clock plan ECO                     -7.9       -1.4        3
with the clock plan and the touch-up round  +28.2      +0.24       0
==========================================  =========  ==========  ==============

The clock report on the final layout is given in the following table.

========  ==========  ===================  =======  ==========================
Corner    Mean (ps)   Insertion max (ps)   Skew     Port registers from mean
========  ==========  ===================  =======  ==========================
slow      172.8       186.5                31.1     -17.4 to +10.1 ps
typical   126.6       136.4                22.7     within 13 ps
fast      100.3       108.0                18.2     within 11 ps
========  ==========  ===================  =======  ==========================

3. Diagnosis and fix
====================

The layout tool's own estimate and extraction put the clock arrivals about
1.5 times later than OpenROAD's extraction, which sign-off uses, so hold was
repaired against the wrong arrivals. The clock plan script measures every
branch in OpenROAD after finishing, and the ECO round applies its delay
changes and repairs on those parasitics. A touch-up round then mends the few
fast-corner hold misses that only the sign-off timer sees.

Global routing ends 1,151 tracks over the derated capacity on 1,104 gcell
edges, almost all on M6 over the macros, with free tracks on every edge; the
route gate accepts that and detailed routing left no violation.

Not checked in this run: DRC, LVS, IR drop, power and every other check
outside slack and electrical.
