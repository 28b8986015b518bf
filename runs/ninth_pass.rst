.. ============================================================================
.. ninth_pass.rst
.. Ninth pass, rebuild, top channels and ECO mending
.. ============================================================================

=====================================
Ninth Routing Pass
=====================================

1. Partitions rebuilt from the repository
=========================================

The build folder did not survive onto a new machine, so both partitions
were built again from the committed files as runs 51 (slice, the settings
of run 48) and 52 (list manager, those of run 50), side by side on seven
and eight processors. With the thread counts pinned, every figure up to
the detailed route equals the earlier run's:

.. code-block:: text

   stage                 run 48 / 51 (slice)       run 50 / 52 (list manager)
   clock tree            -7.78 / -8.71 ps          -33.47 / -24.39 ps (setup / hold)
   global route          -3.34 / -3.3 / -17.80 ps  -14.53 / -71.1 / -4.67 ps (setup / TNS / hold)
   detailed route        4 violations, 4,176 s     0 violations, 4,630 s

The list manager's detailed route took 77 minutes at eight threads, where
the previous estimate had been three hours.

2. Slice sign-off on run 51
===========================

Run 51's two ECO passes (2,462 s and 1,857 s) ended at the finish stage,
and sign-off read setup met in every mode at every corner, where runs 33
and 34 missed it by 13 to 18 ps on the lane inputs. The slew item of the
pending list passes too (``output3306/A`` is gone). Three hold endpoints
and four routing violations remain:

.. code-block:: text

   FAIL  routing   Short/M4: VSS and g_bank[1].u_bank/u_hi/write_data[48] at 73.537 7.308 um
                   Short/M6: bank_read_data[244] and bank_read_data[249] at 76.023 5.776 um
                   Metal_Spacing/M6: VDD and bank_read_data[250] at 71.196 7.921 um
   FAIL  lvs       2 shorts (the same two)
   OPEN  slack     hold/func/FF -0.016722 ns, chan_data[81] to chan_operand[81]$_DFF_P_/D;
                   3 of 5810 endpoints miss (-8.0 ps at SS)
   PASS  electrical, clocks, ir, drc, crossings, equiv, gatesim, bench, coverage

The four routing violations are the detailed route's own last four; both
ECO passes left them where they were, since they reroute only the nets of
new and resized cells. All lie within 8 um of the slice's south edge, beside
the pins of ``g_bank[1].u_bank/u_hi/u_macro``, where the wider M6 supply
pins (0.544 um) leave fewer M6 tracks.

``chan_operand[81]`` is clocked 29 ps after the reference register from
which its port delay counts (0.1657 ns against 0.1367 ns at FF), and its
data path holds only the port buffer ``input2383`` and one hold buffer
(34 ps in all). Both ECO passes reported it unrepaired (RSZ-0064) with 0
to 20 buffers a round and no change in its slack (-25.9 ps against the
ECO's 8 ps margin). Why the repair made no progress there was not
found.

The last ECO pass of every level now mends both (section 4): the hold
endpoints were mended, the routing violations were not.

3. Top trials at the global route (runs 53 to 56)
=================================================

The top's new grid, west margin rows, port buffers and leaf clusters had
been judged only at its clock tree stage (trial run 49). They were taken
to the global route in a separate build folder, on partition views
written from runs 51 and 52 before their detailed routes.

Views written from the placed partitions, before their clock trees, do
not serve for this. Each partition's clock pin then carries every flop's
clock pin (1,635 pins and 0.81 to 1.02 pF on the slice's ``clk``, against
3.4 to 4.5 fF once its tree is built), and the top's tree builder, loaded
with five such pins, gave a top flop 13.69 ns of clock latency. The views
were written again from the slice's global route and the list manager's
clock tree stage, with the tree in place.

With these views the top's clock tree stage ended at +44.38 ps of setup
and -2.79 ps of hold. The first global route then needed 18 to 22 extra
iterations to clear its overflow, which lay along the slices' port edges
(y 60 to 70 um and 260 to 270 um) and in the channel between the upper
slices, and read -635.8 ps of setup before its repair, nearly all of it
from slew. The repair with its 30% slew margin found 851 nets over the
limit and inserted 1,497 buffers, and the incremental global route after
it had not ended 35 minutes later, in its maze routing
(``FastRouteCore::mazeRouteMSMD``, read with gdb). A full global route in
its place had not ended after 21 minutes, and both were stopped.

The cause is where those buffers stood. A trial repair on the route
without extra iterations inserted 1,071 cells, and the legalizer then
moved 96 of them by more than 10 um and 44 by more than 50 um:

.. code-block:: text

   cell           placed by the repair (um)   legalized at (um)    moved
   wire13883      65.8, 262.7                 132.4, 260.0         69.3 um
   wire13948      66.7, 262.7                 133.2, 263.5         67.2 um
   wire13874      56.7, 254.6                  3.9, 250.3          57.1 um
   wire13949      59.2,  74.5                 108.5,  81.5         56.3 um

The cells moved furthest had been placed in the channels between the
spine and a row of slices, along the broadcast branch nets that run
beside the slices' port edges. The two channels beside the list manager
held 981.7 um2 of rows each and no cell, because the floorplan kept them
under hard blockages for wires.
The buffers therefore went to the spine's east half or the west margin,
up to 69 um from their nets, and the nets that they drove crossed the
crowded port edges again.

The spine channels now take soft blockages, which keep the global placer
out and let the repair's buffers stand beside their wires. The die
margins keep their hard blockages. With this change (run 54) the global
route needed 18 extra iterations, the repair found 500 nets over the slew
limit and inserted 920 buffers, its second round 49, and the stage ended
in 964 s:

.. code-block:: text

   global route, top                      run 53 (hard)      run 54 (soft)
   setup before repair                    -635.8 ps          -529.8 ps
   nets over the slew limit, buffers      851, 1,497         500, 920
   legalizer's largest move               126.0 um           67.0 um
   stage                                  stopped            964 s
   setup / TNS / hold after repair        n/a                -29.12 / -83.11 / +3.32 ps
   overflow after repair                  n/a                0

Read on run 54's global route at SS, every top port has a buffer before
any partition pin, no partition data input is over its 200 ps limit (run
44: 611), and the output buffer's register clock pins read at most
27.3 ps (run 44: 82.8 ps at TT on 37 pins). The partitions' own clock
pins read 120 to 276 ps, however: the tree builder clustered the five
clock pins as macro sinks and drove both lower slices from one buffer in
the spine over 196.7 um of wire (``clknet_1_0_0_clk``), and each upper
slice from a delay buffer 127 to 137 um away. The views do not model a
slow edge at the clock pin, so flat timing would see it and the top's
sign-off would not.

Clustering the macro sinks one to a leaf (``-macro_clustering_size 1``,
10 um) left the tree and every figure of the stage exactly as before, and
was taken back. Cutting every clock wire of the top into lengths of at
most 50 um after the tree (``repair_clock_nets -max_wire_length``, run
55) brought the partitions' clock pins down, and the stage's setup with
them:

.. code-block:: text

   global route, top, at SS               run 54           run 55 (50 um)   run 56 (30 um)
   u_slice0 / u_slice1 clk slew           120.1 / 217.9    64.4 / 89.1      55.9 / 55.6
   u_slice2 / u_slice3 clk slew           276.3 / 273.2    103.9 / 97.1     55.8 / 60.6
   u_list_manager clk slew                129.7            149.1            97.0
   clock tree stage, after repair         +44.38 / -2.79   +23.76 / +2.62   +16.39 / +1.67
   nets over the slew limit, buffers      500, 920         466, 900         501, 966
   setup after repair                     -29.12 ps        -21.78 ps        -26.46 ps
   TNS / hold after repair                -83.11 / +3.32   -65.29 / +3.03   -75.89 / +3.29
   stage                                  964 s            1,106 s          1,230 s

The list manager's clock pin is reached along the channel under
``u_slice0``, where the broadcast branch nets crowd, and its last buffer
stands 40 um away at the list manager's north-east corner.

At 30 um (run 56) every slice's clock pin reads 56 to 61 ps and the list
manager's 97 ps, and the stage ends 4.7 ps worse in setup than at 50 um,
within the spread that the ECO repairs. Two partition inputs
(``u_slice2/test_mode`` at 208.6 ps) then stand over their 200 ps limit,
which the ECO's slew sizing is for. The 30 um bound is kept, since the
views model a sharp edge at each partition's clock pin.

The top trial runs used views from before the partitions' detailed
routes, so their partition-internal figures are estimates, and the top's
detailed route was not run in this pass.

4. ECO: mending, and retries in a session of their own
======================================================

The last ECO pass of every level (the second in the partitions, the only
one at the top) now mends two things that the repair leaves. Each hold
endpoint that still misses after ``repair_timing -hold`` gets an
``HB4xp67`` delay cell in front of its pin (``insert_buffer
-load_pins``), one at a time while its setup slack stays above the
margin, and the nets that the previous route left with violations lose
their wires and are routed again with the changed ones. The list manager
now takes a second pass for this. In the slice's second pass the four
delay cells brought every hold endpoint over zero on the ECO's own
extraction:

.. code-block:: text

   Delay cell before chan_operand[81]$_DFF_P_/D: hold -25.95 ps, now 18.76 ps, setup 102.37 ps
   Delay cell before chan_operand[82]$_DFF_P_/D: hold -22.52 ps, now 21.26 ps, setup 97.24 ps
   Delay cell before chan_operand[83]$_DFF_P_/D: hold -21.53 ps, now 26.37 ps, setup 96.33 ps
   Delay cell before chan_operand[99]$_DFF_P_/D: hold -1.07 ps, now 49.58 ps, setup 47.11 ps
   Nets with violations in the previous route: 4

Sign-off on the finished layout (run 51 with its mended second pass)
then read hold met at every corner and mode, and setup short by 0.9 ps on
one endpoint:

.. code-block:: text

   OPEN  slack     setup/func/SS -0.000874 ns, chan_data[79] to chan_operand[72]$_DFF_P_/D;
                   1 of 5810 endpoints miss (capture and mbist alike); hold +12.7 ps SS, +8.0 ps FF
   FAIL  routing   Short/M6 5, Metal_Spacing/M6 3, all at x 70 to 77 um, y 6 to 11 um
   FAIL  lvs       2 shorts: g_bank[1].u_bank/u_hi/write_data[2] to write_data[48] to
                   g_bank[1].u_bank/u_lo/net4729; bank_read_data[249] to bank_read_data[250]
                   to g_bank[1].u_bank/u_hi/write_data[30]
   FAIL  electrical  only the pending row for the slew pin, which no longer fails

The setup path starts at the lane's port and passes a hold delay cell
(``hold4134``, 96 ps at SS) that the repair before routing put there. The
lane's port registers are clocked 73 ps after the reference register of
the port budgets (0.353 ns against 0.280 ns at SS), so with a minimum
input delay of -10 ps their hold needs about that much delay on the input
path, and setup is left with none. The cause is the skew between the
port registers and the reference register, which a tree that clocks the
port registers at the mean would remove; that was not tried in this pass.

Routing the four nets again did not clear their violations: the router
ended at 7 (after 64 iterations), all on M6 in the same 7 x 5 um corner
beside the pins of ``g_bank[1]``'s two macros near the die's south edge,
where the 0.544 um M6 supply pins and the macros' pin edges meet. The
detailed route of run 51 already ended there with 4, and run 34, with
0.288 um pins, routed clean. Read on the final database, the window lies
over ``g_bank[1].u_bank/u_hi/u_macro`` (x 70.20 to 78.56 um, its pin edge
at the west), across the lowest M6 supply pair but one (VSS at y 6.721
to 7.265 um, VDD at 7.361 to 7.905 um), and the macro has no M6 shape of
its own. That the wider pair leaves too few M6 tracks there for the nets
that cross the macro near its pins is a likely cause, not a shown one;
the cause was not settled in this pass.

The list manager's first ECO pass of run 52 stopped its route on a pin
without an access point (DRT-1231) and started a retry, which failed on
another pin (``u_mask_store/g_row[15].data_q[47]$_DFF_P_/SI``). The
stopped session, holding 23 GB, waited for its retry's 17 GB, and with
the slice's 11 GB ECO beside them the kernel ended the stopped session
for want of memory:

.. code-block:: text

   Out of memory: Killed process 16408 (openroad.bin) total-vm:24115840kB, anon-rss:23348216kB
   eco: failed after 2458 s (exit 137)

The ECO now ends its session with status 75 when the router stops on such
a pin, and the stage's script (``eco_stage.sh``) starts each retry only
after that, from the snapshot, with the nets of every such pin in a list.
The pass was run again.

The list manager's first pass was started again with this script. On
its extraction it read -24.33 ps of setup (TNS -576.84 ps) and -5.87 ps
of hold, changed 1,122 cells and routed 2,244 nets again; its route then
stopped on ``u_mask_store/g_row[10].data_q[60]$_DFF_P_/SI`` and later on
a second pin, and each retry ran alone from the snapshot. The pass, its
second pass, the finish stage and the views were still running when this
record was written, so run 52 has no sign-off figure.

5. Not run
==========

The top was not routed in this pass: its detailed route waits for the
list manager's views. Flat timing, the own checks and the hand-off were
not run again, so their figures in the README remain those of runs 44, 34
and 35. The list manager's detailed route time (4,630 s) and the slice's
(4,176 s) at eight threads set how long ``make signoff`` takes before the
top starts; no full ``make signoff`` pass was run.
