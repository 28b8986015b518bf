.. ============================================================================
.. seventh_pass.rst
.. Seventh routing pass, input slopes in the partition views
.. ============================================================================

=====================================
Seventh Routing Pass
=====================================

1. Input slopes in the views
============================

Flat timing on run 43 read -86.95 ps in func at SS, where the top's own
timing on the partition views read the same path with 324.6 ps to spare
(Sixth Routing Pass, section 9). Each view was written by
``write_timing_model`` with no slope at the input ports, so every setup and
hold value held for a slope of zero, and no input pin carried a slew
limit. Read on run 43's final layout and SPEF with a 200 ps limit on the
partitions' data inputs, the top had 1,943 input pins over it:

.. code-block:: text

   u_list_manager   794      u_slice0   219      u_slice1   346
   u_slice2         224      u_slice3   337
   worst            u_slice3/surv_data[88]   746.2 ps

To find how much an input slope costs inside a partition, each
partition's finished layout was timed alone at SS and FF with
``set_input_transition`` on every data input and no driving cell. The
worst setup slack of the paths from the inputs, against the partition's
own budget, reads:

.. code-block:: text

   slope (ps)                  0       30      60      100     150     200     300
   path_slice     setup SS   -5.1    -13.6   -23.9   -39.0   -58.7   -75.5   -107.7
   list_manager   setup SS  +10.0     +1.4    -9.0   -24.2   -43.9   -60.7    -93.5
   path_slice     hold FF    +0.9     +8.6   +14.3   +17.9   +21.2   +23.2    +26.6
   list_manager   hold FF    -7.9     -2.9    +1.0    +6.0    +8.8   +10.4    +13.7

Setup loses about a third of each ps of slope and hold gains, so a model
at zero slope is optimistic for setup by up to about 250 ps at the slopes
that run 43 left. The views stage now writes five models, at 10, 50, 100,
150 and 200 ps on every data input, checks that they differ only in their
numbers, and merges them into one view whose setup and hold values are
tables over the constrained pin's transition. Every data input carries a
max_transition of 200 ps. For ``u_slice1/surv_data[88]``, for example, the
setup value rises from 33.6 ps at 10 ps to 100.4 ps at 200 ps, where the
old view gave 40.7 ps at any slope.

2. Where the flat path differs
==============================

The flat path of run 43 is not one that the new views show. With them,
the top reads that pin at a slope of 234.5 ps and a setup value of
109.9 ps. Flat timing reads 1,011.6 ps at the slice's first cell:

.. code-block:: text

   top on the views     u_list_manager/surv_data[250]   72.2 fF   189.1 ps
                        u_slice1/surv_data[88]                    234.5 ps   +50.4 ps
   flat                 u_list_manager/place5337/Y      72.1 fF    41.1 ps
                        u_slice1/hold4540/A                     1,011.6 ps  +338.8 ps

Of that net's 72 fF, 46 fF is wire inside the list manager, between a
BUFx6f that also drives the list manager's own logic and the port. The
view gives that wire to the output pin as capacitance and keeps its
resistance inside the output's delay table, so the top sees neither the
wire's resistance in series with its own 3.4 kOhm nor the slope at the
far end. Of the list manager's 960 outputs, 567 carry over 10 fF of such
wire and 219 over 20 fF (the largest 56.6 fF on ``cmd_word[40]``). The
slice's outputs carry at most 5.7 fF. A top repair cannot shorten that
wire. The list manager needs its outputs driven from next to their pins.

3. Run 44
=========

Run 44 is the top built again from its floorplan on the new views, with
the partitions of runs 34 and 35 and every other setting of run 43. With
a slew limit at the partitions' inputs, the top's repair now buffers the
long nets between the partitions. Its placement and global route read:

.. code-block:: text

   global placement, timing-driven repair   2,834 buffers in 1,394 nets (1,358 slew
                                            violations, 322 long wires), then 400 in 283
   placement repair                         370 buffers in 109 nets, 16,570 cells
   clock tree and repair                    setup +13.2 ps, hold +2.5 ps (placement estimate)
   global route                             12 extra iterations, overflow 0, 18,036 cells
                                            setup -48.1 ps before repair, +0.2 ps after;
                                            hold -17.7 ps before, +3.1 ps after
   detailed route                           0 violations after 8 passes, 5,118 s
                                            (9,633, 1,919, 1,366, 57, 8, 8, 1, 1, 0)

The ECO, on the extraction of the routed database, started at setup
+5.05 ps and hold -2.45 ps (run 43: -7.1 and -9.6 after its pass). It added
49 port buffers, sized 5 of 6 slew drivers, added one hold buffer and
resized 2 cells for setup, 76 cells new or resized in all, and routed 153
nets again in four passes (539, 87, 81, 0) without DRT-1231, in 3,960 s.
The finished layout reads:

.. code-block:: text

   final_report.txt    setup +14.2 ps, hold +2.4 ps, 0 violations,
                       18,105 cells, 58.17%
   worst setup         u_output_buffer/entry[0][3] D
   worst hold (FF)     u_crossbar/source_lane[1][259] SI

4. Flat timing on run 44
========================

Flat timing on run 44's routed netlists and parasitics with the
partitions of runs 34 and 35 (``make -f scripts/checks.mk flat-timing``,
every net annotated) reads:

.. code-block:: text

   mode      corner   setup                        hold
   func      SS       -32.52 ps (TNS -899.1 ps)    -9.37 ps (TNS -21.8 ps)
   func      FF       +282.8 ps                    -5.79 ps (TNS -93.0 ps)
   shift     SS, FF   +368.5 ps, +675.4 ps         -5.86 ps, -4.86 ps
   capture   SS, FF   as func                      as func
   mbist     SS, FF   as func                      as func

Run 43 read -86.95 ps in func at SS. The worst setup paths are now the
list manager's own, from ``u_core/u_sorter/survive[1]`` to the pointer
tables (-32.5 ps, as in its run 35), and no path across a partition edge
misses setup. The worst path of each group of partition pins, read with
the same netlists in func at SS, is:

.. code-block:: text

   pins crossed                      setup (ps)   hold (ps)
   u_slice*/surv_*                   +159.4       +184.8
   u_slice*/cmd_*                    +81.7        +366.1
   u_slice*/chan_*                   +131.9       +304.6
   u_list_manager/cand_*             +199.6       +194.9
   u_list_manager/bits_*             +318.8       +223.6
   u_slice*/xbar_src_*               +340.0       -7.13
   u_slice*/xbar_dst_*               +291.2       +214.4

The sort and prune loop's two spine crossings, candidates to the list
manager and survivors back to the slices, hold with 199.6 ps and 159.4 ps
to spare, and the bank read's lanes and operands with 340.0 ps and
291.2 ps. At FF the same groups read at least +466 ps of setup, and hold
at least +64.9 ps but on the lanes (-3.56 ps).

The hold misses are a few ps each: ``scan_in[54]`` to
``u_crossbar/destination[832]`` SI (-9.37 ps at SS), the slice lane output
``u_slice0/forward_data[124]`` to ``u_crossbar/source_lane[0][252]``
(-7.13 ps at SS), ``dec_ready`` to ``u_output_buffer/entry[1][62]``
(-5.79 ps at FF, -5.86 ps in shift at SS), and paths inside
``u_slice2``'s special-node units (-5.58 ps at FF, where run 43 read
-10.25 ps). The shift mode met hold in run 43. The top's port delays
refer to the register nearest the clock's mean arrival. In flat timing
that mean is taken over every register of the hierarchy, and the
reference is a flop in ``u_slice1`` at 507.7 ps, where the top's own
timing on the views takes only its own registers. Its port paths therefore read
differently flat, and sign-off on the views met hold on them (+7.9 ps at
SS). The lane path from ``u_slice0`` is a partition crossing on which both
clocks are the tree's own and is a real miss.

5. Trial: list manager output buffers
=====================================

The list manager places no port buffers, since with a buffer on each of
its 2,748 ports its global route stalled (run 27). Its output ports are
then driven from wherever their logic was placed. On run 35's layout the
driver of an output stands a median 57.8 um from its pin (Manhattan
distance between centres), 90% within 91.7 um and the farthest 212.4 um,
and 665 of 960 are over 30 um away.

A trial in a separate build folder took the list manager from synthesis
through global route with ``buffer_ports -outputs`` in its placement stage
and no other change. The 960 BUFx2 buffers stood a median 3.6 um from
their pins, none over 15.2 um, and the clock tree stage read as run 35's
(setup -45.8 ps against -47.8 ps, hold -22.6 ps both). The global route
needed 25 extra iterations to clear its overflow (run 35: 13), and its
repair ended at setup -240.8 ps and hold -26.7 ps against run 35's
-6.4 ps and -7.5 ps at the same stage. A new global route of the trial's
database in a scratch session read -506.9 ps, on
``cand_data[785]``, an input net of 53.3 fF to its hold delay cell, so the
buffered edges push other nets round them. The trial was not taken
further, and the flow is unchanged.

6. Top sign-off on run 44
=========================

The full sign-off run of the top on run 44's layout
(``signoff run signoff/polar_decoder.toml -j 8 --record``, 6,047 s for its
longest group, the rule deck) gave the following. The partitions are timed
by their new views.

.. code-block:: text

   PASS  lock, size, structure, design, equiv, bench, gatesim, placement,
         coverage, grid, crossings, rtl, macros, power, parasitics,
         corners, constrained, exceptions, sdc, mutants, routing, lvs,
         drc, goals
   FAIL  slack        every timing item passes (setup +29.2 ps at SS,
                      hold +7.9 ps at SS and +2.4 ps at FF); the group
                      failed only on its pending row, which no longer
                      held a miss
   OPEN  electrical   611 partition input pins over the 200 ps limit at
                      SS (454 at TT, 413 at FF), worst u_slice3/chan_data[90]
                      at 0.445 ns; 214 ports meet a partition pin with no
                      buffer between
   OPEN  clocks       port skew 56.3 ps at SS (55.6 ps allowed) on 7 of 273
                      port registers, u_output_buffer/entry[0][26] at
                      0.673 ns against a mean of 0.617 ns; clock pin slew
                      82.8 ps at TT (60 ps allowed) on 37 output buffer pins
   OPEN  ir           VDD 4.21% at u_slice3 (204.0, 37.1), VSS 4.45% at
                      u_slice1 (204.0, 294.3), against 2%
   OPEN  levels       the partitions are not signed off

   SIGNOFF FAIL polar_decoder: 24 passed

The top's setup and hold now pass at sign-off for the first time (run 43:
-6.2 ps and -9.6 ps), and the pending row for them was removed after the
run. The slack group alone, run again without that row
(``signoff run signoff/polar_decoder.toml --only slack``, 460 s), passed
72 of 72 items. The slew item is new: the views now carry a limit at every data
input, and the sign-off reads it. Of the 611 pins, 549 are on the
broadcast branch nets (417 ``chan_data``, 132 ``cmd_word``), where one
BUFx8 repeater drives both slices of a row, and 43 are the list
manager's ``surv_data`` into the west slices. The own checks on run 44's
netlists pass but the partitions' utilization (scan shift of all 60
chains, 21,577 flops; MBIST with each of 23 planted faults; four-state
reset; chain and collar map; scan ports; SLVT at 0.0% of 178,396 cells;
the top's floorplan check).

7. Next run and what was not run
================================

Run 44 is the top's best routed database. Its sign-off points to these
changes. Run 45 takes up the first (section 8), and the others were not
tried in this pass:

- The list manager's broadcast branch nets are marked do-not-touch, so
  that the resizer keeps their repeaters, and the repair cannot buffer
  them. One repeater feeds both slices of a row over about 140 um each
  way (``broadcast_lower_117``, 50.5 fF), and 549 of the 611 slice pins
  over the 200 ps limit are on these nets (417 ``chan_data``, 132
  ``cmd_word``). Freeing the branch nets after global placement lets the
  repair buffer them.
- The list manager's outputs are driven from up to 212 um inside it.
  Buffers at its output pins shortened that to at most 15 um, but cost
  its global route 12 more iterations and setup at every stage after, so
  they need room at the pin edges (section 5) before they can be used.
- The port registers of the output buffer sit 56.3 ps from the mean
  (55.6 ps allowed, 7 of 273) and 37 clock pins there read 82.8 ps at TT
  (60 ps allowed).
- Flat hold misses by up to 9.4 ps at SS on a scan input, a slice lane
  and ``dec_ready`` paths of the top, and by 5.6 ps inside ``u_slice2``.
- Rows in the west die margin for the LLR and descriptor port buffers,
  and a power grid change for the IR drop, as in the Sixth Routing Pass.

The partitions were not run again in this pass. Their figures are those
of runs 34 and 35, and their views were written again from those
layouts. Only one ECO pass was run on the top.

8. Run 45 to detailed route
===========================

Run 45 frees the broadcast branch nets in the placement stage, after the
timing-driven global placement that must not remove their repeaters, and
keeps every other setting of run 44. The placement repair found 429 slew
violations (run 44: 109) and put 760 buffers on them (run 44: 370), and
the global route reads:

.. code-block:: text

   global route      15 extra iterations (run 44: 12), overflow 0, 18,437 cells
                     setup -47.0 ps before repair, +3.7 ps after
                     hold -12.2 ps before repair, +1.3 ps after

Read on placement estimates, the partition inputs over the 200 ps limit
fall from 609 on run 44's final layout to 43 on run 45's global route
database, 38 of them the list manager's ``surv_data`` into the west
slices and four the broadcast repeaters' own inputs. Its detailed route
ended with 0 violations after seven passes in 6,341 s (9,837, 1,876,
1,595, 40, 4, 4, 0; run 44: 5,118 s). Its ECO was started at the end of
this pass and did not finish. Its finish, flat timing and sign-off were
not run, and no figure in sections 3 to 6 comes from it.

