.. ============================================================================
.. first_routing.rst
.. First global and detailed routes of every level
.. ============================================================================

=====================================
First Routing Pass
=====================================

1. Design
=========

Each level runs ``global_route.tcl`` (route at a derating of 0.25 on every
layer, repair, incremental route, a second repair round, incremental route,
antenna repair) and ``detail_route.tcl`` (``detailed_route`` with a fixed
seed). The top was built from partition views written from the partitions'
global routes (``VIEW_STAGE=5_1_global_route``), so that it could start
before the partitions were finished.

2. Path slice
=============

The detailed route fell from 12,962 violations after its first pass to 98
after the sixth iteration and then stalled: 65 violations from the tenth
iteration to the sixteenth, every one of them in one 10 x 10 um square
(x = 70 to 80 um, y = 50 to 60 um), where the command, channel and test
ports meet the candidate ports near the port edge.

.. code-block:: text

   65 violations: Lef58EolKeepOut 30, Metal Spacing 13, Short 12,
   Lef58SpacingEndOfLine 8, Lef58CutSpacingTable 2; M2 34, M3 12, M4 12, M5 5

The router then stops after ten iterations (``route_end_iteration``), and
the hot spot is left for a placement change (padding or a lower density
under the port edge), which takes the slice through the whole flow again.

3. List manager
===============

After global routing the list manager stood at -7.1 ps of setup (TNS
-40.8 ps) and -6.9 ps of hold. Its detailed route at 8 threads needed 41
minutes and 18.5 GB for the first pass and left 33,069 violations, 10,158
of them end-of-line keep-out on M2. It was stopped there: at that rate it
could not finish within the session. The first pass's violations are spread
over the block, not in one spot as in the slice, which points at the
block's cell density after the tree and its 4,368 hold cells rather than at
one cluster. The utilization after the tree was not measured.

.. code-block:: text

   Viol/Layer   M1    M2     V2   M3    V3   M4   V4   M5   V5  M6
   EOL          0     1813   0    709   0    204  0    13   0   0
   Short        0     2876   146  1224  30   329  22   153  9   49
   eolKeepOut   0     10158  0    2233  0    961  0    66   0   0

4. Decoder top
==============

Pin access stopped the top's first global route for every pin of every
block (DRT-0073, no access point): the blocks stood at x = 5.4 um, half an
M5 pitch from the top's M5 tracks. With the blocks placed on the tracks of
their pins (design review, A9), pin access passed, the top's tree inserted
41 delay buffers (design review, A10), and global routing converged.

=================================  ==========
Figure (top)                       Value
=================================  ==========
Setup after the tree (SS)          -60.1 ps
Hold after the tree (FF)           +1.9 ps
Setup after global route (SS)      -42.6 ps
Setup TNS after global route       -206 ps
Hold after global route (FF)       +2.9 ps
=================================  ==========

The detailed route stopped after 13 minutes on one net:

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net net5205 in worker of
   routeBox ( 191520 67830 ) ( 195510 71820 ).

The net drives ``chan_data[54]`` of ``u_slice2`` and ``u_slice3``, and the
route box lies at ``u_slice3``'s port edge. ``u_slice3`` is mirrored in x,
so its M3 pins stand 0.006 um beside the top's M3 tracks. No choice of x
puts both the M3 and the M5 pins of a block mirrored in x on the top's
tracks, since the kit's tracks start a quarter pitch from the origin on
both layers. The next step is a slice whose own M3 or M5 tracks are offset
so that its mirror image lands on the top's tracks, or port pins on one
layer alone.

5. Not run
==========

The list manager and the top have no finished database, GDS or full
sign-off run from this pass, and flat timing has not run on routed
netlists.
