.. ============================================================================
.. fifteenth_pass.rst
.. Fifteenth pass, port budgets read on the extracted clock tree
.. ============================================================================

=====================================
Fifteenth Routing Pass
=====================================

1. Port budgets on the extracted clock tree
===========================================

The constraints take each port budget from the register nearest the
tree's mean clock arrival (``at_mean_arrival``), chosen when the SDC is
read. The flow's stages read the SDC right after the database, before
any parasitics, so the ECO passes and the finish stage counted the
budgets from a register chosen on arrivals without wires. Run 75's
finish stage read +7.6 ps of hold at the list manager's input
bits_data[70], where sign-off read -0.038 ps (Fourteenth Routing Pass,
section 4).

The ECO passes and the finish stage now read the SDC again once the
extracted parasitics are in, and the SPEF once more after it
(``flow/common/parasitics.tcl``); the finish stage writes ``final.sdc``
after that reading. Each session prints the reference register of the
first reading and of the second. The placement, clock tree, global route
and detailed route stages are unchanged.

The build folder was empty at the start of the pass, so both partitions
were built again from the committed files, the slice with
``make path_slice-final CPUS=0-6`` and the list manager with
``make list_manager-final CPUS=7-14`` (its sessions were widened to
processors 0 to 14 once the slice had finished). Up to the detailed
route their inputs are those of runs 74 and 75, and the global routes
and the slice's detailed route gave the same figures.

2. Slice (run 76)
=================

.. code-block:: text

   stage              slice, run 76
   clock tree         83 s
   global route       +2.98 / +3.03 ps after repair, 315 s (as run 74)
   detailed route     0 violations at the 21st iteration, 2,671 s at 8 threads
   ECO pass 1         reference g_bank[1].u_bank/u_hi/write_data[63] on the
                      extraction (g_path[0].u_closing/result[0] before it);
                      read +0.70 / -0.20 ps, 9 buffers, 140 hold buffers,
                      310 nets routed again, 405 s; one retry for DRT-1231
                      (net3560), 913 s, 0 violations
   ECO pass 2         reference g_path[0].u_fg_array/image[124]; read -9.51 /
                      -11.75 ps (TNS -16.73 ps), 5 hold buffers, 31 nets,
                      1,195 s
   ECO pass 3         same reference; read +7.81 / +4.62 ps, 3 hold buffers,
                      10 nets, 1,380 s
   finish             +9.7 / +4.3 ps, 0 violations, 24,198 cells, 57.12%,
                      79 s; reference image[124] as in pass 3

The reference register moved between passes: each pass extracts its own
routed database, and several registers lie within a few picoseconds of
the mean at both corners, at arrivals that differ at FF. Pass 2 read
hold 11.6 ps worse than pass 1 had left it, on its new reference, and
mended it.

``signoff run signoff/path_slice.toml -j 6 --record`` on run 76: SIGNOFF
PASS, 28 groups passing, its last group ending at 894 s on seven processors. Setup
+6.9 ps at SS, hold +3.9 ps at FF (the finish stage read +4.3 ps), IR
drop VDD 0.50% and VSS 0.88%, port skew 19.6 ps at SS, clock-pin slew
18.5 ps at TT, bench 15 of 15, gatesim 24 of 24, mutants 2 of 2.
``runs/signoff.csv`` holds its recorded figures.

3. List manager (run 77)
========================

.. code-block:: text

   stage              list manager, run 77
   clock tree         247 s
   global route       -21.74 / -193.46 / -1.83 ps after repair (as run 75)
   detailed route     0 violations at the 7th iteration, 4,296 s at 14
                      threads (on processors 7 to 14 alongside the slice)
   ECO pass 1         reference u_core/u_sorter/arrival_kind[0][18] on the
                      extraction (cand_data_q[739] before it); read -24.88 /
                      -4.78 ps (TNS -392.50 ps), 23 hold buffers (run 75's
                      first pass, on cand_data_q[739], put in 550), 1,872
                      nets routed again, 1,959 s; DRT-1231, retry without
                      the wires of 1,188 nets, 2,244 s, 0 violations
   ECO pass 2         reference u_core/u_candidates/parity[1]; read -32.96 /
                      -0.80 ps (TNS -1,038.96 ps, 168 endpoints), 167
                      threshold swaps, setup +10.09 ps after repair, one
                      delay cell, 364 nets, 1,413 s
   ECO pass 3         same reference; read +0.01 / +0.87 ps, 5 threshold
                      swaps, one hold buffer and 89 delay cells up to the
                      8 ps hold target, 196 nets, 1,475 s
   finish             +1.8 / +7.4 ps, 0 violations, 64,546 cells, 59.62%,
                      205 s; reference parity[1] as in pass 3
   views              written, 289 s

Each pass chose its own reference register on its own extraction, and the
port paths moved with it: pass 2 read setup 8 ps worse than pass 1 had
started, on 168 endpoints, and repaired them by threshold swaps. Pass
3's repair ended at +10.08 ps of setup on the global route's estimates
of the nets it touched; the finish stage, on the extraction of the
routed database, read +1.8 ps.

4. List manager sign-off (run 77)
=================================

The first ``signoff run signoff/list_manager.toml -j 8 --record`` on
run 77 was stopped at 1,102 s, once its slack group had ended: 21 groups
had passed by then (lvs, drc, routing, bench, gatesim, electrical and
parasitics among them), and slack passed 72 of 73 items, the one failure
being the pending row ``list_manager:slack:hold/*/FF``, under which
nothing failed any more. Its func mode read, at the worst endpoint of
each corner:

.. code-block:: text

   corner   setup        hold
   SS       +1.1 ps      +8.9 ps
   TT       +113.8 ps    +11.4 ps
   FF       +164.0 ps    +7.2 ps

Its sessions chose u_core/u_sequencer/cmd[7] as the FF reference, a
fourth register beside the three that the flow's passes chose. The row
was removed from ``signoff/pending`` and sign-off started again in full.

``signoff run signoff/list_manager.toml -j 8 --record`` on run 77, run
again in full without the row: SIGNOFF PASS, 28 groups passing (lock,
placement, size, grid, structure, design, equiv, lvs, routing, crossings,
parasitics, electrical, corners, slack, macros, coverage, bench, rtl,
power, ir, gatesim, exceptions, clocks, constrained, sdc, drc, mutants,
goals), its last group ending at 2,590 s on eight processors shared with
the top's detailed route. Setup +1.1 ps at SS, hold +7.2 ps at FF, IR
drop VDD 0.44% and VSS 0.54%, port skew 23.1 ps at SS, clock-pin slew
54.3 ps at TT, bench 15 of 15, gatesim 24 of 24, mutants 2 of 2.
``runs/signoff.csv`` holds its recorded figures.

5. Top on the final views of runs 76 and 77 (run 78)
====================================================

``make polar_decoder-final TOP_DEPS= CPUS=0-14``, started once the list
manager's views were written:

.. code-block:: text

   stage              top, run 78
   global route       +14.98 / +3.03 ps after repair, 489 s
   detailed route     0 violations at the 7th iteration, 2,824 s at 14
                      threads (beside the list manager's sign-off)
   ECO pass           reference u_crossbar/source_lane[0][316] for clk and
                      u_register_port/reg_rdata[25] for reg_clk on the
                      extraction; read +30.48 / -1.08 ps, 102 hold
                      buffers, one driver sized up for slew, 206 nets
                      routed again, 0 violations at the 3rd iteration,
                      1,292 s, no retry
   finish             +33.7 / +8.0 ps, 0 violations, 19,715 cells, 58.44%,
                      117 s; references u_crossbar/destination[295] and
                      u_register_port/reg_rdata[21]
   GDS                merged with the partitions' GDS, 34 s

6. Flat timing and own checks on the routed netlists (runs 76 to 78)
====================================================================

``make -f scripts/checks.mk flat-timing FLAT_JOBS=4 THREADS=1`` on the
routed netlists and SPEF of runs 76, 77 and 78 (the slice's read for
each of its four copies), beside the top's sign-off:

.. code-block:: text

   mode/corner    setup WNS    hold WNS    unconstrained endpoints
   func SS        +9.71 ps     +10.33 ps   0
   func FF        +246.28 ps   +7.94 ps    0
   shift SS       +397.44 ps   +23.81 ps   12,769
   shift FF       +710.81 ps   +8.04 ps    12,769
   capture SS     +9.71 ps     +10.33 ps   5
   capture FF     +246.28 ps   +7.94 ps    5
   mbist SS       +9.71 ps     +10.33 ps   0
   mbist FF       +246.28 ps   +7.94 ps    0

All 8 sessions pass, with no TNS, no net without parasitics and no
loop. The shift and capture modes leave the same unconstrained endpoints
as in the Fifth Routing Pass, which the check lists without failing on
them. The flat hold miss of run 66 on the crossbar's source lanes
(-35.61 ps at SS) is gone: the top of run 78 reads the partitions'
minimum views for hold.

``make -f scripts/checks.mk check-slvt CHECK_STAGE=final``: SLVT share
0.0% of 181,053 cells, at most 0.0% in a level (limit 35%).

``make -f scripts/checks.mk check-fourstate CHECK_STAGE=final``: PASS,
6,945 samples of 7 control outputs, none X or Z, reset values held,
9 output beats of 3 codewords known and correct.

``make -f scripts/checks.mk check-mbist-netlist CHECK_STAGE=final``: PASS,
MBIST_PASS 0x7FFFFF from ones and random starts, 23 of 23 injected faults
each found alone, MBIST_CYCLES at most 2,574 (limit 8,000).

``make -f scripts/checks.mk check-scan-shift CHECK_STAGE=final``: PASS,
the slice's 8 chains of 2,703 flops, the list manager's 20 chains of
8,002 flops and the top's 60 chains of 21,609 flops through its ports,
length and inversion as listed.

7. Top sign-off (run 78)
========================

The first ``signoff run signoff/polar_decoder.toml -j 8 --record`` on
run 78 was stopped at about 1,800 s, after 25 groups had ended. All
passed (slack 72 of 72, crossings 14 of 14, lvs, grid, placement, power,
parasitics, bench 16 of 16, gatesim 24 of 24, mutants 2 of 2, sdc,
constrained, exceptions, macros among them) but three, and each of these
failed only on its pending rows, under which nothing failed any more:
``polar_decoder:electrical:slew/*/SS`` (one pin at 322.1 ps on run 66),
``polar_decoder:clocks:port_skew/*/SS/clk`` and ``.../TT/clk`` (96.6 ps
and 66.1 ps on run 66) and ``polar_decoder:ir:drop/VDD`` (2.54% on
run 66, with one feed point a bump). The four rows were removed from
``signoff/pending`` and sign-off started again in full, with twelve jobs.

``signoff run signoff/polar_decoder.toml -j 12 --record`` on run 78,
run again in full without the four rows: SIGNOFF PASS, 29 groups passing
(the 28 of the partitions and levels), its last group ending at 2,333 s
on fifteen processors. Setup +33.5 ps at SS, hold +8.0 ps at FF, IR drop
VDD 1.83% at (168.0, 261.1) um and VSS 1.22%, fed at the bumps' 336 and
392 points; port skew 45.6 ps at SS and 36.1 ps at TT
(u_output_buffer/entry[3][31], against 55.6 ps); clock-pin slew 30.3 ps
at TT; worst pin slew 318.2 ps at SS (place13076/A, against 320 ps);
crossings 14 of 14, with the held register inputs qualified (41
crossings); bench 16 of 16, gatesim 24 of 24, mutants 2 of 2.
``runs/signoff.csv`` holds its recorded figures.

With runs 76 and 77 this gives SIGNOFF PASS at every level on the current
RTL. The margins that stay thin are the list manager's setup (+1.1 ps)
and the top's worst pin slew (1.8 ps under its limit).
