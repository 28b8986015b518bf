.. ============================================================================
.. scan_enable_timing.rst
.. Placement timing mode for the scan enable
.. ============================================================================

=====================================
Scan Enable Timing at Placement
=====================================

1. Run
======

The path slice was placed with its scan flops swapped in and stitched,
first with ``SDC_TEST_FREE=1`` and then with the func file as sign-off reads
it. With ``test_mode`` and ``scan_en`` free, ``scan_en`` is timed as an
ordinary input at 1,111 ps. Its budget leaves 75% of the period outside the
partition (853 ps of input delay), and the enable then has to reach 2,781
``SE`` pins through a buffer tree in the remaining 223 ps less the setup
time of ``SDFHx1``.

2. Result
=========

Setup repair after global placement reported the following before it was
stopped.

.. code-block:: text

   Iteration | ... |   WNS    |   TNS     | Viol | Worst endpoint
       1213* | ... | -221.061 | -371192.1 | 2691 | g_bank\[1\].u_bank/u_lo/write_data\[9\]$_DFF_P_/SE

The same database in the func mode, with both inputs held at 0 by case
analysis, reads as follows.

===============================  ================  ============
Figure                           Test inputs free  Func mode
===============================  ================  ============
Worst setup slack (SS)           -221 ps           +61 ps
Failing endpoints                2,691             0
Repair time                      over 4 min        under 30 s
===============================  ================  ============

3. Decision
===========

The enable switches only in the shift mode, whose period is 10 ns, so the
1,111 ps paths to ``SE`` do not exist in silicon. Placement and its setup
repair are therefore run in the func mode, and ``SDC_TEST_FREE`` defaults
to 0 in the Makefile. The shift paths (``QN`` to ``SI``) still need hold
repair once the clock tree is built, and that stage must set
``SDC_TEST_FREE=1``. The ``scan_in`` inputs stay timed in the func mode,
since ``SI`` keeps its setup check against ``clk``, which is why the worst
placed endpoint of the slice is a chain's first ``SI``.

Not checked here: shift timing at 10 ns, and hold on the chains.
