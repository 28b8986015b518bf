.. ============================================================================
.. path_slice_placement.rst
.. First placements of the path slice
.. ============================================================================

=====================================
Path Slice Placement
=====================================

1. Design
=========

The slice was synthesized from the RTL as it stood, with ``FG_PER_SLICE`` =
16, LVT and RVT cells and the func constraints. Synthesis gave 25,595 cells
including the five ``fakeregfile_64x64`` macros, 2,781 of them flops, for
4,226 um2 (1,147 um2 of it macros). Every flop was swapped to ``SDFH`` and
stitched into eight chains of 345 to 348 flops.

The core was sized from that area with the flops counted at their scan
twins' area: 131.65 x 65.88 um at a 52% target. The macro row takes 77.5 um
of the south edge, path 0's facing pair, the partial-sum memory, then path
1's facing pair, with channels of 11.89 um.

2. Cause and fix
================

The first placement met timing but its trial global route overflowed in
235 gcells. They lay along the north edge between x = 60 and 100 um, where
the last of the 766 general ports met the 512 lane ports, and the cells
were packed against the ports while the core's south-east corner east of
the macros stayed empty.

The pins were then spread to every second track, the lane group was widened
from the east 38% to the east 45% of the edge, and the global placement
density was lowered from 0.62 to 0.56, so that the cells fill the south-east
corner. The comparison is given below (SS, ideal clocks, scan in).

=================================  ===========  ===========  ===========
Figure                             First run    Second run   Latest RTL
=================================  ===========  ===========  ===========
Synthesized cells                  25,595       25,595       20,345
Worst setup slack                  +60.7 ps     +51.4 ps     +6.6 ps
Total negative slack               0            0            0
Worst hold slack (FF, no repair)   -19.4 ps     -19.4 ps     -19.5 ps
Overflowing gcells (trial route)   235          12           3
Worst slack after trial route      +31.0 ps     +8.9 ps      -32.8 ps
Placed cells                       24,862       24,950       20,493
Utilization                        50.9%        51.0%        51.5%
=================================  ===========  ===========  ===========

The 12 gcells of the second run sat in the upper half of path 1's channel,
near the pin edge of its hi macro, at x = 60 to 80 um and y = 20 to 30 um.
A soft blockage in that channel's mouth is the next step if detailed
routing finds them. The last column is the same flow on the RTL as it stood
at the end, with 2,703 flops in chains of 338 and a core of
122.36 x 61.29 um.

3. Worst paths
==============

The worst setup paths of the second run are listed below. On the latest
RTL the worst path is ``g_path[1].u_fg_array/image[97]`` to ``image[98]``
at +6.6 ps.

==========================================  ============================================  ========
Start point                                 End point                                     Slack
==========================================  ============================================  ========
``chan_data[7]`` (input)                    ``chan_operand[0]$_DFF_P_/D``                 +51.4 ps
``chan_data[103]`` (input)                  ``chan_operand[96]$_DFF_P_/D``                +55.4 ps
``g_path[0].u_fg_array/from_bank_q``        ``g_path[0].u_fg_array/image[74]``            +59.0 ps
==========================================  ============================================  ========

The channel inputs take 853 ps of the period outside the slice and cross
the slice from the north edge to their registers. ``from_bank_q`` selects
the f/g operand source of all 128 lanes.

4. Run time and memory
======================

The stages ran with four threads each. Global placement is most of the run.

========================  =========  ===========
Stage                     Time       Peak memory
========================  =========  ===========
Synthesis                 54 s       0.33 GB
Floorplan to scan swap    42 s       0.57 GB
Global placement          171 s      0.84 GB
Scan stitch               11 s       0.61 GB
Placement                 35 s       0.71 GB
Report and trial route    77 s       1.06 GB
Floorplan check           18 s       0.66 GB
========================  =========  ===========

5. Not checked
==============

Hold is read on ideal clocks and not repaired, since no clock tree exists
yet. The trial route is a global route only. The placement picture is
``path_slice_place.png``.
