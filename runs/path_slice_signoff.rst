.. ============================================================================
.. path_slice_signoff.rst
.. Full sign-off runs of the routed path slice
.. ============================================================================

=====================================
Path Slice Sign-off Runs
=====================================

1. Design
=========

The routed, filled slice of run 18 was judged by
``signoff run signoff/path_slice.toml -j 8`` (output under
``build/signoff/path_slice``). The pending list read by the run was the
one written before routing, so several of its rows no longer matched a
failure and were reported for removal; the list has since been rewritten.

2. Result
=========

The verdict was ``SIGNOFF FAIL path_slice``. The groups that did not pass
are listed below as the run printed them.

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 11 s
   FAIL  placement    4 of 5 items passed, 20 s
   FAIL  size         2 of 3 items passed, 24 s
   OPEN  structure    5 of 6 items passed, 25 s
   FAIL  grid         7 of 8 items passed, 34 s
   OPEN  lvs          5 of 7 items passed, 89 s
   FAIL  equiv        6 of 7 items passed, 135 s
   FAIL  macros       7 of 8 items passed, 203 s
   FAIL  crossings    6 of 7 items passed, 224 s
   FAIL  parasitics   3 of 4 items passed, 252 s
   OPEN  slack        61 of 72 items passed, 253 s
   OPEN  electrical   12 of 25 items passed, 253 s
   FAIL  corners      17 of 18 items passed, 253 s
   OPEN  routing      4 of 29 items passed, 297 s
   FAIL  rtl          6 of 7 items passed, 322 s
   FAIL  power        3 of 4 items passed, 469 s
   OPEN  gatesim      0 of 24 items passed, 469 s
   OPEN  drc          2 of 10 items passed, 483 s
   OPEN  ir           1 of 2 items passed, 510 s
   FAIL  exceptions   3 of 4 items passed, 539 s
   OPEN  clocks       16 of 20 items passed, 539 s
   FAIL  constrained  33 of 34 items passed, 539 s
   FAIL  mutants      1 of 2 items passed, 541 s
   FAIL  sdc          38 of 39 items passed, 541 s
   OPEN  record       0 of 1 items passed, 0 s

The failures read from the report are these:

- Timing: setup -22.4 ps at SS in func, capture and mbist (20 of 5,810
  endpoints, 182 ps in all, worst ``chan_operand[3]`` to the f/g array),
  hold -8.2 ps at FF (10 endpoints on the ``chan_data`` inputs) and
  -0.1 ps at TT (one scan input).
- Slew: ``scan_en`` drives 2,718 scan-enable pins with no buffer tree
  (about 50 ns). Held constant by case analysis in every mode, the net
  was never repaired. It needs a buffer tree built with the net free.
- Routing: 7 shorts and the rest of the 65 violations of the hot spot.
- GDS: one M2 shape of the database missing from the GDS.
- Gate-level simulation: with the slice as its synthesized netlist every
  bench run stops on the assertion at ``lm_survivor.sv:194``, from three
  random starts and from all ones. The cause is not yet found.
- Mutants: the slice's own draw of control mutants is caught 12 of 20
  times (at least 14 are needed), though the top's draw passes.
- Structure: ``test_mode`` is an unread input of the slice, which needs an
  ``[[allow]]`` entry with its reason or a use.

3. Not run
==========

The list manager and the top were not judged, since neither has a
finished layout from this pass.

4. Second run, after the ECO
============================

The slice of run 22 (second routing pass with the ECO stage, see the
Second Routing Pass record) was judged by the same command, with the
pending list rewritten before routing. The verdict was again
``SIGNOFF FAIL path_slice``, but 21 groups passed, among them gatesim (24
of 24 runs), mutants, ir, power, crossings, equiv and structure. The
groups that did not pass are these.

.. code-block:: text

   FAIL  lvs          5 of 7 items passed, 98 s
   OPEN  electrical   20 of 25 items passed, 300 s
   OPEN  slack        69 of 72 items passed, 301 s
   OPEN  routing      4 of 21 items passed, 442 s
   OPEN  drc          2 of 7 items passed, 571 s
   FAIL  clocks       16 of 20 items passed, 605 s
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL path_slice (not signed off): 21 passed; failed: lvs, clocks;
   open: routing, drc, slack, electrical, record

The figures read from it are the following.

- Setup -42.8 ps at SS in func, capture and mbist (10 of 5,810 endpoints,
  181 ps in all, worst ``xbar_dst_lane0[35]`` to ``bank_operand[35]``).
  Hold is met (+2.5 ps). The flow's own extraction read -33.2 ps.
- Two shorts on M4 and 38 pins over the slew limit, all in the square at
  x = 70 to 78 um, y = 48 to 58 um, where the router left 8 violations.
- Corner-spacing and minimum-area misses over the whole block in the
  routing check and in the GDS (V1.M2.EN.2 8,527, M3.S.6 1,359, M2.S.6
  243), which the router does not report. Their cause is not yet found.
- Clock-pin slew of 95.2 ps at TT (limit 60) on 38 clock pins of the
  fg_array image registers behind a clock gate.
- 233 ports with no buffer, the scan ports among them.
- Three M2 shapes of the database missing from the GDS.

The IR drop passed on both rails with the denser M5 straps over the
macros, where the first run had 1.35% on VSS.

5. Third run, views written before extraction
=============================================

The second run's report noted that no wire had a patch: the finish stage
wrote the database, DEF and netlist after ``extract_parasitics``, which
drops the router's patches. The block-wide minimum-area, corner-spacing and
via-enclosure misses came from that. With the views written before the
extraction (same layout, finish, GDS and views rerun), the third run gave
the following.

.. code-block:: text

   OPEN  lvs          6 of 7 items passed, 93 s
   OPEN  electrical   20 of 25 items passed, 116 s
   OPEN  slack        69 of 72 items passed, 117 s
   OPEN  routing      4 of 9 items passed, 292 s
   OPEN  clocks       16 of 20 items passed, 521 s
   FAIL  drc          3 of 4 items passed, 540 s
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL path_slice (not signed off): 21 passed; failed: drc; open:
   routing, lvs, slack, clocks, electrical, record

The GDS rule deck and the GDS wire check now pass, and drc failed only on
its pending row, which no longer covers a failure and has been removed.
The routing check is left with the 8 router violations of the square at
x = 70 to 78 um, and lvs with 3 shorts there. Slack, clock-pin slew and the
port buffers are as in the second run.

