.. ============================================================================
.. path_slice_signoff.rst
.. First full sign-off run of the routed path slice
.. ============================================================================

=====================================
Path Slice First Sign-off Run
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
