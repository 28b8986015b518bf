.. ============================================================================
.. fourth_pass.rst
.. Fourth routing pass, lane pins, ECO port buffers and the top
.. ============================================================================

=====================================
Fourth Routing Pass
=====================================

1. Changes
==========

The third pass left the slice stalled under its lane pins and the list
manager's output ports unbuffered (Third Routing Pass, sections 2 and 4).
This pass changes the pin placement and the ECO.

- Lane pins: ``pins.tcl`` places the ports that match
  ``pin_even_patterns`` itself, evenly over their group's span, bit by bit
  across the buses and on the edge's two layers in turn, each snapped to
  a track. The slice's 512 lane pins now stand 0.1 um apart over the east
  42% of its spine edge (72 to 122 um), where ``place_pins`` had packed
  them into 28 um. The candidate, survivor and bit buses take the west
  44% and the command, channel, clock, reset and test pins the middle.
- Port buffers in the ECO: ``eco.tcl`` puts a BUFx4f next to every port
  whose driver (an output) or any of whose loads (an input) is not a
  buffer or an inverter. This comes before the ECO's global route, since
  ``repair_timing`` stops on nets made after the parasitics were read
  (EST-0104).
- Slew drivers in the ECO: ``repair_design`` also stops on EST-0104 with
  extracted parasitics, so the ECO reads ``report_check_types -max_slew``
  and sizes the driver of each pin over the limit to the largest cell of
  its family within four times its drive, for up to three rounds.

2. Path slice
=============

Run 31 built the slice with the even lane pins. The tree came out at
-7.8 ps of setup and -8.7 ps of hold. The global route needed 23 more
congestion iterations to reach no overflow, and its repair left +1.9 ps
of setup and -13.1 ps of hold (TNS 0). The detailed route then finished
with no violation.

.. code-block:: text

   detailed route, 8 threads on 4 cores, 3,350 s
   violations by pass: 12,429  3,052  2,689  ...  15  3  3  0

   ECO, 959 s, peak 12.9 GB
   repair_timing -hold           20 hold buffers, 23 cells resized
   slew sizing                   44 cells changed; output3306/A at 323 ps,
                                 its OAI21x1 driver has no stronger cell
   partial route                 99 nets
   violations by pass: 1,945  193  199  24  ...  1  0

   final_report.txt              setup -5.4 ps (TNS -14.4 ps)   hold -1.5 ps

The slice's finish, GDS and views followed. A full sign-off run was
started on this layout but was cut off with the session, and its result
was lost.

3. List manager
===============

Run 32 repeated the ECO on run 29's routed database with port buffers.
Added after the SPEF was read, the buffers stopped the repair on
EST-0104, which led to their place ahead of the global route. A trial
of the repair with the buffers in place then reached +0.14 ps of setup
after three passes from -33.55 ps, with +3.01 ps of hold, and put buffers
on 10 ports (``desc_ready``, ``llr_ready``, ``scan_en``, six of the
``scan_out`` bits and ``test_mode``). The full ECO run was cut off with
the session.

4. Rebuild on a new machine
===========================

The build folder of runs 31 and 32 was lost with its machine, so every
level was built again from the committed files. Synthesis, placement, the
trees and the routes of both partitions repeated runs 31 and 29 exactly:
the slice's tree at -7.78 ps of setup and -8.71 ps of hold, its global
route at +1.93 and -13.07 ps and its detailed route at 0 violations; the
list manager's global route at -6.37 and -7.51 ps.

Run 33 took the slice through two ECO passes. A first attempt with the
slew sizing ahead of the timing repair stopped on EST-0104 and was taken
back. The first pass then repeated run 31 (-5.39 ps of setup, -1.54 ps of
hold on its extraction). The second pass
(``path_slice-eco2``) started from that database and its own extraction,
reached +10.1 ps of setup on the estimate with 15 resized cells, of which
14 were threshold voltage swaps, one buffer, one pin swap and six hold
buffers, and routed 44 nets again with no violation. Extracted again, the
result was worse than the first pass.

.. code-block:: text

   final_report.txt (second pass)   setup -13.4 ps (TNS -27.1 ps)   hold -1.6 ps
                                    0 router violations   24,031 cells   56.92%

A threshold voltage swap changes only the implant layers of the kit's
cells, so the ECO now keeps such a cell locked with its wires, and routes
again only the nets of new and resized cells. The setup repair also makes
no pin swaps, since a swapped cell kept its wires to the old pins, and
each pass of run 33 made one.

Run 34 repeated the slice's first ECO pass with both changes: 31 cells new
or resized and 11 swaps, 68 nets routed again, and 0 violations after the
partial route (2,808 s). The stage's script was edited while it ran, the
session read the changed file, and the stage stopped on a Tcl error before
it saved its database. Run again unchanged (2,529 s), it saved its
database, and the second pass's extraction read it at -6.26 ps of setup
(TNS -17.2 ps) and -1.80 ps of hold, against -5.39 and -1.54 ps for the
first pass of run 33. Keeping the swaps in place did not help this pass,
whose 31 other changes (20 hold buffers among them) still route again.
Its second pass (2,365 s) changed 22 cells, one of them a swap, and
routed 48 nets again with no violation, and the finish stage read -14.5 ps
of setup (TNS -33.2 ps) and -1.5 ps of hold. Two passes of this ECO thus
end near -14 ps either way, and the slice's last misses need a change
that the partial reroute does not undo, such as a larger setup margin on
the nets that it routes again.

Run 35 rebuilt the list manager with the ECO's port buffers. Its first ECO
stopped in the setup repair on RSZ-0074, when rebuffering found a global
route to 1 of the 3 pins of a net in ``u_survivor``. With
``eco_setup_options {-skip_buffering}`` the repair reached +10.3 ps of
setup on the estimate (55 cells resized, 3 cloned), with 76 hold buffers
and 56 slew drivers sized, and 169 cells new or resized (28 swaps kept in
place) and 355 nets routed again. The partial route ended with no
violation, but the extracted result missed setup by more than run 29's.

.. code-block:: text

   ECO, 8 threads, 5,160 s, peak 26.7 GB
   extracted, before repair      setup -33.55 ps   hold -9.15 ps   TNS -1,114.5 ps
   port buffers                  10 (desc_ready, llr_ready, scan_en, 6 scan_out bits, test_mode)
   violations by pass: 4,161  402  299  11  1  1  0

   final_report.txt              setup -32.5 ps (TNS -914.3 ps)   hold +2.6 ps
                                 0 router violations   64,167 cells   59.55%

The slew sizing runs after the timing repair, and in the list manager it
sized up 56 drivers that the repair never timed, where the slice had one.
Those and the 355 rerouted nets are the two changes between the repair's
estimate of +10.3 ps and the extracted -32.5 ps. Sized ahead of the
repair, in the first attempt of run 33's ECO, they stopped the repair on
EST-0104, since ``replace_cell`` left the extracted parasitics
inconsistent. The next change sizes them on the global route's estimate
before the SPEF is read.

Run 36 took the top through the global route with the slices' final views
of run 33 and the list manager's views from its global route of run 35,
the first top run with port buffers from the placement stage. The first
five global route iterations, read in a session of their own, left 51,565
overflows, nearly all of them on M2, M4 and M6 over the list manager.

.. code-block:: text

   Layer   Resource  Demand   Overflow
   M2      1131324   224513   25307
   M4      1094751   298671   17282
   M6       772774   163694    7911
   Total   6411797  1408890   51565

The list manager's channel and descriptor pins face the west ports across
the 5.4 um die margin, which holds no rows, so the placer put each of the
192 port buffers east of the list manager, at x = 107 um. Each net then
ran from the port at x = 0 over the list manager to its buffer and back
to the pin at x = 5.4 um. The run was stopped in the global route.

Run 37 places no port buffers at the top (``port_buffers 0``). A port that
reaches only partition pins is buffered inside the partition, and the ECO
buffers the ports of the top's own logic. The global route then needed 20
extra iterations and ended with no overflow. Its repair left setup at
-190.0 ps and hold at +3.2 ps.

.. code-block:: text

   global route, before repair   setup -501.8 ps   hold -16.7 ps
   after both repair rounds      setup -190.0 ps   hold +3.2 ps
   worst endpoint                u_list_manager/scan_in[4]
   Layer M2 to M7                0 overflow, 21.1% usage

Read on the placement estimate of the same database, the worst paths
start at the top's scan inputs on the north edge and end at the list
manager's and the slices' scan inputs:

.. code-block:: text

   clock network delay (propagated)     741.2   mean arrival of the top's clk
   input external delay                 500.0  1241.2
   scan_in[36] (in)                      40.4  1281.6
   wire4158/Y (BUFx16f)                  48.1  1329.7
   u_list_manager/scan_in[4]            197.7  1527.5   slew 597 ps
   required (clk pin 266.3, setup 73.1)        1415.3
   slack                                       -112.1

The scan inputs take the 500 ps input delay from the top's mean clock
arrival, and each drives about 150 um of wire into a partition pin, whose
view sets no slew limit, so the wire alone costs 198 ps. Cutting the
wires by length does not help: ``repair_design -max_wire_length 60`` on
the same database took the worst slack from -112.1 to -166.0 ps and warned
that lengths under 178 um add delay (RSZ-0065). In func, capture and
mbist ``scan_en`` is held at 0, so these paths carry no data that any
flop takes. The next run needs either an exception on them, with a proof
that the scan inputs reach only scan data pins, or chains that start in
a top flop near the north edge. The functional paths from the list
manager into the slices read +202.4 ps. The top's detailed route was
stopped soon after it began, so that the partitions' ECO and sign-off
runs had the cores.

5. Path slice sign-off
======================

The full sign-off run on run 33's layout
(``signoff run signoff/path_slice.toml -j 5 --record``, 1,520 s) ended in
SIGNOFF FAIL with 22 groups passing. Four groups failed only because
their pending rows no longer fail, and the rows were removed.

.. code-block:: text

   PASS  placement, size, structure, grid, design, crossings, macros,
         equiv, power, parasitics, corners, rtl, ir, coverage, drc,
         exceptions, constrained, sdc, gatesim, mutants, lock, bench
   FAIL  routing, lvs, clocks, record   nothing fails under the pending row
   OPEN  slack        setup -15.2 ps at SS in func, capture and mbist,
                      xbar_dst_lane1[61] to bank_operand[189],
                      3 of 5,810 endpoints, 32.5 ps in all
   OPEN  electrical   output3306/A 0.3237 ns against 0.32 at SS

Hold is met in every mode (+3.0 ps at FF). Clock-pin slew reads 17.5 ps
at TT against 60 ps, and the port registers' spread is 18.5 ps against
55.6 ps. Static IR drop reads 0.51% on VDD and 0.88% on VSS against 1%,
and power 36.8 mW on the workload at TT. Mutants: 27 of 30 (90%) in the
whole draw and 14 of 20 (70%) in the control draw. The run wrote the
slice's figures to ``runs/signoff.csv``.

6. List manager sign-off
========================

The full sign-off run on run 35's layout
(``signoff run signoff/list_manager.toml -j 8 --record``, 3,830 s) ended
in SIGNOFF FAIL with 24 groups passing. The mutants and record groups
failed only because their pending rows no longer fail, and the rows were
removed.

.. code-block:: text

   PASS  size, placement, structure, design, grid, crossings, equiv, lvs,
         bench, macros, parasitics, power, corners, coverage, ir, routing,
         gatesim, drc, rtl, lock, exceptions, clocks, constrained, sdc
   FAIL  mutants, record   nothing fails under the pending row
                           (mutants: all 28 of 30, control 20 of 20)
   OPEN  electrical   u_channel_buffer/_2254_/Y 0.3274 ns and place1908/A
                      0.3219 ns against 0.32 at SS
   OPEN  slack        setup -32.5 ps at SS in func, capture and mbist,
                      u_core/u_sorter/survive[1] to
                      u_core/u_path_state/position[0][282],
                      65 of 16,169 endpoints, 910 ps in all

With a buffer on every port, the 98 slew misses of run 29 came down to
two, and no port is left unbuffered. The slack miss grew from 3 to 65
endpoints (section 4). Hold and the clocks group pass in every mode, and
power reads 31.4 mW. The run added the list manager's figures to
``runs/signoff.csv``.

7. Figures
==========

The table gives each run's last figures, from its stage logs and its
``final_report.txt``.

===========================  ==========  ==========  ==========  ==========
Figure                       Run 33      Run 34      Run 35      Run 37
===========================  ==========  ==========  ==========  ==========
Level                        slice       slice       list mgr.   top
Setup after the tree (SS)    -7.8 ps     -7.8 ps     -47.8 ps    -95.2 ps
Hold after the tree (FF)     -8.7 ps     -8.7 ps     -22.6 ps    +1.9 ps
Setup after global route     +1.9 ps     +1.9 ps     -6.4 ps     -190.0 ps
Hold after global route      -13.1 ps    -13.1 ps    -7.5 ps     +3.2 ps
Global route overflow        0           0           0           0
Router violations            0           0           0           not run
Extracted setup, final       -13.4 ps    -14.5 ps    -32.5 ps    n/a
Extracted hold, final        -1.6 ps     -1.5 ps     +2.6 ps     n/a
===========================  ==========  ==========  ==========  ==========

Run 34's final figures are those of its second pass; after its first
pass it read -6.3 ps of setup and -1.8 ps of hold.

8. Not run
==========

The top's detailed route, ECO, finish, GDS and sign-off, flat timing and
the own checks on routed netlists were not run in this pass, nor the GDS,
views and sign-off of run 34's layout.
