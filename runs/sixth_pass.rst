.. ============================================================================
.. sixth_pass.rst
.. Sixth routing pass, partition edges, channel taps and broadcast nets
.. ============================================================================

=====================================
Sixth Routing Pass
=====================================

1. Changes
==========

The top's first sign-off run on run 41 failed LVS on 39 shorts, DRC on 238
markers at the slices' pin edges and placement on 373 untapped cells, and
flat timing read -682.6 ps on the list manager's command outputs (Fifth
Routing Pass, section 7). This pass keeps both partitions' layouts (runs
34 and 35) and changes their abstracts and the top.

- Abstracts: the obstructions covered M1 to M5 but for a 0.2 um strip
  along every edge, which kept the pins reachable. The partitions route
  their own pin wires inside that strip, and the top routed over them. In
  run 41's GDS one top M4 wire ran 84 um along ``u_slice3``'s pin edge at
  y = 68.736 to 68.760 um, touching the slice's own M4 wires at 68.712 to
  68.736 and 68.760 to 68.784 um. The abstract now obstructs the whole
  outline on M1 to M5 except a notch round each signal pin, one minimum
  spacing wide on its three inner sides.
- Channel taps: ``tapcell`` spaces taps along the full rows, and every
  tap in the rows above and below the slices fell under a blockage, so
  the open channel between the two slices of a row had none in those
  rows. Each open stretch of a row without a tap now gets one at its west
  end (100 taps).
- Broadcast repeaters: the 171 list manager outputs that reach both rows
  of slices (128 ``chan_data``, 42 ``cmd_word`` and one more) are each
  split by two BUFx8 repeaters, one for the upper and one for the lower
  slices, placed first at the centre of the pins that they join, in the
  spine east of the list manager.
- ECO route: when the partial route stops on a partition pin without an
  access point (DRT-1231), the wires of that pin's net are removed and the
  route starts again. The top takes its ECO pass again.
- Register port crossing: the address, write and write data pins are
  bounded by a maximum delay and no input delay, so the crossing check
  takes them as asynchronous and cannot tie them to the request
  synchronizer, which starts in ``reg_clk``. They are now listed with
  scheme other and their reason, and read data stays qualified.

2. Pin access with the new abstracts
====================================

Pin access was tried on run 41's placed top with each abstract before the
run. With obstructions at their drawn width, no pin had an access point,
because the kit's wide-metal spacing (0.072 um on M5 for shapes wider than
0.025 um) applied to the large obstruction beside each notch:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_slice0/chan_data[0] (path_slice).
   [ERROR DRT-0073] No access point for u_list_manager/bits_data[0] (list_manager).

With the obstructions spaced as minimum-width wires (``DESIGNRULEWIDTH``)
every pin is reached from outside the outline:

.. code-block:: text

   abstract               planar access points   via access points   pins without
   0.2 um strip (run 41)  34,408                 17,779              0
   notched, drawn width   n/a                    n/a                 stopped at the first pin
   notched, rule width    34,408                 0                   0

3. Static IR drop at the top
============================

Run 41's IR drop of 7.13% on VDD and 7.38% on VSS was analysed on copies
of its sign-off layout, running the sign-off's IR script directly in
OpenROAD, without ``signoff run``. Each slice's 12 supply pins per rail
cross every M7 strap of the rail, with a via array at each crossing (132 to
144 per rail on a slice, 279 on the list manager), so no via is missing.
The check models a partition by its abstract's supply pins alone and
draws the partition's whole current at the middle of each pin shape, and
most of the drop is along those 0.288 um pin shapes:

.. code-block:: text

   layer set to zero resistance   VDD drop
   none                           7.13%
   M6 (the pin shapes)            1.26%
   M7                             3.03%
   M8, M9, V7, V8                 5.47%
   V6                             7.04%

With the partitions' own grids and cells put into a copy of the top, and
each cell's power from its partition's own run (185.5 mW in all), the drop
reads 9.74% on VDD and 4.73% on VSS, worst at ``u_slice2``'s south-west
register file (10.6, 20.4 um), 34 um from the nearest VDD bump. The bumps
stand on a 40 um grid per rail, so the south 33 um of the die have no VDD
M8 strap and the north 31 um no VSS M8 strap. Three M8 and M9 straps per
rail to a bump pitch, 2.0 um wide, read 4.97% on VDD in the same flattened
analysis, and 4.52% and 4.84% in the check's own model at 1.6 um. Below 2%
needs feed points nearer the south, west and north edges. These are
analyses of copies and not sign-off figures, and the grid change is not
in this pass's run.

4. Run 42
=========

Run 42 took both partitions' new abstracts and the top's new floorplan from
the floorplan stage on. The timing below is the top's own, on the
partitions' views.

.. code-block:: text

   stage                          setup       hold       other
   global placement               +111.1 ps   n/a        979 buffers in, 3,508 out
   placement                      +160.0 ps   n/a
   after the tree                 +101.2 ps   -29.6 ps
   global route, after repair     +70.9 ps    -10.0 ps   9 extra iterations, 0 overflow
   detailed route                 n/a         n/a        11,739  2,952  ...  112  1  1  0, 5,001 s
   ECO, extracted start           +63.5 ps    -1.0 ps    49 port buffers, 50 slew drivers sized
   ECO partial route (278 nets)                          3,073  211  103  11  8  8  0
   final_report.txt               +62.5 ps    -18.8 ps   0 violations, 16,099 cells, 57.9%

The global route needed 12 minutes against run 41's 40, and the ECO's
partial route finished without stopping, so the top is finished from its
ECO again. The hold misses after the ECO are scan data pins in the
crossbar (``u_crossbar/source_lane[1][82]`` to ``destination[527]`` SI,
-18.8 ps at FF), which the ECO's hold repair had met on its mixed
parasitics before the partial route.

Flat timing then read worse than run 41, -744.1 ps in func at SS, on a
list manager port cell that drives 165.7 fF to the slices directly:

.. code-block:: text

   u_list_manager/place5605/Y (BUFx6f)   fanout 12   165.69 fF    709.96 ps
   u_slice1/hold4411/Y (HB4xp67)         slew 166.9 ps   +1,525.17 ps   2,235.14 ps
   slack (VIOLATED)                                                  -744.14 ps

None of the 342 repeaters was left after global placement. Its
timing-driven iteration keeps the resizer's changes, and the resizer's
buffer removal took out 3,508 buffers, the repeaters among them, and put
1,962 back where its own estimate asked for them. The views leave the
slices' pins without a slew limit, so the resizer saw no need for them.

5. Top sign-off on run 42
=========================

The full sign-off run of the top on run 42's layout
(``signoff run signoff/polar_decoder.toml -j 10 --record``, 4,672 s) gave
the following. The partitions are timed by their Liberty views, not flat.

.. code-block:: text

   PASS  lock, size, structure, design, equiv, bench, gatesim, coverage,
         power, rtl, grid, parasitics, corners, mutants, macros,
         constrained, exceptions, sdc, routing, goals
   FAIL  placement, crossings, clocks, lvs, drc
                      every item passes but the one that finds a stale
                      pending row ("nothing fails under the pending row")
   OPEN  slack        setup met in every mode; hold -18.8 ps at FF on
                      8 of 9,862 endpoints, u_crossbar/source_lane[1][82]
                      to u_crossbar/destination[527] SI
   OPEN  electrical   33 pins over the slew limit at SS, worst
                      place6099/A 0.365 ns; 230 ports meet a partition
                      pin with no buffer between, for example desc_data[0]
   OPEN  ir           VDD 7.13% at u_slice2 (67.59, 37.08), VSS 7.38% at
                      u_slice1 (203.98, 294.29), against 2%
   OPEN  levels       the partitions are not signed off

   SIGNOFF FAIL polar_decoder: 20 passed

Against run 41, the notched abstracts removed every LVS short and every
DRC marker at the slices' pin edges (39 shorts and 238 markers before),
the channel taps left no cell on an untapped well (373 before), the
register port crossing passes with its inputs listed as scheme other, and
the clock pin slew is met. The stale rows are removed from
``signoff/pending``. The 230 unbuffered ports are the west and east
ports that reach the list manager's pins, which the top leaves to the
list manager's own port buffers, and the check counts a partition pin as
logic. The IR figures are those of run 41, since run 42 has the same grid
(section 3).

The KLayout LEF reader skips a macro whose obstruction layers carry
``DESIGNRULEWIDTH``, which LEF 5.8 allows, and draws an empty outline in
its place. The GDS is not affected, since the partitions' layouts come
from their own GDS ("No orphan cells in the final layout"), but the
picture ``polar_decoder_final.png`` was drawn by ``snapshot.py`` from
copies of the two abstracts with that keyword removed.

6. Figures
==========

The table compares the top's three routed runs.

===============================  ==============  ==============  ==============
Figure                           Run 41          Run 42          Run 43
===============================  ==============  ==============  ==============
Global route, after repair       -6.8 / -24.3    +70.9 / -10.0   +12.6 / -24.4
Detailed route                   4,706 s, 0      5,001 s, 0      5,846 s, 0
ECO                              not finished    278 nets, 0     278 nets, 0
Extracted setup / hold (ps)      -20.7 / -1.7    +62.5 / -18.8   -7.1 / -9.6
Sign-off groups passing          20              20, and 5 more  24
LVS shorts                       39              0               0
DRC markers (judged)             238             0               0
Cells without a tap              373             0               0
Static IR drop VDD / VSS         7.13 / 7.38%    as run 41       4.21 / 4.45%
Flat timing func SS (ps)         -682.6          -744.1          -86.95
===============================  ==============  ==============  ==============

7. Next run and what was not run
================================

The committed flow marks the branch nets of the broadcast repeaters as not
to be touched, which a trial global placement on run 42's database showed
keeps all 342 repeaters (3,166 buffers removed instead of 3,508). Marking
the repeaters themselves stopped repair_design on RSZ-3006. The flow also
has the denser M8 and M9 mesh of section 3. Run 43 of the top took both
changes from its floorplan on (section 8).

The project's own checks were started on run 42's netlists while run 43
rewrote the top's chain list (``scan_chains.txt``), so the floorplan check
found every top chain broken against the new list. Only the SLVT share
(0.0% of 176,390 cells) is taken from that run, and the other checks were
stopped. Flat timing ran in full on run 42's netlists and parasitics
before run 43 reached its finish stage. The partitions were not run
again, and their figures are those of runs 34 and 35.

8. Run 43
=========

Run 43 is run 42 with the repeaters' branch nets kept from the resizer and
the denser M8 and M9 mesh, from the floorplan stage on. All 342 repeaters
stood in the routed database.

.. code-block:: text

   stage                          setup       hold       other
   global placement               +152.5 ps   n/a        3,166 buffers out
   after the tree                 +45.9 ps    -58.5 ps
   global route, after repair     +12.6 ps    -24.4 ps   10 extra iterations, 0 overflow
   detailed route                                        11,081  2,589  2,288  119  12  1  1  0, 5,846 s
   ECO, extracted start           +20.5 ps    -17.0 ps   50 port buffers, 41 slew drivers sized

The first ECO run stopped at the end of its incremental global route on
GRT-0116 (congestion left in the estimate), which the stage's first global
route is allowed to keep. The end of the incremental route now keeps it
too, for the detailed route to settle. In the second run the partial route
of 278 nets met DRT-1231 on a scan enable pin inside the crossbar,

.. code-block:: text

   [ERROR DRT-1231] Pin u_crossbar/source_lane\[0\]\[254\]$_DFF_P_/SE does not have access point
   No access point on u_crossbar/source_lane\[0\]\[254\]$_DFF_P_/SE: net6193 routed again

and the stage took that net's wires off and routed again.

The route after the retry did not settle. Its first pass ended at 3,916
violations and from its second pass on it stayed at 1,644, the count that
the stopped route had reached at 80% of its first pass, for all 64 passes:

.. code-block:: text

   first route (stopped)   ...  1,644 at 80% of pass 0, then DRT-1231
   route after the retry   3,916  1,804  1,644  1,644  ...  1,644 (64 passes)
   violation types         Short 912, Lef58EolKeepOut 362, Metal 138,
                           Lef58CutSpacingTable 117, Lef58SpacingEndOfLine 75, Cut 40

The shorts lie near the list manager's corners and on the crossbar's clock
nets, for example ``mbist_cmd[13]`` at (106.0, 80.4) on M4. The retry took
only the named pin's net off, and the stopped route's wires stayed in the
database, so the route started again from them. The stage then began to
route every net again, and run 43 was stopped there for lack of time. A
retry must start from the wires that the route began with, for example by
reading the database again before it takes the net off. Run 43 has no
finished database, sign-off or flat timing, and the top's figures in the
README are run 42's.

9. Run 43 finished
==================

The ECO stage now takes a snapshot of the database before its partial
route. When the route stops on DRT-1231, the stage starts a new OpenROAD
session on the snapshot, takes the wires off that pin's net as well, and
routes again, so that no wire of the stopped route is left.

A first trial of this pass also buffered every port that reaches a
partition pin, which sign-off asks for at the top (230 ports in run 42).
The ECO added 280 port buffers, but the die margin west of the list
manager holds no row, so the legalizer put the 200 buffers of the LLR and
descriptor ports at x = 107 um, east of the list manager and 109 um from
their ports. Each of those nets then crossed the list manager twice, and
the partial route's first pass reached 14,300 violations at 80% before it
met DRT-1231 on the same crossbar pin as before. That trial was stopped,
and ports that reach only partition pins are again left to the
partitions' own port buffers. Buffering them at the top needs rows in the
west die margin, which is a floorplan change.

The ECO of run 43 was then run again from run 43's routed database. Its
repair was the same as before: 50 port buffers, 41 slew drivers sized
up, one hold buffer, 103 cells new or resized and 278 nets routed again.
The partial route met DRT-1231 at 80% of its first pass, and the retry
from the snapshot settled in six passes:

.. code-block:: text

   [ERROR DRT-1231] Pin u_crossbar/source_lane\[0\]\[254\]$_DFF_P_/SE does not have access point
   No access point on u_crossbar/source_lane\[0\]\[254\]$_DFF_P_/SE: routing again from the snapshot without the wires of net6193
   retry, violations by pass     2,272  160  78  5  5  0
   ECO stage                     4,686 s

Yosys then stopped on the finished netlist at the first sign-off attempt,
because each of the 342 broadcast branch nets bore its repeater's name:

.. code-block:: text

   final.v:82404: ERROR: Failed to detect width for identifier \broadcast_upper_0!

The same clash left those 342 nets without parasitics in flat timing. The
finish stage now gives a net that carries an instance's name a suffix
(342 nets at the top, none in either partition), and the top's finish
and GDS stages were run again.

.. code-block:: text

   final_report.txt              setup -7.1 ps, hold -9.6 ps (TNS -59.7 ps)
                                 0 violations, 16,238 cells, 57.96%
   worst setup                   dec_ready to u_output_buffer/entry[0][4] D,
                                 through four hold buffers
   worst hold (FF)               u_crossbar/destination[228] SI

Flat timing on run 43's routed netlists and parasitics
(``make -f scripts/checks.mk flat-timing``, every net annotated) reads:

.. code-block:: text

   mode     corner   setup                       hold
   func     SS       -86.95 ps (TNS -988.4 ps)   -4.00 ps (TNS -24.0 ps)
   func     FF       +273.0 ps                   -10.25 ps (TNS -549.8 ps)
   shift    SS, FF   met                         +20.1 ps, +3.2 ps
   capture  SS, FF   as func                     as func

Run 42 read -744.1 ps in func at SS. With the 342 repeaters in place the
broadcast nets no longer appear among the worst paths. The worst path now
is one bit of the survivor decisions from the list manager to
``u_slice1``, which the sort and prune loop's fifth cycle carries, on a
point-to-point net of about 150 um, routed 116 um on M4 and the rest on
M3:

.. code-block:: text

   u_list_manager/place5337/Y (BUFx6f)   72.11 fF            752.58 ps
   u_slice1/hold4540/Y (HB4xp67)         slew 140.2 ps   +808.41 ps   1,560.99 ps
   u_slice1/survivor_q[88] D                                   1,637.61 ps
   slack (VIOLATED)                                            -86.95 ps

The slice's own hold repair put a delay cell on that input, and the
degraded slope at the end of the long wire makes it slow. The top's own
timing, on the views, cannot see this, since the views give the slices'
input pins no slew limit. The next paths (-32.5 ps and on) are the list
manager's own, as in its run 35. The hold misses lie inside the slices
(``u_special_node`` to ``mbist_fail`` and ``u_closing``, -10.25 ps at FF),
about 14 ps worse than the slice alone (+3.4 ps), and inside the crossbar
on scan data pins.

The top's own timing on the views shows why. Read on run 43's final
layout with its SPEF, the same net arrives at ``u_slice1/surv_data[88]``
with a slope of 192.7 ps and 403.8 ps of setup slack, since the slice
view gives that pin a setup time of 40.7 ps whatever the slope. Of the
2,484 slice input pins, 1,128 see a slope over 200 ps and 2,075 over
100 ps, the worst 746.2 ps at ``u_slice3/surv_data[88]``, all on nets
between the east slices and the list manager (140 um to 200 um between
pins: 322 from the list manager to ``u_slice1`` and ``u_slice3``, 776 back
to it). A limit on the slope at the partitions' input pins, in the views
or in the top's constraints, would let the top's repair buffer those nets
before routing. It was not tried in this pass.

The denser mesh took the sign-off drop from 7.13% to 4.21% on VDD and
from 7.38% to 4.45% on VSS, still worst at the middle of the slices'
supply pin shapes, where the check draws each slice's current. A probe
with the sign-off's IR check on a copy of run 43's layout, with each bump
given as three feed points 6 um apart along the M9 strap under it (as a
pad 16 um across would meet it) in place of one, read 4.09% and 4.24%.
The feed model is therefore not the cause, and the sign-off configuration
keeps one point a bump.

The full sign-off run of the top on run 43's layout
(``signoff run signoff/polar_decoder.toml -j 8 --record``, 5,199 s for
its longest group, the rule deck) gave the following. The partitions are
timed by their views.

.. code-block:: text

   PASS  lock, size, structure, design, equiv, bench, coverage, grid,
         placement, gatesim, rtl, crossings, macros, parasitics, corners,
         power, constrained, exceptions, sdc, mutants, routing, lvs, drc,
         goals
   FAIL  clocks       port skew 125.1 ps at SS (55.6 ps allowed) on 47 of
                      273 port registers, u_output_buffer/entry[0][46] at
                      0.692 ns against a mean of 0.567 ns; clock pin slew
                      66.1 ps at TT (60 allowed) on 25 output buffer pins
   OPEN  slack        setup -6.2 ps at SS on one endpoint, dec_ready to
                      u_output_buffer/entry[0][4]; hold -9.6 ps at FF on
                      13 endpoints, u_crossbar/source_lane[0][61] to
                      u_crossbar/destination[228] SI
   OPEN  electrical   23 pins over the slew limit at SS, worst
                      broadcast_lower_5/A 0.407 ns; 230 ports meet a
                      partition pin with no buffer between
   OPEN  ir           VDD 4.21% at u_slice3 (203.98, 37.08), VSS 4.45% at
                      u_slice1 (203.98, 294.29), against 2%
   OPEN  levels       the partitions are not signed off

   SIGNOFF FAIL polar_decoder: 24 passed

Run 42 met the port skew and clock pin slew limits. In run 43 the output
buffer's registers hang on a BUFx8 leaf that drives 11 flops over a long
wire, behind a BUFx24 that the tree's clock net repair added, so they
are clocked 125 ps after the port registers' mean. The clocks item had no
pending row when the run started and now has one. The own checks on run
43's netlists all pass but the partitions' utilization (scan shift of
every chain, MBIST with each of 23 planted faults, four-state reset,
chain and collar map, scan ports, SLVT at 0.0% of 176,529 cells, the
top's floorplan check).

10. Next run and what was not run
=================================

Run 43 is the top's best routed database. Its sign-off and flat timing
point to these changes for the next run, none of which was tried in this
pass:

- a slope limit on the partitions' input pins, in the views or in the
  top's constraints, or repeaters like the broadcast ones on the nets
  between the east slices and the list manager, so that the sort and
  prune loop holds in flat timing;
- more hold margin inside the slices, which read about 14 ps worse flat
  than alone;
- rows in the west die margin, so that the LLR and descriptor ports can
  take a top buffer next to their pins;
- a clock tree that keeps the output buffer's port registers within the
  port skew limit, as run 42's did;
- a power grid change that lowers the drop along the partitions' M6
  supply pins, which hold most of the remaining 4.2% and 4.4%.

The partitions were not run again in this pass, and their figures are
those of runs 34 and 35.

A second ECO pass was tried on run 43 (``make polar_decoder-eco2``, 3,481 s),
with the flow's top still set to one pass. On its mixed parasitics it
resized one cell for setup, added 12 hold buffers and sized 3 slew
drivers (22 cells new or resized), and its partial route of 49 nets
settled in five passes (550, 68, 3, 3, 0) without DRT-1231. Extracted in a
scratch session, its database reads setup +2.36 ps and hold -4.51 ps on
one crossbar scan data pin (``u_crossbar/destination[532]`` SI), against
-7.1 ps and -9.6 ps after the first pass. Its finish stage, flat timing
and sign-off were not run, and no figure above comes from it.
