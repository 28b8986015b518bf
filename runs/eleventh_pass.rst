.. ============================================================================
.. eleventh_pass.rst
.. Eleventh pass, fixed list manager outline and broadcast repeaters per slice
.. ============================================================================

=====================================
Eleventh Routing Pass
=====================================

1. List manager outline (run 62)
================================

The floorplan stage sized each partition's core from its synthesized area
at its utilization target, so the list manager's die followed its area
after the survivor copies of run 47: 100.980 x 170.370 um (17,204 um2)
against the specification's 100.602 x 169.560 um (17,059 um2 goal). A
partition now names its outline in its settings (``die_size``), and the
stage takes it, checks that the core holds whole sites and rows, and prints
the outline that the area would have given beside it:

.. code-block:: text

   list manager   sized from the area   core 98.820 x 168.210 um, die 100.980 x 170.370 um
                  fixed                 core 98.442 x 167.400 um, die 100.602 x 169.560 um
                                        utilization 54.4% at the sized area
   path slice     sized from the area   core 122.364 x 61.290 um, die 124.524 x 63.450 um
                  fixed                 the same

The slice's floorplan database from the new script was read back beside
run 59's: die, core, 227 rows of 2,266 sites and 21,085 instances are the
same, so run 59's stamps were carried over. The list manager was built
again from its synthesis (run 62):

.. code-block:: text

   list manager          run 57 (sized)                 run 62 (fixed)
   placement, checked    (run 35: 53.03%)               53.10% against 54% (54.09% on the checked database)
   global route          -14.53 / -71.10 / -4.67 ps     -50.82 / -294.76 / -4.53 ps (setup / TNS / hold)
                         13 extra iterations, 1,606 s   13 extra iterations, 889 s
   detailed route        0 violations, 3,615 s          0 at the 6th iteration, 3,765 s
                                                        (28,270, 6,416, 5,954, 287, 18, 0)
   first ECO pass        8,831 s, four retries          extraction -69.36 / -1,342.83 / +0.06 ps,
                                                        843 cells new or resized, 1,689 nets routed
                                                        again, no retry, 2,177 s
   second ECO pass       2,390 s                        extraction -33.66 / -70.55 / -14.25 ps,
                                                        45 cells, 1,813 s
   third ECO pass        1,817 s                        extraction -10.48 / -10.48 / +6.39 ps,
                                                        15 cells, 2,027 s
   finish stage          +9.5 / +6.6 ps, 64,010 cells   +9.9 / 0 / +7.6 ps, 63,725 cells,
                         58.85% routed                  59.19% routed, 0 router violations

The smaller core started 36 ps further from setup at the global route,
and the three ECO passes closed it. The first pass met no pin without an
access point, so the new retry rule (section 4) was not exercised.

The sign-off run on this layout (``signoff run signoff/list_manager.toml
-j 4 --record``) passed 27 groups and failed only on the pending row of
the die goal, which held no miss (``nothing fails under the pending row
list_manager:goals: remove the row``). With the row removed, the run was
made again:

.. code-block:: text

   SIGNOFF PASS list_manager: 28 passed
   slack      setup/func/SS +11.43 ps (u_survivor/byte_q[0] to u_survivor/g_slot[2].u_crc/remainder[0]);
              TT +116.7 ps, FF +168.1 ps; output setup +28.0 ps at SS (surv_data[247])
              hold/func/SS +11.2 ps, TT +9.9 ps, FF +3.1 ps (desc_data[17] to desc_data_q[17])
   goals      die 17,058 um2 (at most 17,059 um2), core 16,479 um2
   ir         VDD 0.63%, VSS 0.52% (at most 1%)
   clocks     port skew 16.9 ps, clock skew 48.1 ps
   cells      58,277 synthesized

2. Top global route on the final views (runs 61, 63, 64)
========================================================

Run 61 (previous pass) read -45.67 ps after its repair on the final views,
where the early-view trial of run 60 had read +22.03 ps. Its global route
log gives the cause: each round of repair met setup on its own estimate
(+10.33 ps, then +12.18 ps), and each legalization that followed moved
cells up to 66.4 um and 68.8 um (run 60: 16.9 um), after which setup read
-151.64 ps and then -45.67 ps. The worst path's last buffers stood at
(130.0, 329.4) um in the north margin and (4.5, 260.6) um at the west end
of the upper channel, for a slice pin at (67.9, 262.9) um.

A probe repeated the stage's route and first repair on run 61's clock tree
database and recorded each new cell's place before and after
legalization. The resizer put its buffers along nets that the global route
had sent round the slices through the die margins (y 4.9 um, y 327 um,
x 4.4 um), where hard blockages stand, and the legalizer then moved 141
of them more than 5 um, up to 59.3 um. The route itself read, before its
extra iterations (51,301 overflow), almost all of its overflow on the
gcell rows that hold the slices' port pins (y 262.77 to 263.34 um over
``u_slice0``, 8,433), and across the upper channel the finished route of
run 61 ran 526 nets over x = 108 um (M2 224, M4 210, M6 137), at the list
manager's north-east corner:

.. code-block:: text

   nets across x = 108 um in the upper channel (run 61)
   280  u_slice0 lanes (xbar_dst and xbar_src, pins over the list manager)
   121  broadcast branches to u_slice0 and u_slice1 (chan_data, cmd_word)
    43  repair nets
    82  other (csr, MBIST, scan, single-slice broadcast)

The west slices' lane pins stand at x 77.6 to 127.8 um, and the part over
the list manager (x up to 106.3 um) turns west along the channel. The
broadcast nets had one repeater for both slices of a row, so each branch
ran along the channel from the west slice's pins to the east slice's,
about 140 um. Two settings were tried at global route in separate
folders, on the slice's views of run 59 and the list manager's of run 57's
third ECO pass:

.. code-block:: text

   top global route            run 61          run 63                  run 64
                               (row repeaters) (slice repeaters)       (63 and slice rows moved 0.24 um)
   extra iterations            19              7                       20
   setup before repair         -536.64 ps      -44.65 ps               -412.58 ps
   legalization, largest move  66.4 / 68.8 um  25.6 / 12.5 um          65.6 / 51.8 um
   setup / TNS after repair    -45.67 / -230.06  +21.70 / 0 ps         -44.98 / -160.79 ps
   hold after repair           +3.18 ps        +3.02 ps                +3.09 ps
   stage                       806 s           425 s                   590 s
   nets with guides in the north or south margin   590 / 473 (run 63)

Run 63 gives each slice its own repeater, which starts under the centre of
its slice's pins: in the spine for the east slices, so that their
branches cross the top's own area and enter the channel only below their
pins, and in the channel for the west slices. The upper channel then held
512 nets at x = 108 um but 328, 198 and 148 at x = 114, 120 and 126 um
(run 61: 432, 315 and 258). Run 64 also moved each row of slices by five
M4 tracks (0.24 um), so that the gcell row of its port pins lay mostly in
the channel; the router's ``-grid_origin`` had not moved the gcells
(origin reported as set, overflow boxes unchanged). It made the route
worse, and was not adopted. A region adjustment of the pin rows' M2, M4
and M6 capacity took 2,610 tracks and left the overflow at 52,663 and the
extra iterations at 19; it was not adopted either.

Run 63's database read in a session of its own gives -0.92 ps (the
stage's own figure is +21.70 ps); that session did not set the clock
wire's M5 resistance as the stage does. Its partition inputs over 200 ps
are 55, as in run 61, and all are ``surv_data`` inputs of ``u_slice0`` and
``u_slice2``, which the list manager drives (section 3).

Once the list manager's views of run 62 were written, the top was built
in the main folder on them and on the slice's of run 59, with one
repeater for each slice and the input buffers of section 3 (run 66):

.. code-block:: text

   top global route, run 66 (final views of runs 59 and 62)
   extra iterations              11, stage 390 s
   setup before repair           -8.75 ps
   repair                        410 buffers in 590 nets, largest move 24.5 um
   block inputs over 170 ps      117 buffered, largest move 1.0 um
   setup / TNS / hold            +24.62 / 0 / +3.05 ps
   read in a session of its own  +11.52 / +3.05 ps (clock wires at M5)
   partition inputs over 200 ps  0, worst u_slice2/chan_data[36] at 175.0 ps
   partition clock pins at SS    50.3 to 61.6 ps at the slices, 73.6 ps at the list manager
   output buffer clock pins      at most 25.9 ps at SS

Its detailed route at 14 threads ended with 0 violations at the 8th
iteration (11,600, 2,902, 2,588, 81, 12, 6, 6, 0) in 1,813 s; run 44's
had taken 5,118 s and run 45's 6,341 s at eight threads.

Its ECO pass read +37.42 ps of setup and +2.13 ps of hold on the routed
extraction, changed 51 cells, and routed them clean in 1,482 s (peak
29.5 GB at 14 threads). The finish stage reads:

.. code-block:: text

   top, run 66        setup +38.3 ps, TNS 0, hold +2.8 ps, 0 router violations
                      19,565 cells, 58.43% routed
   run 44             setup +14.2 ps, hold +2.4 ps, 18,105 cells, 58.2%

``runs/polar_decoder_gds.png`` is drawn from run 66's merged GDS by
``make picture``.

A sign-off run of the top's layout groups alone (``signoff run
signoff/polar_decoder.toml -j 12 --only slack,electrical,clocks,ir,routing,
lvs,levels,goals,crossings,grid,placement,parasitics,corners,power``, so
no sign-off) gave on run 66:

.. code-block:: text

   PASS  placement, grid, crossings, parasitics, corners, power, lvs, routing
   PASS  slack     72 of 72: setup +48.4 ps, hold +2.8 ps (on the partitions' views)
   open  electrical  one pin over 320 ps at SS, place13119/A at 322.1 ps;
                     no partition input over 200 ps (run 44: 611)
   open  clocks      port skew 96.6 ps at SS, 66.1 ps at TT, against 55.6 ps:
                     u_output_buffer/entry[0][2] at 0.656 ns, port registers' mean 0.7525 ns
                     (run 44: 56.3 ps); the clock pin slew items pass
   open  ir          VDD 2.54% at wire14764 (168.0, 261.1), VSS 1.72%, against 2%
                     (run 44: 4.21% and 4.45%)
   levels            passes but for its pending row, which held no miss (removed)
   goals             die 89,947 um2 (at most 89,948); the bench figures were not run

Flat timing on the routed netlists and parasitics of runs 66, 59 and 62
(``make -f scripts/checks.mk flat-timing FLAT_JOBS=4 THREADS=1``):

.. code-block:: text

   mode/corner     setup WNS   hold WNS    hold TNS
   func/slow       +11.10 ps   -35.61 ps   -433.15 ps
   func/fast       +286.19 ps  -28.66 ps   -555.44 ps
   shift/slow      +325.09 ps  +23.82 ps   0
   shift/fast      +642.96 ps  +8.02 ps    0
   capture, mbist  as func
   every net annotated, no loop; runs 44, 34 and 35 read -32.52 ps of setup
   and -7.13 / -5.58 ps of hold

Setup is met flat in every mode for the first time. Hold misses on the
crossbar's source lanes, fed by the slices' forward registers, worst
``u_slice1/forward_data[101]`` to ``u_crossbar/source_lane[0][485]``. The
same path timed on the slice's SS view in the top's own session reads
+312 ps of hold:

.. code-block:: text

   u_slice1/clk to the lane pin    flat 354.8 ps (clock pin 452.7 ps, flop 641.3 ps, pin 801.7 ps)
                                   view 698.5 ps (u_slice1/xbar_src_lane1[101], min path)
   capture clock at the crossbar   862.5 ps in both, behind u_crossbar/delaybuf_2 to _7

The view gives each output pin one clock-to-output arc, whose tables the
top reads in its minimum analysis as in its maximum one (698.5 ps falling
and 771.3 ps rising at this pin), so its hold checks on these crossings
use a delay about twice the fastest path's. The top's own
sign-off cannot see these misses; flat timing, or a view that carries the
shortest path as its minimum, is needed to repair them at the top.


3. List manager outputs
=======================

Read on run 57's finished list manager at SS with its view constraints
(4 fF on each output), the 960 outputs have a mean slope of 142 ps: 852
are over 60 ps, 692 over 100 ps and 153 over 200 ps, up to 398.3 ps
(``surv_data[8]``, a BUFx3 150.8 um from its pin). 630 of their drivers
stand over 50 um from their pins. The slice's 657 outputs, each behind a
port buffer, have a mean of 39.3 ps and at most 63.6 ps. The worst top
path of run 61 starts at ``chan_data[75]``:

.. code-block:: text

   u_channel_buffer/chan_data[75]$_DFF_P_/QN   68.5 ps
   u_channel_buffer/_2279_ INVx1               20.2 ps
   place5218 BUFx2      26.60 fF  221.6 ps slope  85.1 ps
   chan_data[75] (out)            277.5 ps slope  62.1 ps of wire
   slack on the partition's own budget +212.7 ps

The partition meets its output budget with 212.7 ps to spare, and its view
hands the top a pin whose slope grows 7 ps with each fF of the top's load.
Two ways of driving the outputs were tried on the placement of run 62 in a
session of their own: ``set_max_transition 80`` on the outputs left
repair_design unmoved (14 buffers, 740 outputs still over 80 ps), since it
judges slope at cell pins; ``repair_design -max_wire_length`` bounds
every net:

.. code-block:: text

   max wire length   buffers added   outputs over 100 / 200 ps   worst     setup (placement estimate)
   none              0               642 / 92                    327.6 ps  +33.5 ps
   60 um             1,462 (+2.4%)   174 / 1                     202.8 ps  +41.5 ps
   40 um             4,042 (+5.5%)   47 / 0                      176.3 ps  -1.4 ps

A trial list manager in a separate folder (run 65) took run 62's settings
with 60 um as the placement stage's maximum wire length. Its placement
added 2,302 buffers in 1,299 nets and read +42.5 ps (run 62: +44.5 ps),
but its global route ended its 64th extra iteration with 84 overflows
(run 62: none after 13), a demand of 1,016,792 against 960,618, and
-277.19 ps of setup before repair against -112.56 ps. It was stopped
there, and the flow keeps no maximum wire length.

The top's repair does not mend these slopes either: on run 63's database,
repair_design found 297 slew violations and inserted 50 buffers, and the
55 slice inputs over 200 ps stayed, since each is driven straight from a
list manager pin over a net of a few um, which the resizer neither sizes
nor splits.


The top's global route stage now ends with one more round for these
inputs (``buffer_block_inputs``): each partition input that reads over
170 ps on the global route's estimate and whose net a partition pin drives
gets a BUFx4f of its own, placed 1.5 um from the pin into the channel, and
is legalized in the open route. Tried on run 63's database in a session
of its own:

.. code-block:: text

   partition inputs             over 170 ps   over 200 ps   setup / hold (that session's estimate)
   run 63 as routed             142           55            -0.71 / +2.84 ps
   with 141 input buffers       1             0             -0.71 / +2.84 ps, largest move 1.0 um

The list manager's own outputs stay as they are; a partition output
budget on slope is left for a later list manager run (section 5).

4. ECO retries
==============

In runs 52 and 57 the list manager's first ECO pass stopped on DRT-1231
six times, each time on the scan input of a flop of ``u_mask_store``. The
router's pin access summary had found an access point on every pin
(``#stdCellPinNoAp = 0``), and the error came in its second pass, after
the first had ripped up wires round the pin. A net routed afresh from the
snapshot never met it again, and each retry took about 27 minutes. The
first stop of run 57 named two pins but the retry freed only the first.
A retry now frees the net of every pin that the router names and, for a
pin inside a module, the nets on the same pin of all that module's flops
(1,104 nets for ``u_mask_store``'s SI pins, read on run 57's snapshot); a
pin of the level's flat logic frees its own net alone, as the slice's
one retry of run 59 did.


5. Not run
==========

The top's full sign-off, the own checks on the routed netlists of this pass
(scan shift, MBIST, four-state, SLVT share, the chain and collar map),
``make handoff`` and ``make signoff`` were not run. The flat hold misses
of section 2 were not repaired. The list manager keeps no budget on the
slope of its outputs (section 3).
