.. ============================================================================
.. partition_clock_tree.rst
.. First clock trees and timing repair of the partitions
.. ============================================================================

=====================================
Partition Clock Trees and Repair
=====================================

1. Design
=========

Each partition's tree is built by ``clock_tree_synthesis`` on BUFx4f, BUFx8
and BUFx12f (LVT), with the clock wires estimated on M5. The SRAM clock
pins leave the clock net before the tree is built and join the nearest leaf
of the register tree after it, so that the macros are clocked with the
flops rather than on a macro tree of their own. Timing repair then runs in
the func mode and, for the scan paths, in the shift mode (``repair.tcl``),
and again after global routing.

2. Cause and fix
================

The first trees left setup and hold fighting over the partition inputs.
Every input register must hold against a minimum input delay of -10 ps
from the mean clock arrival, and with the clock's own 5% derates and the
reference register's offset from the mean an input needed 40 to 75 ps of
hold delay at FF. At SS that costs up to 150 ps, while the budget of 25% of
the period inside left about 200 ps for the whole input path.

The runs below were made on the path slice, and the list manager followed
with the same fixes.

1. Hold repaired in the func mode, then once more with ``test_mode`` and
   ``scan_en`` free for the scan paths: 1,061 hold buffers, setup -41.4 ps.
   The free pass also timed the functional paths at the shift period and
   delayed them without a setup check.
2. The second pass in the shift mode's own SDC: setup -30.3 ps, hold
   -24.8 ps. In the list manager this pass inserted 3,346 buffers and left
   1,528 endpoints failing setup, because the shift mode's 10 ns period
   lets hold repair delay every D input.
3. The shift pass holds off the D pins' hold checks, so it repairs scan
   inputs alone, the func pass may cost setup slack, and the last setup
   pass keeps the hold buffers. Inputs keep 35% of the period inside
   (specification, section 9). The slice then took 4,280 BUFx2 hold
   buffers, with setup -5.3 ps and hold +1.6 ps.
4. The HB delay cells, which the platform's dont-use list bars with every
   ``*xp*`` cell, are allowed for hold repair: 1,359 hold cells in place of
   4,280.

Global routing showed one more fault. After the first repair round the
incremental route and legalization of the new cells took the slice from
+10.2 ps to -204.8 ps, on nets that legalization had stretched (an
SDFHx1 output driving 18.6 fF). A second round of repair after the
incremental route brought it back to -10.7 ps.

=================================  ==========  ==========  ==========  ==========
Figure (path slice)                Step 1      Step 2      Step 3      Step 4
=================================  ==========  ==========  ==========  ==========
Hold cells after the tree          1,061       694         4,280       1,359
Setup after the tree (SS)          -41.4 ps    -30.3 ps    -5.3 ps     +13.8 ps
Hold after the tree (FF)           +2.1 ps     -24.8 ps    +1.6 ps     -19.2 ps
Setup after global route (SS)      n/a         n/a         n/a         -10.7 ps
Hold after global route (FF)       n/a         n/a         n/a         -6.9 ps
=================================  ==========  ==========  ==========  ==========

The list manager's tree after step 4 left setup at -27.8 ps and hold at
-26.6 ps, with 4,368 hold cells. Its insertion delay is about 360 to 415 ps
at SS, against 250 to 340 ps in the slice, from the root at its north-east
corner to a 100 x 170 um block.

3. Open points
==============

The tree builder balances the clock gates' branches against the free
registers only coarsely: the gating checks see about 200 ps of skew in the
slice and 235 ps in the list manager, which the enables' long paths absorb.
The hold repair adds 7% (slice) to 8% (list manager) of the cells.
