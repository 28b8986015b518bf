.. ============================================================================
.. third_pass.rst
.. Third routing pass, SRAM clock taps, port buffers and the partial ECO
.. ============================================================================

=====================================
Third Routing Pass
=====================================

1. Changes
==========

The slice's sign-off run after the second pass (Path Slice Sign-off Runs,
section 5) left three layout causes open, and this pass puts a fix for
each into the flow.

- SRAM clock taps: ``cts.tcl`` now drives each SRAM's two clock pins
  (25 fF each) from a BUFx12f of their own, fed from the net that feeds the
  nearest leaf buffer. On a shared leaf they had slowed that leaf's flop
  clock edges to 100 to 108 ps at SS on the placement estimate; with the
  taps the slowest clock pin in the slice reads 31 ps.
- Port buffers: ``place.tcl`` runs ``buffer_ports`` on every input and
  output with the case analysis lifted, so that the scan and test ports
  get one as well. The slice received 619 input and 657 output buffers.
- Partial blockage: a box over the square where the router stalled in
  runs 18, 21 and 22 holds cells to 40% during global placement. The
  legalizer counts every cell inside a partial blockage as off its row
  (DPL-0033 on the taps there), so ``global_place.tcl`` removes the
  blockage once the global placement is done.
- ECO: the extraction now runs in a session of its own
  (``eco_extract.tcl``) and the ECO reads its SPEF. Only the nets on new
  and resized cells lose their wires, with a full route as the fallback
  above 100 violations.

2. Path slice
=============

Run 26 took the slice through the detailed route with the first three
changes. The global route came out at -10.0 ps of setup and -3.4 ps of
hold (TNS -41.7 ps) with no overflow, against -77.3 and -33.6 ps in run 21.
The square under the ``clk`` pin was clean, but the router now stalled
under the lane pins at the north-east corner, where 512 lane pins and
their port buffers stand.

.. code-block:: text

   detailed route, 10 iterations at 4 threads, 4,221 s
   violations by 10 um square:  (100, 50) 271   (110, 50) 72   (90, 50) 28
   Number of violations = 374   (eolKeepOut 192, Short 77, EOL 43, spacing 39, cut 23)

The ECO ran on this database as a test of the partial route. With the
extraction in its own session, the first pass of the router rose to 3,108
violations and fell to 938 and 454 in the next two, where the second pass's
ECO had risen past 700,000. The run was stopped there, since the database
was to be rebuilt.

Run 28 moved each port buffer halfway to the cells on its other side and
held the lane corner to 50% during global placement. The first global
route then overflowed in 26 gcells in the middle of the block (x = 40 to
60 um, y = 30 to 60 um), where the cells from both boxes went, and the
stage stopped on GRT-0116. Both changes were taken out again.

Run 30 repeats run 26 with the router allowed 20 iterations, at 8 threads.
Its placement, tree and global route came out exactly as run 26's, and so
did the router's first ten passes, at 8 threads as at 4. The count then
fell slowly (374, 319, 293, 234, 222, 222, 219) and jumped to 1,348 at a
rip-up pass before ending at 239 after 5,494 s, 234 of them in the two
10 um squares at x = 100 to 120 um, y = 50 to 60 um under the lane pins
(end-of-line keep-out 121, shorts 33, spacing 31). The stage
was stopped after the detailed route, since a full route after the ECO's
fallback would not have ended within the session.

The lane corner holds the 512 lane pins on M3 and M5 at two tracks, their
port buffers and the lane registers. The next change is a narrow hard
placement blockage along the pin edge there, so that the pins' access
stays free, or a longer span for the lanes along the edge.

3. List manager
===============

Run 27 placed the list manager with 1,788 input and 960 output buffers.
Setup after the tree fell to -73.2 ps (TNS -1,348 ps), on input paths that
the func hold pass gave two HB4xp67 each (266 ps at SS against 260 ps of
budget). Its global route then spent more than 70 minutes on one thread in
the maze routing of ``global_route -end_incremental`` after the first
repair (the stack showed ``FastRouteCore::mazeRouteMSMD`` under
``GlobalRouter::endIncremental``), and was stopped. A full route in its
place is not a remedy: called a second time, ``global_route`` left pins of
the repaired nets without a route (EST-0026).

Run 29 leaves the list manager's ports unbuffered (``port_buffers 0``) and
keeps the SRAM clock taps. Its global route finished in 10 minutes with no
overflow, at -6.4 ps of setup and -7.5 ps of hold. The detailed route then
finished clean, where the first pass had stopped at 33,069 violations.

.. code-block:: text

   detailed route, 8 threads, 4,243 s, peak 26.4 GB
   violations by pass: 33,361  7,828  7,025  376  20  4  3  3  0

   ECO, 1,953 s, peak 28.4 GB
   extracted, before repair      setup -33.55 ps   hold -9.15 ps   TNS -1,114.5 ps
   repair_timing -setup          9 buffers, 33 cells resized
   repair_timing -hold           76 hold buffers
   partial route                 117 cells new or resized, 237 nets
   violations by pass: 1,553  237  182  7  0

   final_report.txt              setup -12.0 ps (TNS -13.9 ps)   hold +2.6 ps
                                 0 router violations   64,163 cells   59.5%

Finish, GDS and the views (one session a corner) followed in four
minutes. The picture ``list_manager_final.png`` was drawn from the final
DEF by ``snapshot.py``, the report stage's picture script; its fill cells
cover the rows.

4. List manager sign-off
========================

The first full sign-off run of the list manager, on run 29's final
layout (``signoff run signoff/list_manager.toml -j 7``, 2,276 s), ended in
SIGNOFF FAIL with 23 groups passing.

.. code-block:: text

   PASS  lock, size, placement, design, grid, crossings, equiv, lvs,
         parasitics, corners, coverage, bench, macros, routing, power,
         gatesim, drc, rtl, ir, exceptions, clocks (20 of 20), constrained, sdc
   ERROR record       runs/signoff.csv has no row (needs a run with --record)
   FAIL  structure    5 of 6: bits_valid[0] to [3] unread
   OPEN  electrical   20 of 25: 98 pins over the slew limit, 8 ports with no buffer
   FAIL  slack        69 of 72: setup -7.5 ps at SS in func, capture and mbist,
                      cand_data[918] to cand_data_q[918], 3 of 16,169 endpoints
   FAIL  mutants      1 of 2: all draw 25 of 30 caught (83.3%, at least 85%)

Hold is met in every mode (+0.9 ps), and the clocks group passes, clock
pin slew and the port registers' spread around the mean arrival included.
Power reads 31.4 mW. The sign-off extraction reads 4.5 ps better
than the flow's own (-12.0 ps). The slew misses are output ports such as
``chan_data[52]``, each driven by an INVx1 into the port load (0.50 ns
against 0.32 ns), which buffers on the ports would cure. The four
``bits_valid`` inputs are read only by the assertion in ``lm_chunk_track``
that holds them equal to ``bits_load``, and are now listed under
``[[allow]]`` with that reason. The five surviving mutants (a bit of the
descriptor row count, one CRC unit's pass flag, a clock gate's test enable,
and two bits of the path state's flip and LLR pointer logic) need tests
that reach them.

5. Figures
==========

The table gives each run's last figures, from its stage logs.

===========================  ==========  ==========  ==========  ==========  ==========
Figure                       Run 26      Run 27      Run 28      Run 29      Run 30
===========================  ==========  ==========  ==========  ==========  ==========
Level                        slice       list mgr.   slice       list mgr.   slice
Setup after the tree (SS)    +10.1 ps    -73.2 ps    -4.5 ps     -47.8 ps    +10.1 ps
Hold after the tree (FF)     +2.5 ps     +0.9 ps     -15.5 ps    -22.6 ps    +2.5 ps
Setup after global route     -10.0 ps    stopped     failed      -6.4 ps     -10.0 ps
Hold after global route      -3.4 ps     stopped     failed      -7.5 ps     -3.4 ps
Global route overflow        0           n/a         26          0           0
Router violations            374         n/a         n/a         0           239
Extracted setup, final       n/a         n/a         n/a         -12.0 ps    n/a
Extracted hold, final        n/a         n/a         n/a         +2.6 ps     n/a
===========================  ==========  ==========  ==========  ==========  ==========
