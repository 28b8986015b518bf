.. ============================================================================
.. polar_decoder_placement.rst
.. First placements of the decoder top
.. ============================================================================

=====================================
Decoder Top Placement
=====================================

1. Design
=========

The top was synthesized with the partitions as black boxes: 13,891 cells of
its own (2,092 um2), 10,284 of them in the crossbar, with 2,811 flops. The
partitions enter as early abstracts (LEF) and timing views (one Liberty file
a corner, each written in its own session with the port drivers left out)
from their placed databases.

The outline follows the partitions. On the latest RTL, 124.5 x 63.5 um for
each slice and 134.1 x 127.7 um for the list manager, with a 5.4 um margin
and 11.88 um channels, give a die of 271.7 x 289.2 um (290.3 x 297.5 um in
runs 8 and 9). The plan's 260 x 191 um assumed a list manager of
125 x 55 um. The slices stand two above and two below the
spine, turned MX, R180, R0 and MY from the north-west, so that every slice's
port edge faces the spine and the lane groups of all four meet near the die
centre. The list manager fills the spine's west half and the top's own
logic its east half.

The grid runs M1 and M2 rails, M5 and M6 straps in the top's own area, M7
straps over everything (connected to the partitions' M6 supply pins), and
M8 and M9 straps on the 40 um bump grid: VDD at x = 20 + 40i um and VSS at
x = 40 + 40i um on M9, the same in y on M8.

2. Cause and fix
================

The first trial route overflowed in more than 20,000 gcells (the runs are
numbered as in the run results). The early
abstracts obstructed M1 to M5 over the whole block, pins included, so no
partition pin could be reached. The obstruction now stops 0.2 um inside the
block edge, which clears the 0.084 um deep pins. The overflow stayed above
the router's limit of 20,000 gcells, with 53,458 tracks of total overflow.
It lies over the west slices' lane pins (x = 80 to 140 um) and along the
list manager's north and south edges. Widening the channels from 5.4 um to
11.88 um cut the total overflow to 43,402 tracks.

A timing fault of the early views came to light at the same time. Written
before the clock tree exists, a view stated the delay of the partition's
unbuffered clock gates (490 ps at SS) as a clock tree path, and the top
took it off every arc while its own clock was ideal. The lane outputs then
reached the crossbar 6 ps before the clock edge. The early views now carry
a clock tree path of zero, and the lanes arrive at 508 ps (run 9).

=================================  =========  =========  =========  =========  ========
Figure                             Run 6      Run 7      Run 8      Run 9      Run 12
=================================  =========  =========  =========  =========  ========
Channels                           5.4 um     5.4 um     11.88 um   11.88 um   11.88 um
Abstract at the pin edges          shut       open       open       open       open
Clock tree path in the views       490 ps     490 ps     490 ps     0          0
Partitions' RTL                    earlier    earlier    earlier    earlier    latest
Worst setup slack                  +191.0 ps  +181.9 ps  +151.1 ps  +125.0 ps  +61.5 ps
Worst hold slack (no repair)       +4.3 ps    +3.7 ps    +4.0 ps    -15.3 ps   -15.3 ps
Overflowing gcells (limit)         20,000     20,000     20,000     20,000     20,000
Total overflow (tracks)            not kept   53,458     43,402     43,603     37,931
Utilization (blocks included)      70.1%      70.3%      65.6%      65.7%      66.2%
=================================  =========  =========  =========  =========  ========

3. Worst paths
==============

The worst setup paths of run 12 are listed below.

======================================  ============================================  =========
Start point                             End point                                     Slack
======================================  ============================================  =========
``u_slice2`` (chain 18 output)          ``scan_out[18]`` (output)                     +61.5 ps
``u_slice2`` (``xbar_src_lane*``)       ``u_crossbar/source_lane[1][108]$_DFF_P_/D``  +475.6 ps
``u_register_port/read_data[12]``       ``u_register_port/reg_rdata[12]`` (reg_clk)   +906 ps
======================================  ============================================  =========

The first row is the worst path of the top: the lower west slice's chain
output crosses the die to the north edge. The lane row is the worst path
through a slice's bank lanes, which arrive at the crossbar 556 ps after the
clock edge. In run 9 the worst path was ``dec_ready`` to
``u_output_buffer/entry[1][59]`` at +125.0 ps.

4. Open points
==============

The top does not route as placed. About 2,048 lane nets leave the slices
near the die centre and about 1,200 slice-facing nets leave each long edge
of the list manager, and they share the two channels and the M6 bands over
the partitions. The crossbar sits east of the list manager, so the west
slices' lanes run 10 to 60 um along the channels. The channels cannot grow
past 12 um. Lane groups placed closer to the die centre, or a second
crossbar column between the west slices and the list manager, are the next
candidates.

Hold is not repaired. The inputs of the list manager taken straight from
the top's ports (``llr_data``, ``desc_data``) read -15 ps. The trial route's
detours take the worst setup slack to -671 ps in run 12. The early views
hold no clock latency, so the top's timing across the partition edges is
valid for ideal clocks only.

5. Final placement of the session
=================================

Run 14 placed the top again on the views of the slice of run 10 and the
list manager of run 13, with the output buffer's flags held low while no
beat is valid. The worst setup path is still a lower west slice's chain
output to ``scan_out[18]`` on the north edge.

=================================  =========  =========
Figure                             Run 12     Run 14
=================================  =========  =========
Worst setup slack                  +61.5 ps   +52.1 ps
Worst hold slack (no repair)       -15.3 ps   -15.3 ps
Overflowing gcells (limit)         20,000     20,000
Worst setup slack at trial route   -671 ps    -728 ps
Placed cells of the top            14,697     14,703
Utilization (blocks included)      66.2%      66.2%
=================================  =========  =========

The floorplan check passes on run 14. The trial route is still far from
routable, so the top's timing at placement holds only for ideal wiring.

6. Floorplan rework
===================

The congestion of runs 12 and 14 lay in the two channels along the spine.
The near-square list manager filled the spine's west half under both west
slices, so the west slices' lanes (1,024 nets) ran 10 to 60 um east along
the channels to the crossbar, and the buses of the two east slices (about
1,100 nets) left the list manager's north and south edges and ran up to
130 um along the same channels.

Run 17 changes three things. The list manager is 100.6 x 169.6 um, so its
east edge stands at x = 106 um, west of the west slices' lane ends, and
the top's own area reaches under the lanes of all four slices. The buses of
``u_slice1`` and ``u_slice3`` leave the list manager's east edge and cross
the top's own area, which routes on every layer. The top's cells are kept
out of the channels along the spine and the die margins by placement
blockages, and the taps under them are removed. The partitions of runs 15
and 16 were placed with these pins, and their views are early views from
the placed databases.

=================================  =========  =========
Figure                             Run 14     Run 17
=================================  =========  =========
Die (um)                           269.6 x    271.7 x
                                   286.7      331.0
Worst setup slack                  +52.1 ps   +15.1 ps
Worst hold slack (no repair)       -15.3 ps   -15.3 ps
Overflowing gcells                 20,000     306
Worst setup slack at trial route   -728 ps    -12.6 ps
Placed cells of the top            14,703     14,312
=================================  =========  =========

The 306 overflowing gcells of run 17 lie in two places. About 100 sit at
the list manager's south-east corner, where its ``dec_*`` pins met the
lower west slice's lanes, and the ``dec_*`` pins have since moved to the
list manager's east edge. The rest are single-track overflows over the list
manager, on nets from the top to the west slices' MBIST, scan and reset
pins, which stood at the west end of the slice's port edge. Those pins now
stand beside the lanes. Both changes take effect in the partitions' next
runs.
