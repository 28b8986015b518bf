.. ============================================================================
.. second_pass.rst
.. Second routing pass, routed ECO and top trial route
.. ============================================================================

=====================================
Second Routing Pass
=====================================

1. Changes
==========

The first pass (runs 18 to 20) left four causes open, and this pass puts a
fix for each of them into the flow.

- Tracks: every level moves its M5 grid to an offset of 0.015 um
  (``tracks.tcl``), so that a slice mirrored in x has its M3 and M5 pins on
  the top's tracks at x + width = 0.126 um modulo 0.144 um (review A11).
- Scan enable: ``place.tcl`` lifts the case analysis on ``test_mode`` and
  ``scan_en`` while ``repair_design`` runs. The slice's ``scan_en`` port now
  drives one buffer instead of 2,717 SE pins.
- Padding: one site each side of the HB delay cells at every level, and one
  site on the right of every cell of the list manager.
- Power: M5 straps every 1.08 um over each macro, for the macros' 8 um M4
  rails.
- ECO: a new stage between detailed route and finish repairs setup and hold
  on the extracted parasitics and routes the block again.

2. Path slice
=============

Run 21 took the slice through the whole flow with these changes. It came
out worse than run 18: the global route ended at -77.3 ps of setup, and the
extracted layout at -85.1 ps (TNS -272.0 ps) and -24.5 ps of hold. The
worst path is an input port driving two HB4xp67 hold cells, the second of
them on a long wire (208 ps of slew). The router again stalled in the
square at x = 70 to 80 um, y = 50 to 60 um, with 133 violations after ten
iterations. The HB padding did not clear it. The cells there belong to
``g_path[1].u_special_node/u_merge``, between the candidate outputs and the
``clk`` pin, and one of the shorts is between ``chan_data[8]`` and ``clk``.

Run 22 is the ECO on run 21's routed database.

.. code-block:: text

   extracted, before repair     setup -85.10 ps   hold -24.49 ps
   repair_timing -setup         75 cells resized          WNS +10.227 ps
   repair_timing -hold          49 buffers inserted       WNS  +3.003 ps
   detailed route, 10 iterations: 12,774 -> 3,570 -> 413 -> 144 -> 105 -> 79 -> 8

The table compares the two runs with the first pass, from each run's
``final_report.txt``.

===========================  ==============  ==============  ==============
Figure                       Run 18          Run 21          Run 22 (ECO)
===========================  ==============  ==============  ==============
Setup WNS (SS)               -22.4 ps        -85.1 ps        -33.2 ps
Setup TNS (SS)               -182.3 ps       -272.0 ps       -114.3 ps
Hold WNS (FF)                -10.4 ps        -24.5 ps        +2.2 ps
Routing violations           65              133             8
Cells                        22,822          23,173          23,222
Utilization                  55.4%           56.2%           56.3%
===========================  ==============  ==============  ==============

Hold is met after the ECO. Setup lost 43 ps between the repair's estimate
and the extracted result, since the ECO routes every net again. The ECO
first stripped only the nets that the repair touched, but the detailed
router did not keep the other wires (its first pass rose past 700,000
violations), so the stage now removes every signal wire and routes the
block from a new global route. That takes 43 minutes at 8 threads.

Its first sign-off run then found corner-spacing, minimum-area and
via-enclosure misses over the whole block. They came from the finish
stage, which wrote the database after ``extract_parasitics`` had dropped
the router's patches. The views are now written before the extraction, and
the GDS rule deck passes (Path Slice Sign-off Runs, section 5).

The eight violations left are in the same square. The next change is a
placement one: a lower density, or a partial blockage, under the edge
where the candidate bus meets the ``clk`` pin.

3. List manager
===============

Run 23 held back 0.45 of M2 and 0.35 of M3 in global routing on top of the
cell padding. The route failed with 183 overflowing gcells (M5 107, M3 33,
M4 29). Run 24 went back to 0.25 on every layer, from the same placement
and tree (the setting is read first by the global route).

.. code-block:: text

   Layer   Usage    Overflow
   M2      56.57%   0
   M3      75.35%   0
   M4      39.62%   0
   M5      51.70%   0
   M6      20.01%   0
   Total   53.99%   0
   worst slack max -19.69   worst slack min -3.82   tns max -69.52

Its detailed route was not run in this pass.

4. Decoder top
==============

Run 25 built the top from run 21's slice views (final) and run 24's list
manager views (global route). The global route had no overflow, with
-103.9 ps of setup (TNS -824.2 ps) and +2.7 ps of hold. The detailed route
passed pin access on every block pin, where the first pass had stopped
with DRT-0255, and finished clean in 39 minutes at 8 threads (19.6 GB).

.. code-block:: text

   violations after each pass: 7,309  1,320  1,013  8  1  1  0

The top's ECO, extraction and GDS were not run, so its routed timing is
not known yet.

5. Not run
==========

The list manager's detailed route, the top's ECO, finish and GDS, the full
sign-off of the list manager and the top, and flat timing on routed
netlists were not run in this pass.
