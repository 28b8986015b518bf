.. ============================================================================
.. tenth_pass.rst
.. Tenth pass, slice bands off the macro row and delay cell sizing
.. ============================================================================

=====================================
Tenth Routing Pass
=====================================

1. Rebuild
==========

The build folder was gone again on a new machine, so both partitions were
built from the committed files. The list manager (run 57) has the
settings of run 52 and repeated it exactly up to its first ECO pass:

.. code-block:: text

   list manager          run 52 / run 57
   clock tree            -33.47 / -24.39 ps (setup / hold), both runs
   global route          -14.53 / -71.10 / -4.67 ps (setup / TNS / hold), both runs
   detailed route        0 violations; 4,630 s / 3,615 s
   first ECO pass        extraction -24.33 / -576.84 / -5.87 ps, 1,122 cells new or
                         resized, 2,244 nets routed again, DRT-1231 on
                         u_mask_store/g_row[10].data_q[60]$_DFF_P_/SI, then on
                         g_row[15].data_q[47]$_DFF_P_/SI, both runs

2. Slice router iterations (run 58)
===================================

The slice's router had been stopped after 20 iterations since run 30, and
runs 48 and 51 ended there with four violations on M6 beside
``g_bank[1]``'s upper macro. Run 58 repeated run 51 up to the global route
(-3.34 ps of setup, -17.80 ps of hold) and gave the router its full 64
iterations. The count stood at 4 from the 17th iteration to the 32nd and
then moved between 12 and 73 as the router ripped up wider areas:

.. code-block:: text

   iteration   0       1      2      3    4    5   6   8   11  13  16  17 to 32  33  35  39  41  43
   violations  13,140  3,290  3,003  404  163  74  69  19  9   7   5   4         34  17  15  73  12

The run was stopped at the 44th iteration, since the cause lay in the
layout.

3. M6 over the slice's macro row (run 59)
=========================================

Read on run 58's database, the upper macro of ``g_bank[1]``
(``u_hi/u_macro``, x 70.20 to 78.56 um, y 1.10 to 29.10 um) has its 64
read data pins and its write data pins on M4 along its west edge, one every
0.096 um (``rdata_out[9]`` at y 2.064 um to ``rdata_out[63]`` at 7.248 um),
and obstructs M1 to M3 over its whole area and M4 from x 70.30 um. Every
wire between those pins and the cells east of the macro therefore crosses
it on M5 and M6, and M6 over the macro held, in each 5.4 um period, a
1.8 um band kept for the top (y 3.78 to 5.58 um and 9.18 to 10.98 um
there) and the 0.544 um supply pair (VSS 6.721 to 7.265 um, VDD 7.361 to
7.905 um). The 1.14 um and 1.28 um left between them are where the
violations stood.

The slice's bands now stop at its macro row and the row's 1 um keep-out
(x up to 79.56 um, y up to 30.10 um), and its abstract obstructs M6 there,
so the top keeps off the row. Nothing else changed from run 58.

.. code-block:: text

   slice                       run 58 (bands over the row)     run 59 (none over the row)
   global route                1,078 s                         286 s, 11 extra iterations
   setup / TNS / hold          -3.34 / -3.34 / -17.80 ps       +2.98 / 0 / +3.03 ps
   detailed route              4 at iteration 17 to 32         0 at iteration 21, 2,491 s

4. Slice ECO passes and sign-off (run 59)
=========================================

The first ECO pass met setup on its extraction (+0.96 ps) and repaired
hold with its 8 ps margin, changing 207 cells and routing 409 nets again.
On the second pass's extraction those routes read -25.84 ps of setup
(TNS -512.24 ps), on 57 lane input endpoints. The repair took that to
+10.53 ps on its estimate with 58 cells resized (55 of them threshold
voltage swaps), one hold buffer and three mended delay cells, and once
routed and extracted the finish stage read -20.0 ps on one endpoint:

.. code-block:: text

   chan_data[90]  ->  hold5403 BUFx4  ->  hold4078 BUFx4  ->  input2393 BUFx3
                  ->  hold5448 HB4xp67_R (188.8 ps, 6.92 fF, 133 ps slew)  ->  chan_operand[90]/D
   hold5448 at x 81.2 um, chan_operand[90] at x 102.8 um, input2393 at x 58.4 um

The delay cell stands 21.6 um from its flop, and its wire was timed on the
global route's estimate in the pass that placed it. The slice now takes a
third ECO pass, which times that wire on its own extraction: its repair
resized two cells (-19.96 ps to +10.24 ps), and the finish stage read
+10.3 ps of setup and +2.2 ps of hold with no router violation.

The sign-off run on this layout failed only on the three pending rows of
the slice (slack, routing and LVS), each reported as holding no miss. With
the rows removed, the run was made again:

.. code-block:: text

   slack      setup/func/SS +6.84 ps (xbar_dst_lane1[108] to bank_operand[236]); TT +116.3 ps, FF +174.1 ps
              hold/func/SS +15.5 ps, TT +9.6 ps, FF +8.0 ps
   routing    0 violations, 0 shorts, 0 of 24,928 nets open
   lvs        0 shorts, 0 of 24,930 nets open
   ir         VDD 0.50%, VSS 0.88% (at most 1%)
   clocks     port skew 19.7 ps at SS against 55.6 ps, clock pin slew 18.6 ps at TT
   electrical worst slew 0.2968 ns against 0.32 ns, every port buffered

The second run gave SIGNOFF PASS with 28 groups passing. The stages took
2,491 s for the detailed route and 1,509 s, 1,086 s and 1,047 s for the
three ECO passes. The picture ``runs/path_slice_gds.png`` was drawn from
this layout's GDS by ``scripts/gds_picture.py`` (M1 grey, M4 blue, M6
orange), and shows the slice's M6 wires over the macro row.

5. Delay cells on setup paths
=============================

Every ECO pass after the first now also gives each delay cell on a path
under the setup margin the next faster delay cell, the LVT cell of the
same size first, while the hold slack through it stays over the ECO's
hold margin. On the slice's clock tree stage, as a test with a 30 ps
margin, it changed 26 cells and took the worst setup from -5.28 ps to
+3.12 ps. In run 59's second and third passes it changed none: the paths
under the margin there held no delay cell that could lose delay with 8 ps
of hold left.

The list manager's worst paths on its global route (-18.86 ps read on
the saved database) are its ``cand_data`` inputs, each through two
``HB4xp67`` cells (264 ps at SS) to its port register, which its hold
against the -10 ps minimum input delay needs at FF.

6. List manager ECO retries (run 57)
====================================

The list manager's first ECO pass stopped its route on a pin without an
access point (DRT-1231) again and again in this run, each time on the SI
pin of a ``u_mask_store`` flop, and each retry from the snapshot took 26
to 29 minutes:

.. code-block:: text

   session   stopped on (SI pin)                        net added     elapsed
   pass      u_mask_store/g_row[10].data_q[60]$_DFF_P_  net9840       1,713 s
             and g_row[15].data_q[47]$_DFF_P_
   retry 1   u_mask_store/g_row[15].data_q[47]$_DFF_P_  _0478_        1,553 s
   retry 2   u_mask_store/g_row[10].data_q[45]$_DFF_P_  net9547       1,684 s
   retry 3   u_mask_store/g_row[14].data_q[47]$_DFF_P_  net9663       1,736 s

The first three flops stand in one column at x 8.532 um, read on the
pass's snapshot. Beside two of them a repair's delay cell stands one or
two sites away in the same row (``hold12486``, ``hold9528``), and the
third has a synthesized inverter one site to its west. Why the router
finds no access point on these pins only after the ECO was not found. The
pass changed 1,122 cells, and whether so many new cells near the pins take
their access points was not tested. The fourth retry routed clean, and the
pass ended after 8,831 s. On the second pass's extraction the list manager
read -8.60 ps of setup (TNS -25.07 ps) and -2.16 ps of hold, against
-24.33 ps, -576.84 ps and -5.87 ps at the first. The second pass took
2,390 s with no retry. Its repair resized 21 cells (+10.03 ps on its
estimate), hold repair inserted 25 buffers and left one endpoint at -2.16
ps, which a mended delay cell took to +30.56 ps, and the pass changed 47
cells and routed 94 nets again. The finish stage then read +10.2 ps of
setup and +5.7 ps of hold with no router violation, 63,988 cells and
58.84% utilization.

The sign-off run on this layout met setup at every corner (+11.5 ps
worst) and passed 26 groups, electrical, clocks, routing, LVS, IR and
DRC among them. It failed on two:

.. code-block:: text

   FAIL  slack   hold/func/FF -0.000586 ns (also shift, capture, mbist), bits_data[33] to
                 u_chunk_track/chunk_bits[33]$_DFF_P_/D; 2 of 16233 endpoints miss
   FAIL  goals   die_area_um2: 17204 (at most 17059)

The second pass had read that endpoint at +5.7 ps, under its 8 ps margin,
and its hold repair had left it there. Its capture flop is clocked behind
``u_chunk_track``'s clock gate at 207.9 ps at FF, 34.8 ps after the
reference register's early arrival, and the path holds one ``HB4xp67``
(52 ps). The list manager now takes a third ECO pass, whose mending goes
up to the 8 ps margin with the smallest delay cell that reaches it. In
run 57's third pass it put delay cells before 12 such endpoints
(``chunk_bits[33]`` from +5.69 ps to +20.62 ps, every one keeping at least
47 ps of setup) and changed 22 cells in all.

After the third pass the finish stage read +9.5 ps of setup and +6.6 ps
of hold with no router violation (64,010 cells, 58.85%), and sign-off
met every timing item in every mode and corner, failing its slack group
only on the pending row that no longer held a miss:

.. code-block:: text

   list manager, sign-off     after the second pass     after the third pass
   setup at SS                +11.5 ps                  +11.5 ps (u_core/u_candidates/key_metric[206])
   hold at FF                 -0.6 ps (2 endpoints)     +1.5 ps (cand_data_q[694])
   die goal                   17,204 against 17,059     17,204 against 17,059

The run ended SIGNOFF FAIL with 26 groups passing, slack failed on the
pending row alone (now removed) and goals open on the die.

The die goal fails because the list manager's floorplan sizes its core
from the 54% utilization target on the synthesized area (core 98.82 x
168.21 um, die 100.98 x 170.37 um in run 57), where the outline fixed
with the RTL is 17,059 um2. Why the derived core grew past the outline
was not traced. The fix is a fixed core in the floorplan settings, and
with it a full run of the list manager, which did not fit in this pass.

7. Top trial at the global route (run 60)
=========================================

The top was taken to its global route in a separate build folder, on the
slice's views of run 59 after its second ECO pass and the list manager's
views of run 57 written from its global route, so that the slice's new
abstract (M6 closed over the macro row) was read by the top's router:

.. code-block:: text

   global route, top                   run 56               run 60
   extra iterations                    18 or 19 (54 to 56)  11
   slew violations, buffers            501, 966             638, 1,136 (in 624 nets)
   setup / TNS / hold after repair     -26.46 / -75.89 / +3.29 ps   +22.03 / 0 / +3.07 ps
   stage                               1,230 s              685 s
   partition inputs over 200 ps        2                    0 (worst u_list_manager/cand_data[419], 171.9 ps)
   partition clk pins at SS            55.6 to 97.0 ps      50.6 to 93.4 ps
   output buffer clock pins at SS      27.4 ps              30.9 ps

Read again on the saved database in a session of its own, with the global
route's estimate, the worst setup was -2.62 ps, against the stage's own
+22.03 ps; the difference was not traced. The slice's views of run 59's
third pass differ from those the trial read, and the list manager's are
not from a routed layout, so the trial's timing is an estimate. The top
was not routed in this pass: its detailed route took 20.3 GB at eight
threads (run 41), which beside the list manager's ECO retries (24 GB)
would have exceeded the machine's memory.

Once the list manager's finish stage and views were written, the top was
built again in the main build folder on the final views of both
partitions (run 61; the slice's of run 59's third pass, the list
manager's of run 57's second pass) and taken to its global route:

.. code-block:: text

   global route, top                   run 60 (early views)   run 61 (final views)
   extra iterations                    11                     19
   setup before repair                 -35.15 ps              -536.64 ps
   setup / TNS / hold after repair     +22.03 / 0 / +3.07 ps  -45.67 / -230.06 / +3.18 ps
   stage                               685 s                  806 s
   partition inputs over 200 ps        0                      55 (worst u_slice2/surv_data[111], 264.5 ps)
   partition clk pins at SS            50.6 to 93.4 ps        52.0 to 63.1 ps
   output buffer clock pins at SS      30.9 ps                26.2 ps

The worst path starts at the list manager's ``chan_data[75]``, whose
final view gives 519.4 ps from the clock pin with 183.5 ps of slope at
the pin, and runs through seven buffers of the broadcast net to
``u_slice0/chan_data[75]``; its last buffer (``wire14295``, BUFx12)
takes 237.7 ps. The trial of run 60, on the view written from the list
manager's global route, read +22.03 ps at the same stage; how much of
the difference lies on these outputs was not read. The list manager's
outputs are driven from up to 212 um inside it (run 44's record), which
its view shows only as its clock-to-output and pin slope. The top's detailed route was stopped as it began, to
give the machine's memory to the list manager's third ECO pass
(section 6).

8. Not run
==========

The list manager's ECO passes, its finish stage, views and sign-off did
not end in this pass, so the top's full run, flat timing, the own checks
on routed netlists, ``make handoff`` and ``make signoff`` were not run;
their README figures remain those of runs 44, 34 and 35.
