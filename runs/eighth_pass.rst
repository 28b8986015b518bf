.. ============================================================================
.. eighth_pass.rst
.. Eighth pass, grid, survivor copies and partition reruns
.. ============================================================================

=====================================
Eighth Routing Pass
=====================================

1. Run 45's ECO
===============

Run 45's detailed route (0 violations, Seventh Routing Pass, section 8)
went on to its ECO. The ECO added 49 port buffers, read +15.25 ps of setup
and -2.06 ps of hold on its extraction, sized no slew driver, and routed
its changes to 0 violations in 5,382 s. The session then ended at the
router's last line with exit status 0 and without saving its database:

.. code-block:: text

   [INFO DRT-0267] cpu time = 07:27:56, elapsed time = 01:23:33, ... peak = 25166.13 (MB)
   [INFO DRT-0180] Post processing.
   Elapsed 5382.39 s, peak memory 25770120 kB

No antenna check, no DRC report and no ``5_3_eco.odb`` followed, and the
cause was not found. The stage's outputs still existed from run 44, so the
content stamp took the stage as done, and the finish stage streamed run
44's ECO database again. ``build/polar_decoder/final.*`` are therefore run
44's layout. The stamp script now also fails a stage whose outputs were
not written during the stage. Run 45 was not routed again, since the
top's next run changes its floorplan, pins, clock tree and grid (section
8).

2. List manager: survivor register copies
=========================================

The list manager's sign-off run on its run-35 layout missed setup by
32.5 ps at SS on 65 endpoints, worst ``u_core/u_sorter/survive[1]`` to
``u_core/u_path_state/position[0][282]``. The 16-bit survivor register
feeds the slot decode (which slot takes which survivor), whose 64 outputs
each reach about 130 register inputs: the slot's positions (72 bits), its
pointer rows (42 bits), lineage and flips, besides the sorter's own metric
selection.

The sorter now keeps three copies of the survivor register, each with its
own slot decode: one for the sorter's outputs, one for the pointer,
lineage and flip rows, one for the positions. A keep attribute stops
synthesis from merging them. The RTL change is finding A13 of the design
review table.

.. code-block:: text

   signoff run signoff/polar_decoder.toml --only lock,design,bench,coverage,mutants
   PASS  bench        16 of 16 items passed
   PASS  coverage     5 of 5 items passed
   PASS  mutants      2 of 2 items passed     all 29 of 30, control 19 of 20
   figures: bench_codeword_cycles=4205 bench_codeword_interval=4209 bench_mbist_cycles=2574

   synthesis (list_manager)   58,280 cells (57,941 before), survive, survive_state,
                              survive_position registers of 16 bits each

The codeword count is unchanged at 4,205 cycles. Two mutants of the new
draw survive: ``reset_sync.sv`` with ``u_reg_reset_clk.release_n`` never
reset, and ``lm_path_state.sv`` with ``cmd_op == OP_CLOSE_L`` stuck at 1 in
``read_partial``. Both are listed in section 9.

The list manager was placed again as run 47. After the clock tree its
repair reads -33.47 ps of setup (TNS -917.1 ps) and -24.39 ps of hold, where
run 35 read -47.8 ps and -22.6 ps at the same stage.

3. Power grid
=============

The top's sign-off check read 4.21% on VDD and 4.45% on VSS against its
2% share (run 44). To find where the drop lies, the sign-off's IR
analysis of run 44 was run again on the top's power grid stage database,
with every cell but the partitions removed and the partitions' currents
as sign-off computed them. The partitions take 178.6 mW of the 185.7 mW,
and the first line of the table below reproduces the sign-off figure.
Each later line changes one more thing: the partitions' M6 supply pins
widened in a copy of their abstracts, then the top's grid script.

.. code-block:: text

   grid                                                 VDD      VSS      worst
   M6 pins 0.288 um, M7 every 10.8 um, 3 M8/M9 straps   4.20%    4.44%    u_slice3 / u_slice1
   M6 pins 0.544 um                                     2.91%    3.11%
   and M7 every 5.4 um                                  2.60%    2.49%    u_slice2 / u_slice1
   and VDD and VSS bumps on shared rows, 25.5 + 40j     2.31%    2.76%
   and M7 every 2.7 um (bumps as before)                2.24%    2.17%
   and 5 M8/M9 straps of each rail to a bump pitch      1.80%    1.71%

The kit's width table for M6 and M7 ends at 0.544 um, so the pins are as
wide as they can be, and the top's M7 pitch and M8 and M9 strap count are
what is left. Shared bump rows helped VDD and cost VSS, so the bump sites
stay as they were. Two more lines with the top's last grid separate the
partitions:

.. code-block:: text

   top grid of the last line, M6 pins         VDD      VSS      list manager (VDD / VSS)
   0.544 um in every partition                1.80%    1.71%    0.62% / 0.45%
   0.416 um in every partition                2.00%    1.90%    0.67% / 0.50%
   0.288 um in every partition                2.29%    2.17%    0.72% / 0.58%

The slices set the worst drop, and the list manager stays under 0.8%
with any width. The slices' M6 straps are 0.544 um (``m6_strap_width``),
the list manager's stay at 0.288 um (section 10), the top's M7 straps
stand every 2.7 um, and M8 and M9 carry five straps of each rail to a
bump pitch. The derivation stands in the specification's floorplan
section. The top's own cells, left out of the analysis, take the
remaining 7 mW. The top's grid is not yet built in a routed run.

4. Trial: slice operand registers at the lane pins (run 46)
===========================================================

The slice's setup miss of run 34 is on its lane inputs,
``xbar_dst_lane0[35]`` to ``bank_operand[35]`` at -18.1 ps. On that path
two HB4xp67 hold delay cells (245 ps at SS) stand between the pin and the
input buffer. At FF the register's clock arrives 29 ps after that of the
port budget's reference register (``u_command_pipe/stage[123]``), and
the path keeps +61.4 ps of hold with both cells, which one cell would
meet.

Run 46 held the 256 operand registers in a region under the lane pins (the
east 42% of the north edge, 14% of the height), with the new M6 pins. The
registers stood inside it after placement, but the clock tree stage's
legalizer stopped on the region's group (signal 11 in
``dpl::Opendp::placeGroups``), and once the region was removed after
placement the global route needed 64 extra iterations and did not clear
its overflow. Trial global routes with no congestion iterations on the
tree's database read:

.. code-block:: text

   total overflow                       M2       M4       all
   region, M6 pins 0.544 (run 46)       2,146    6,200    8,570
   region, M6 pins 0.288                1,814    4,699    6,735
   no region, M6 pins 0.544               850    2,467    3,542

The overflow lay in the macro channels of the south half, not in the
region. The region was taken out, and the slice was run again as run 48
with the new M6 pins alone. The lane setup miss stays open.

5. Slew sizing in the ECO
=========================

The list manager's ECO of run 35 sized 56 slew drivers after its timing
repair, at a cost in setup. Sized ahead of the repair, on a copy of the
slice's run-34 routed database, the repair stopped again as in run 33:

.. code-block:: text

   Slew round 1: 2 drivers, 1 sized up
   [INFO RSZ-0094] Found 18 endpoints with setup violations.
   [ERROR EST-0104] inconsistent parasitics state

Estimating the parasitics again and reading the SPEF again after the
sizing did not help. The ECO keeps its order, and the global route
stage's slew repair now works with a 30% margin in place of 10%, so that
fewer drivers reach the ECO over the limit.

6. Utilization
==============

The floorplan check judged utilization on the database that it was given,
and on the routed layouts the partitions read 56.9% and 59.6% against 52%
and 54%. The specification now states the measure: cell and macro area
over core area on the scan-stitched placement, before the clock tree and
repair. The check reads that database and prints the checked database's
figure beside it:

.. code-block:: text

   list_manager  PASS utilization  53.03% placed against a target of 54.0% (+/- 2 points)
                 NOTE utilization of the checked database 59.55%        (run 35 final)
   path_slice    51.55% placed, 53.25% after repair, 56.92% routed     (run 34)

With the placed database replaced by the routed one, the check fails
(59.55% against 54%).

7. Top floorplan and clock tree at placement (trial run 49)
===========================================================

The top's changes were judged at its clock tree stage in a separate build
folder, on the partitions' views of runs 34 and 35, with the committed
grid. The west die margin beside the list manager holds open rows, and
placement buffers every port (``port_buffers 1``):

.. code-block:: text

   [INFO RSZ-0027] Inserted 267 BUFx2_ASAP7_75t_R input buffers.
   [INFO RSZ-0028] Inserted 163 BUFx2_ASAP7_75t_R output buffers.
   Broadcast branch nets freed for repair: 342
   LLR and descriptor ports    198, unbuffered 0, buffer to pin 1.75 um median, 1.82 um worst

In run 43's trial the same buffers went 109 um east of their ports, and
run 44 left 214 ports with no buffer before a partition pin.

The output buffer's port registers were clocked from leaves that the tree
builder sized freely. Read on the placement estimate at SS after the tree
stage's repair, the clock pin slew and the spread of clock arrival over
the 273 port registers of ``u_output_buffer`` were:

.. code-block:: text

   leaf clusters                 sinks a leaf   max slew   pins over 60 ps   arrival spread   setup / hold after repair
   free (run 45's tree)          free           74.8 ps    88                143.6 ps         +13.2 / +2.5 ps
   20 um                         30             127.7 ps   270               33.7 ps          +70.9 / -33.0 ps
   20 um, 12 sinks               12             75.6 ps    184               11.1 ps          +6.9 / -4.2 ps
   20 um, 8 sinks                8              195.3 ps   43                100.4 ps         +72.0 / -32.8 ps

The 20 um clusters of 12 sinks are kept (``cts_cluster_diameter``,
``cts_cluster_size``). They bring the port registers within 11 ps of each
other, where sign-off allows 55.6 ps about the mean. The slew at SS is no
better than run 45's, and sign-off judges it at TT (60 ps), so the clocks
item is judged again on the next routed top. With 8 sinks a few leaves
were left far from their registers. On the old views, 41 partition input
pins (the list manager's ``surv_data`` to ``u_slice0`` and ``u_slice2``)
stood over their 200 ps limit after the tree, before the global route's
repair.

8. Surviving mutants
====================

The new RTL's mutant draw left two survivors at the top and two in the
list manager's own configuration. Each was worked through against the
specification and the RTL:

- ``reset_sync.sv``, ``u_reg_reset_clk.release_n`` never reset: the clk
  side of the register port then enters reset one ``clk`` edge later,
  which only decides whether a write abandoned in that cycle lands, and
  the interface allows either. A new phase of the ``reset_both`` run
  sweeps ``reg_rst_n`` over the ``clk`` edges of an abandoned SCRATCH
  write, in functional and in test mode, and requires the two stages of
  the specification between the two boundaries. It fails on the mutant
  (``taken from clk edge 0, 3 in test mode, expected 2 edges apart``) and
  the top's group now catches 30 of 30.
- ``lm_path_state.sv``, ``cmd_op == OP_CLOSE_L`` stuck at 1 in
  ``read_partial``: it only reloads a crossbar select that no command
  other than those it already covers reads. Every top output, hashed on
  every clock edge, is the same with and without it in all 12 runs, so
  it is equivalent.
- ``lm_path_state.sv``, ``odd | parity[p]`` stuck at 0 for slot 2 through
  lineage 1: at step 0 of a single parity check leaf each slot's lineage
  is the slot itself, so that term is never reached (0 occurrences in the
  12 runs). The reachable forms of the fault are caught.
- ``clock_gate.sv``, SE stuck at 0 on one output queue gate: it acts only
  in scan shift, where the RTL has no stitched chains. The netlist scan
  shift check covers the gates' test enables.

The last three stay listed as survivors. Both groups pass their bars
(top 30 of 30 and 19 of 20, list manager 28 of 30 and 20 of 20).

9. Hold margin in the ECO and the length of one pass
====================================================

Flat timing on run 44 misses hold inside ``u_slice2`` by up to 5.58 ps at
FF, between the special-node units' registers and the MBIST collar and
command pipe, where the slice alone met hold by 3.4 ps at its sign-off.
The top's own ports miss in flat timing too (``dec_ready`` -5.79 ps at FF,
``scan_in[54]`` -9.37 ps at SS), and there the cause is the reference of
the port budget: flat timing reads the top's SDC on the flat netlist, so
the register at the mean clock arrival is taken among every register of
the decoder (``u_slice1/bank_operand[142]``, 327 ps at FF), where the
top's sign-off takes it among the top's own registers
(``u_crossbar/source_lane[1][507]``). In a flat session of run 44 at FF
with ``dec_ready``'s input delay set against that register, as the top's
sign-off sets it, the path meets hold:

.. code-block:: text

   reference register                          dec_ready to u_output_buffer/entry[1][62]
   u_slice1/bank_operand[142] (flat mean)      -5.79 ps
   u_crossbar/source_lane[1][507] (top)        +13.04 ps   (setup +260.13 ps)

Flat timing now reads the top's mode SDC with the reference registers
that the top's routed layout resolves at SS (``flat-references``, with the
hand-off's scripts), and updates timing before it reads the parasitics a
second time. Run again on the routed netlists of runs 44, 34 and 35
(``make -f scripts/checks.mk flat-timing FLAT_JOBS=3``):

.. code-block:: text

   mode/corner     setup (ps)   hold (ps), flat mean   hold (ps), top's register
   func/slow       -32.52       -9.37                  -7.13   u_slice0/forward_data[124] to u_crossbar/source_lane
   func/fast       +259.82      -5.79                  -5.58   inside u_slice2
   shift/slow      +368.53      -5.86                  +12.93
   shift/fast      +675.39      -4.86                  +3.19
   capture, mbist  as func      as func                as func

The shift mode now passes. Setup at FF reads +259.82 ps where the flat
mean gave +282.77 ps. What remains is the list manager's own setup
(-32.52 ps, run 35's layout), the lane path from ``u_slice0`` to the
crossbar (-7.13 ps) and hold inside ``u_slice2`` (-5.58 ps), which the
ECO now repairs with at least 8 ps of margin on the extracted wires.
Without ``FLAT_SDC_DIR`` a session stops with a FAIL line.

One pass of ``make signoff`` took more than a session: the list manager's
detailed route 10,405 s and ECO 5,160 s (run 35), the top's detailed
route 5,118 s (run 44) and ECO 5,382 s (run 45), all at 8 threads, with
the levels one after the other. The partitions are now built side by side
on their own processors, and the top's detailed route and ECO, which run
alone, take 14 threads.

10. Partition runs 47, 48 and 50
================================

Both partitions were started again from their floorplans with the new
pins, the 30% slew margin before routing and, in the list manager, the
survivor register copies. With 0.544 um pins M6 keeps 17% fewer tracks
(the list manager's global route resource on M6 141,414 against 171,391
in run 35), and both global routes took far more iterations than before
(runs 34 and 35: 9 and 13).

Run 47 (list manager) read -33.47 ps of setup after its clock tree
(run 35: -47.8 ps). Its global route ended its iterations with 39
overflows and went on, and its estimate then read -581.3 ps before
repair and -101.4 ps after it, on 588 endpoints, worst
``u_chunk_track/chunk_bits[141]``, where the setup repair made no further
progress:

.. code-block:: text

   [WARNING GRT-0230] Congestion iterations cannot increase overflow, reached the maximum ...
   Total          1950189        987273           50.62%             3 /  2 / 39
   worst slack max -581.33
   ... | -101.364 |    -6886.1 |     -160.3 |    588 | u_chunk_track/chunk_bits\[141\]$_

The run was stopped, and the list manager was started again as run 50
with 0.288 um pins, since the top's drop at the list manager stays under
0.8% with either width (section 3).

Run 50 (list manager, 0.288 um pins) reached its clock tree with the
figures of run 47, and its global route also passed 100 extra
iterations, where run 35 needed 13 with the same M6. The wider pins are
therefore not the only cause of the list manager's congestion; the
survivor copies change its netlist and placement, and the global route
now goes on past its iterations (``-allow_congestion``). The cause was
not found in this pass.

Run 48 (slice) reached its clock tree at -7.78 ps of setup and -8.71 ps
of hold, the figures of runs 33 and 34. Its global route passed 160
extra iterations without clearing the overflow, and was then ended by
mistake together with run 47 (both had been started from one shell),
and started again from its clock tree database.

Both global routes were stopped after 100 and 270 extra iterations. A trial
route with no congestion iterations on the slice's tree read 2,773
overflows with 0.10 of M6 held back, against 3,542 at 0.25, and M6 then
offers the slice's global route the 82,448 tracks it had in run 34
(82,397). The partitions' global route now holds back 0.10 of M6, and
runs 48 and 50 went on from their clock trees with it. Both routes then cleared their overflow, the list manager's after 30
extra iterations and the slice's after 59, and both stages ended before
landing:

.. code-block:: text

   global route, after repair       setup      TNS        hold      overflow
   slice, run 48                    -3.34 ps   -3.3 ps    -17.80 ps  0
   slice, run 34                    +1.9 ps               -13.1 ps   0
   list manager, run 50             -14.53 ps  -71.1 ps   -4.67 ps   0
   list manager, run 35             -6.4 ps               -7.5 ps    0

Their detailed routes had started at landing; the ECO passes, finish and
views follow, and the top is built on their views after them.
