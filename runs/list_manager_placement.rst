.. ============================================================================
.. list_manager_placement.rst
.. First placements of the list manager
.. ============================================================================

=====================================
List Manager Placement
=====================================

1. Design
=========

The list manager was synthesized five times while its RTL was still being
completed. The last synthesis gave 58,200 cells including the two
``fakeregfile_128x64`` channel buffer macros and the ``fakeram7_256x32``
node list, 7,970 of them flops, for 8,230 um2. That is 2.9 times the 20,000
cells of the plan, and more than the 40,000 cells of the level's sign-off
limits. The largest modules are the path state (12,000 cells), the
candidates (8,600), the sorter (8,300), the output (6,000) and the mask
store (5,000).

At the 54% target the core comes out at 131.9 x 125.6 um, against the
125 x 55 um of the plan. Its aspect was set near 1 so that the list manager
still fits the west half of the spine under slice 0. The three macros stand
at the south-west corner, the channel buffer pair facing an 11.89 um channel
and the node list next to it with its pins toward the logic. The flops are
stitched into the 20 chains that the RTL now provides, of 389 to 399 flops.

2. Cause and fix
================

The first placement overflowed in 850 gcells of its trial route, along the
north and south edges at x = 50 to 90 um, where the two pin groups of each
edge meet and about 1,180 slice-facing pins stand on each edge. As for the
path slice, the pins were spread to every second track and the placement
density was lowered from 0.64 to 0.58. The comparison is given below (SS,
ideal clocks, scan in).

=================================  ==============  ==============  ==============
Figure                             First run       Second run      Latest RTL
=================================  ==============  ==============  ==============
Synthesized cells                  56,760          57,092          58,200
Flops                              7,547           7,961           7,970
Scan chains                        8               8               20
Core (um)                          129.6 x 123.1   131.2 x 124.7   131.9 x 125.6
Utilization                        52.6%           52.6%           52.6%
Worst setup slack                  -52.9 ps        -99.3 ps        -46.5 ps
Total negative slack               -95 ps          -388 ps         -49 ps
Worst hold slack (no repair)       -19.5 ps        -19.5 ps        -19.4 ps
Overflowing gcells (trial route)   850             0               0
=================================  ==============  ==============  ==============

3. Worst paths
==============

Every failing endpoint starts at an input port. The inputs ``llr_valid``,
``desc_valid`` and ``mbist_start_req`` are not registered at the partition
edge: they pass up to seven levels of logic in ``u_mbist_gate`` and
``u_llr_intake`` before a register, while the budget leaves only 25% of the
period inside. The worst paths of the last run are listed below.

==================================  ==============================================  =========
Start point                         End point                                       Slack
==================================  ==============================================  =========
``mbist_start_req`` (input)         ``u_llr_intake/llr_ready$_SDFF_PP0_/D``         -46.5 ps
``rst_n`` (input)                   ``u_desc_intake/desc_ready$_SDFF_PP0_/D``       -1.8 ps
``mbist_start_req`` (input)         ``u_mbist_gate/running$_SDFF_PP0_/D``           -1.1 ps
==================================  ==============================================  =========

In the second run the same endpoints failed from ``llr_valid`` and
``desc_valid`` by up to 99 ps, and the worst path between registers
(``u_core/u_sorter/survive[2]`` to ``u_core/u_path_state/psum_pointer``)
had +69.7 ps.

4. Run time and memory
======================

The last run took the times below with four threads.

========================  =========  ===========
Stage                     Time       Peak memory
========================  =========  ===========
Synthesis                 118 s      0.43 GB
Global placement          618 s      1.18 GB
Placement                 64 s       0.99 GB
Report and trial route    167 s      1.75 GB
Timing views (each)       13 s       0.60 GB
========================  =========  ===========

5. Open points
==============

The input logic behind ``llr_valid``, ``desc_valid`` and
``mbist_start_req`` has to be registered in the RTL before the input budget
can be met. The cell count is over the level's limit of 40,000. Hold is not
repaired at this stage.

5. Input logic and pin sides
============================

The handshake pins then reached their registers through about seven
levels of logic. The ready and start-decision registers were moved into
the one module that takes those pins, every other term is precomputed from
registered state, and the ready registers hold the closed state so that no
inverter follows a pin. A Yosys proof showed the new partition equal to the
old one at its ports. ``rst_n`` and ``mbist_start_req`` were moved from the
north edge to the west edge beside the handshakes, because their wires took
55 and 72 ps of the input budget. The placed results are compared below
(SS, ideal clocks, scan in).

=================================  =========  =========
Figure                             Run 11     Run 13
=================================  =========  =========
Worst setup slack                  -46.5 ps   +33.9 ps
Total negative slack               -49 ps     0
Worst input path at synthesis      -16.6 ps   +97.5 ps
Synthesized cells                  58,200     57,941
Placed cells                       n/a        55,303
Utilization                        52.6%      52.6%
Overflowing gcells (trial route)   0          0
Worst setup slack at trial route   n/a        +27.8 ps
=================================  =========  =========

The floorplan check passes on run 13, with the 20 chains of at most 400
flops. Hold (-19.5 ps at FF before repair) is left to the clock tree stage.
