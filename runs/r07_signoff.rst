.. ===========================================================================
.. r07_signoff.rst : second full sign-off run
.. ===========================================================================

============================
Run 7: second full sign-off
============================

1. Run
======

The layout of run 6 was signed off on commit 211c1cf with
``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=6 THREADS=8``, every
check of both modes, and the run's figures were written to
``runs/signoff.csv``. The run took 37 minutes. A first attempt on commit
ff05519 stopped the design, gate-level, power and mutant checks, because
the bench top then passed ``PACK_TILES`` on to the design, which the
synthesized top does not have; commit 0114071 took that out.

2. Result
=========

The verdict was SIGNOFF FAIL, with 27 checks passed and one failed. The
verdict and figure of each check are given in the following table.

===========  =======  ==========================================================
Check        Verdict  Figure or first failing line
===========  =======  ==========================================================
lock         pass     2 of 2
design       pass     14 of 14
bench        pass     13 of 13 (10 runs); write and read 1.0 sector a cycle
coverage     pass     3 of 3
mutants      pass     30 of 30 in the full draw, 18 of 20 in the control draw
gatesim      pass     20 of 20
size         pass     71,624 logic cells, 21,678 registers
structure    pass     6 of 6
crossings    pass     2 of 2; shift mode not searched
equiv        pass     6 of 6, with scan_en = 0
rtl          pass     6 of 6, with scan_en = 0
placement    pass     109,532 placed cells, 53.8% of the core
macros       pass     19 of 19
grid         pass     7 of 7
routing      pass     5 of 5
power        pass     137.4 mW at TT on the workload run
ir           fail     ``drop/VDD: 3.0931 % (at most 2), 21.7 mV at
                      u_bank0.u_tag0.u_macro``; VSS 3.6716 %
drc          pass     0 markers beyond a stock block's
lvs          pass     7 of 7; macros are black boxes
corners      pass     11 of 11
parasitics   pass     3 of 3
slack        pass     36 of 36; setup +36.8 ps at SS, hold +4.0 ps at FF
clocks       pass     10 of 10; port skew 16.2 ps, clock slew 38.2 ps at TT
electrical   pass     13 of 13; worst slew 0.285 ns at a gate tap input
sdc          pass     20 of 20
constrained  pass     19 of 19
exceptions   pass     3 of 3
goals        pass     4 of 4; macro area 10,606.1 um2
record       n/a      15 figures written to ``runs/signoff.csv``
===========  =======  ==========================================================

Sign-off puts the mean clock arrival at 367.6 ps at SS, 282.2 ps at TT and
233.6 ps at FF, and the skew at 33.5 ps. The project's clock report on the
same layout (run 6) gives the latest register at 398.3 ps at SS, over the
specification's 350 ps.

3. Diagnosis of the miss
========================

The drop peaks on the north metadata bank's tag macro, where run 4 read
1.28% over the whole block. Run 4 fed each macro's M5 straps (2.7 um
pitch) straight into the M8 mesh through a via stack at every crossing.
Since commit ccc0046 the supply instead passes M5, M6 straps at a 10.8 um
pitch and M7 straps at a 21.6 um pitch, and so through about a quarter of
the vias, and along up to 21.6 um of M6. The stacks broke the M6 width
rule, so the straps stay, at a higher density. A layout with M6 straps at
a 5.4 um pitch and M7 straps at 10.8 um is the next run.

4. Not run or not judged
========================

The shift mode was not searched for crossings. Equivalence was proved with
scan_en held at 0. The macros' timing comes from typical-only views with a
10% derate, and the DRC deck ran on a sample of the windows that sign-off
draws.
