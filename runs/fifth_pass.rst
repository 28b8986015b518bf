.. ============================================================================
.. fifth_pass.rst
.. Fifth routing pass, the top to GDS and sign-off
.. ============================================================================

=====================================
Fifth Routing Pass
=====================================

1. Changes
==========

Run 37 stopped at the global route with -190 ps of setup on the top's scan
inputs (Fourth Routing Pass, section 4). This pass cuts the setup checks
on the scan ports and carries the top to GDS and sign-off. Both
partitions keep their layouts: run 34's slice, whose GDS and views were
written again from its final database, and run 35's list manager.

- Scan ports: the top's func, capture and mbist constraints cut the setup
  check from every ``scan_in`` port and to every ``scan_out`` port and
  keep their hold checks. These modes hold ``scan_en`` at 0, so nothing
  launched at ``scan_in`` is captured, and ``scan_out`` is read only while
  the chains shift at 10 ns. ``make check-scan-ports`` proves the cut on
  the databases (checks document, section 5.8).
- Two further changes were tried at the top in runs 38 and 39 and
  withdrawn, as sections 2 and 3 describe.

2. Run 38: slew limit at the partition pins
===========================================

The partition views state no slew limit on their pins. Read on run 37's
global route with the kit's 320 ps set on every pin of the top
(``set_max_transition 320 [current_design]``), 1,263 pins were over it,
the worst at the slices' channel and command inputs:

.. code-block:: text

   u_slice2/chan_data[59]     320.00  1511.16  -1191.16 (VIOLATED)
   u_slice0/chan_data[59]     320.00  1507.53  -1187.53 (VIOLATED)
   u_slice2/mbist_cmd[13]     320.00  1424.60  -1104.60 (VIOLATED)

Without that limit, the 139 misses that the flow saw were all on 69
nets driven by the list manager, which places no port buffers and whose
view gives ``repair_design`` a stronger driver than its flops are. Run 38
set the limit in a top constraint file and put a BUFx6f beside each of
the list manager's output pins whose net spans more than 40 um (495 such
nets).

Repair then inserted 790 buffers on 328 nets after the global route and
405 more in the second round. Many of them fell over the slices, and the
legalizer moved them up to 137 um to free rows, some into the vertical
channel at the north edge:

.. code-block:: text

   u_list_manager/chan_data[48]   105.9  167.7
   wire12884/A                    133.3  195.9
   wire12883/A                    138.2  329.8   arrival 2,081 ps
   wire12883/Y                    139.1  329.8   arrival 2,580 ps
   u_slice0/chan_data[48]          70.8  262.2   arrival 2,951 ps

The stage ended at -1,691 ps of setup (TNS -35,328 ps) and was dropped.

3. Run 39: list manager output buffers alone
============================================

Run 39 kept the list manager's output buffers (545 nets over 40 um) and
dropped the slew limit. The tree's hold came out at -84 ps before repair,
and the global route at -324 ps of setup and -306 ps of hold. The hold
misses were at the inputs of ``u_slice0``, because its clock pin was
reached over a detour of about 100 fF:

.. code-block:: text

   delaybuf_1_clk/Y (BUFx12f)      cap 100.50 fF            192.1 ps
   u_slice0/clk (path_slice)       slew 1,387.6 ps   +461.8 ps   653.9 ps
   u_slice0/scan_in[4] hold        -305.7 ps, 670 endpoints, TNS -124,759 ps

On the placement estimate after the tree the same pin was reached in
54 ps. One BUFx12f at (134.5, 239.9) drives the clock pins of both upper
slices, at x = 75.5 and 196.0 um on their spine edge, and its global
route carried 100 fF. All 545 added buffers stand east of the list
manager, none in the channels under the upper slices, and the cause of
the longer clock route was not found in this pass. The stage was stopped
during its hold repair, and run 40 went back to run 37's settings.

The slew at the partition pins is left open (section 7), and the list
manager's own port drivers are the place to fix it.

4. Runs 40 and 41: global route capacity
=========================================

Run 40 went back to run 37's settings with the scan ports cut. Its tree
came out exactly as run 39's (+16.9 ps of setup and -62.4 ps of hold at
the end of the stage), and its global route again needed 18 extra
iterations and left -285.6 ps of hold on ``u_slice0``'s inputs. So the
list manager's output buffers had not caused the detour. The route was
stopped and the tree's database kept.

The extra iterations that clear the overflow rip up and reroute nets,
the clock nets among them. Four trials on run 40's tree, each a global
route with the parasitics estimated from it, compared the ways out:

.. code-block:: text

   trial                         extra iter.  setup      hold       partition clock nets
   0.25 held back (run 40)       18           -248.6 ps  -285.6 ps  488 um for both upper slices
   clock on M6 and M7 only       16           -682.5 ps  -457.9 ps  496 um for u_slice2
   CUGR router                   n/a          -1042.5 ps -34.7 ps   8,944 wire overflows left
   0.15 held back                16           -7.1 ps    -76.4 ps   every one under 190 um
   0.10 held back                9            -6.5 ps    -71.8 ps   every one under 160 um

The routing stages of the top now hold back 0.10 of every layer
(``route_adjustment``), while its placer keeps 0.25. Run 41 is run 40
from its tree on, with that setting.

5. Path slice sign-off on run 34
================================

The slice's GDS and views were written again from run 34's final
database, and a full sign-off run was made on that layout
(``signoff run signoff/path_slice.toml -j 5 --record``, 1,375 s). It
ended in SIGNOFF OPEN with 25 groups passing and two open:

.. code-block:: text

   PASS  placement, size, structure, grid, design, crossings, lvs, equiv,
         macros, routing, bench, coverage, rtl, parasitics, corners,
         power, ir, gatesim, exceptions, clocks, constrained, sdc, drc,
         mutants, lock
   OPEN  slack        setup -18.1 ps at SS in func, capture and mbist,
                      xbar_dst_lane0[35] to bank_operand[35],
                      5 of 5,810 endpoints, 48.2 ps in all
   OPEN  electrical   output3306/A 0.3232 ns against 0.32 at SS

Hold is met in every mode (+3.4 ps). Run 33's layout had read -15.2 ps on
3 endpoints, so run 34's ECO without pin swaps is 2.9 ps worse at
sign-off, though the flow's extraction had it 1.1 ps worse. Mutants:
27 of 30 (90%) in the whole draw and 14 of 20 (70%) in the control draw,
as in run 33.

6. Run 41: the top routed
=========================

Run 41 took run 40's tree and routed with 0.10 held back. The global
route needed 9 extra iterations and ended with no overflow, and its two
repair rounds left -6.8 ps of setup and -24.3 ps of hold (TNS -8.6 ps).
The detailed route then finished with no violation:

.. code-block:: text

   global route, before repair    setup -6.5 ps    hold -71.8 ps
   after both repair rounds       setup -6.8 ps    hold -24.3 ps
   detailed route, 8 threads      4,706 s, peak 20.3 GB
   violations by pass             9,996  2,473  1,824  93  24  10  9  9  0
   antennas                       0 nets, 0 pins

The first ECO run stopped in its setup repair on RSZ-0074 (a global route
that reaches 1 of the 3 pins of ``u_output_buffer/_1252_``), as the list
manager's had in run 35. The top's ECO now repairs setup without
rebuffering, as the list manager's does.

The second ECO run added buffers on 50 ports, repaired setup from
-20.7 ps to +16.0 ps and hold from -1.7 ps to +3.7 ps on its mixed
parasitics, and sized 37 slew drivers (the list manager's own output
pins cannot be sized at the top). Its partial route of 236 nets then
stopped in the second pass on a pin of the list manager that was left
without an access point, on a net that the ECO had not touched:

.. code-block:: text

   Nets routed again: 236
   violations by pass: 3,130  ...  864 at 90% of the second pass
   [ERROR DRT-1231] Pin u_list_manager/bits_data[54] does not have access point

The top is therefore finished from its detailed route
(``ECO_PASSES_polar_decoder := 0``) until the ECO's route gets past
this, for example by taking the wires off the nets on the pins named in
the error and routing again. Finish and GDS took under two minutes:

.. code-block:: text

   final_report.txt   setup -20.7 ps (TNS -101.8 ps)   hold -1.7 ps (TNS -2.3 ps)
                      0 router violations   16,564 cells   58.0%
   final.gds          the top with the partitions' GDS, 43 s

7. Top sign-off and the own checks
==================================

The first full sign-off run of the top on run 41's layout
(``signoff run signoff/polar_decoder.toml -j 10 --record``) gave the
following groups. The partitions are timed by their Liberty views, not
flat.

.. code-block:: text

   PASS  lock, size, structure, equiv, design, bench, coverage, gatesim,
         grid, power, rtl, parasitics, corners, macros, constrained,
         exceptions, sdc, mutants, routing, goals
   FAIL  placement    373 cells on a well with no tap cell, for example
                      _04_ at (139.32, 329.4)
   FAIL  crossings    52 scan inputs into partition scan pins unlisted in
                      func, capture and mbist; qualified/reg_write: the
                      register port's access_addr takes reg_addr with no
                      enable traced from the request synchronizer
   FAIL  electrical   141 pins over the slew limit at SS, worst
                      place4509/Y 0.4756 ns; 278 ports with no buffer
   FAIL  slack        setup -10.4 ps at SS (4 of 9,806 endpoints,
                      dec_ready to u_output_buffer/entry[1][53]);
                      hold -1.7 ps at FF (2 endpoints)
   FAIL  clocks       u_output_buffer/entry[2][59]/CLK slew 157.8 ps at TT
                      against 60 ps
   FAIL  lvs          41 n-wells reach no tap; 39 shorts between top
                      nets, for example scan_in[13] to xbar_dst[294],
                      xbar_dst[375] and xbar_dst[393]
   FAIL  drc          238 markers in 7 rules that stock blocks do not
                      break, on 191 of 952 windows: M4.AUX.3 204, M4.S.1 22,
                      V3.S.2 4, M3.S.6 3, M4.S.2 2, V2.S.2 2, V4.S.1-2-3 1
   ERROR ir           power.sources ['M9', 20.0, 20.0] lies on no wire of VDD
                      (an ir-only run with the sources moved: VDD 7.13%,
                      VSS 7.38% against 2%)
   FAIL  levels       the partitions are not signed off

   SIGNOFF FAIL polar_decoder: 20 passed

The router reported no violation, so the 39 shorts are made where the
merged GDS joins the top's wires to shapes of the partitions' own layout.
They have not yet been traced. Nearly every DRC marker stands where the
top's wires reach the slices' pin edges (y = 68.7 and 262.2 um). The
power sources had been written with the rails swapped: the grid puts
VDD's M9 straps at 38.4 to 40.0 um plus 40 um steps and VSS's 20 um
lower, so the sources now stand on each rail's strap crossings. A run of the IR
group alone then read 7.13% on VDD and 7.38% on VSS against the top's 2%,
the worst points inside ``u_slice2`` and ``u_slice1``, so the path from
the top's M7 to M9 mesh down to the partitions' M6 supply pins is the
next thing to measure. The scan inputs were cut for setup in this pass, and the crossing check
then counts them as asynchronous inputs. They now have a crossing entry
of scheme other in those three modes, and a run of the crossings group
alone (``--only crossings``) then passed 12 of its 13 items, leaving
qualified/reg_write open. The
taps are missing where the floorplan removes every tap that reaches
under a blockage, in the channel between the upper slices up to the
north edge. The 278 unbuffered ports are those that the stopped ECO
would have buffered.

The project's own checks ran on the routed databases
(``make -f scripts/checks.mk checks CHECK_STAGE=final``):

.. code-block:: text

   PASS  SLVT share 0.0% of 176,855 cells on the chip (limit 35%)
   PASS  map: 23 macros each with a collar and its own pass bit,
         60 chains, longest 399 flops (limit 450)
   PASS  scan ports: 60 inputs to scan data pins alone, 60 outputs from
         scan flops, every SE from scan_en in true polarity
   PASS  four-state: 3,174 samples of 7 control outputs, none X or Z
   PASS  scan shift: 60 chains, 21,577 flops through the top's ports;
         slice 8 chains, 2,703 flops; list manager 20 chains, 7,970 flops
   FAIL  floorplan: slice utilization 56.92% against 52% (+/- 2 points),
         list manager 59.55% against 54%; the top passes its 57 items
   PASS  MBIST netlist: MBIST_PASS 0x7fffff from ones and random starts,
         23 of 23 injected faults each found alone, at most 2,574 cycles

The floorplan check first stopped on the routed databases, since it read
the wires' layers with a method that ``dbWire`` lacks; it now decodes
each wire.

Flat timing (``make -f scripts/checks.mk flat-timing``) read the three
levels' netlists and SPEF in one session for each mode and corner:

.. code-block:: text

   mode     corner  setup       TNS           hold       TNS
   func     SS      -682.6 ps   -14,106.3 ps  -18.4 ps   -24.8 ps
   func     FF      -186.7 ps   -649.6 ps     -4.3 ps    -61.7 ps
   shift    SS      +340.2 ps   0             +17.8 ps   0
   shift    FF      +654.1 ps   0             -1.7 ps    -2.3 ps
   capture  SS      -682.6 ps   -14,106.3 ps  -18.4 ps   -24.8 ps
   capture  FF      -186.7 ps   -649.6 ps     -4.3 ps    -61.7 ps
   mbist    SS      -682.6 ps   -14,106.3 ps  -18.4 ps   -24.8 ps
   mbist    FF      -186.7 ps   -649.6 ps     -4.3 ps    -61.7 ps

No net was left without parasitics in any session. Shift mode leaves
12,769 endpoints unconstrained and capture 5, which the check lists
without failing on them.

The worst path runs from the list manager's sequencer through its port
buffer, a BUFx5 that drives 145.6 fF of wire to the four slices' command
inputs, 1,445.7 ps to the first cell inside ``u_slice1``. The top's own
sign-off, timed on the views, reads -10.4 ps. The list manager's ports
drive the top's long nets from inside the partition, and the views leave
their slew unlimited at the slice pins, so neither level's repair sized
them (section 2).

8. Figures
==========

The table gives run 41's figures at each stage, from its stage logs and
``final_report.txt``.

===============================  ==============  ==============
Stage                            Setup (SS)      Hold (FF)
===============================  ==============  ==============
After the tree                   +16.9 ps        -62.4 ps
Global route, before repair      -6.5 ps         -71.8 ps
Global route, after repair       -6.8 ps         -24.3 ps
Detailed route, extracted        -20.7 ps        -1.7 ps
Sign-off (views)                 -10.4 ps        -1.7 ps
Flat timing, func                -682.6 ps       -18.4 ps
===============================  ==============  ==============

9. Not run
==========

The top's ECO did not finish, so its port buffers, slew sizing and
timing repair are not in the layout. The list manager's views and layout
are run 35's, and no change in this pass reached them. The crossing entry
for the scan inputs and the floorplan check's wire decoding were made
after the sign-off run and the first check run that they answer, and
each was run again on its own.
