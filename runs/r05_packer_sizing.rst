.. ===========================================================================
.. r05_packer_sizing.rst : packer input select and PACK_TILES sizing
.. ===========================================================================

===============================================
Run 5: packer input select and PACK_TILES sizing
===============================================

1. Cause
========

On the frozen RTL, placement at the slow corner ended at -107.27 ps of
setup slack, against the trial netlist's goal of -44 ps (5% of 888 ps). A
timing run on the placed DEF, with the functional constraints and
placement parasitics, listed every failing endpoint. All seven were
registers of the packer's stage A:

.. code-block:: text

   -105.88   7 endpoints   u_packer.stage_low

The path starts at the packer's ``merge_turn`` register, which picks the
input. The select fans out to the 256-bit fill multiplexer, and the two
comparator levels of the range reduction (pairs, then pairs of pairs)
come after it, about 26 logic levels in all.

2. Fix
======

Commit 5d379e4 reduces both inputs side by side, and the select picks the
results, one multiplexer level ahead of stage A's registers. Cycle
behaviour is unchanged. The bench passed on the new RTL, and the
equivalence check found the synthesized and the placed netlists equal to
it. Synthesis grew by 814 cells.

3. Result
=========

The figures before and after the fix are given in the following table,
from the flow's placement reports at the slow corner with ideal clocks.

================================  ================  ===============
Figure                            Frozen RTL        Commit 5d379e4
================================  ================  ===============
cells after synthesis             70,898            71,712
worst slack after placement (ps)  -107.27           +34.64
total negative slack (ps)         -561.6            0
utilization after placement (%)   49.7              49.1
================================  ================  ===============

The placed slack with the later floorplan and flow changes of run 6 is
given in that run's record.

4. Sizing
=========

``make sizing`` synthesizes and places the design at each value of
``PACK_TILES`` in a build folder of its own, and runs the bench's workload
run at each value in the simulator. It was run on commit 5d379e4 with the
flow settings of that commit. The counts and the write rate are given in
the following table. Placed cells are standard cells without the 6,131
taps and the 17 macros.

==========  ==========  =======  ===========  ==========  ===================
PACK_TILES  Synthesis   Flops    Placed       Placed WNS  Full-tile writes
                                                          (sectors a cycle)
==========  ==========  =======  ===========  ==========  ===================
1           68,102      19,466   76,308       +28.3 ps    0.681
2           71,712      21,678   81,990       +34.6 ps    1.000
3           75,168      23,885   85,161       -19.2 ps    1.000
==========  ==========  =======  ===========  ==========  ===================

The sizing rule picks the value whose placed count is nearest 50,000,
which is 1. At 1 the packer holds one tile, and a tile's drain and the
next tile's fill then overlap too little: full-tile writes fall to 0.681
sectors a cycle in the workload run, below the specification's one sector
a cycle, which is a locked goal. ``PACK_TILES`` therefore stays at 2, the
smallest value that meets it. Every value lies far above the plan's
estimate of 50,000 cells, for the reasons given in run 1.
