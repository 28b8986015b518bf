.. ============================================================================
.. thirteenth_pass.rst
.. Thirteenth pass, four-state resets and the list manager's route
.. ============================================================================

=====================================
Thirteenth Routing Pass
=====================================

1. Four-state check on the synthesized netlists
===============================================

The four-state check (``make -f scripts/checks.mk check-fourstate``, on
the synthesized netlists of the three levels) failed at the end of the
twelfth pass with the output controls unknown from 115.5 ns. A trace
through the netlists, with every signal of the list manager dumped,
found two roots:

.. code-block:: text

   first unknown   register                                        captured at
   dec_valid       u_core.u_sequencer.end_chunk_valid (and cmd_valid,  98.3 ns, the first edge
                   ut_done, hold[1..3], phase[1])                      after the reset ends
   desc_ready      u_node_builder.position[3], not cleared by the      540.5 ns, the first
   llr_ready       first start                                         node list build

The sequencer's ``remaining`` (32 bits) and ``chunk_mask`` (5 bits) and
the node builder's ``position`` (10 bits) had no reset. The RTL masks
their start values, and a SAT proof on each cone showed the captured
values constant over every value of the unknown registers, but the mapped
gates combine a bit with its own complement (``position[3]`` at start
reduces to ``~p & p``), which a four-state simulation leaves unknown.
Loading only those 47 bits during reset, every other register still
unknown, made the unchanged bench pass with two different seeds.

The reset now clears ``remaining`` and ``chunk_mask``, and the output
stage's ``remaining`` and ``fill``, which lie in the ``dec_valid`` cone.
A reset added to the node builder's start load (``rst || start``) was
synthesized and left the readies unknown from 553.3 ns as before, since
synthesis folded the clear into the next-state logic again. The position
register is therefore a module of its own (``clear_register``), which the
flow's hierarchical synthesis keeps, with ``rst | start`` as its clear
(Design Review Findings, A16).

.. code-block:: text

   four-state check, synthesized netlists     result
   before (twelfth pass)                      FAIL, 17,081 X samples of 3,210, no beat judged
   resets, and rst || start in node builder   FAIL, readies from 553.3 ns, dec_valid from 554.4 ns
   and the position register (committed)      PASS, 6,945 samples, 9 output beats known and correct
   fault mode on the committed netlists       FAIL, 17,370 X samples (as required)

The function run on the new RTL (``signoff run signoff/polar_decoder.toml
--only lock,design,bench,coverage,mutants -j 3``) passed: bench 16 of 16,
coverage 5 of 5, mutants 30 of 30 and 19 of 20 (the known survivor in
``lm_path_state``). The slice's synthesized netlist is unchanged by the
new file.

2. List manager global route (runs 70 and 72)
=============================================

Run 70 (RTL of A15, 0.20 held back, 40% partial placement blockage east
of the node list) routed globally, and was stopped in its detailed route
when the RTL changed:

.. code-block:: text

   list manager          run 68                          run 70
   clock tree                                            4,195 hold buffers; -24.89 / -21.78 ps, 505 s
   first route           0 after 42 extra iterations     0 after 11 extra iterations
   before repair         -150.7 / -56.3 ps               -142.44 / -17.41 ps (setup / hold)
   first repair round    setup +10.0 ps, hold 0 left     219 hold buffers; -10.24 / -11.85 ps
   second repair round   448 hold buffers, then          348 hold buffers; -33.93 / -0.10 ps,
                         congested, GRT-0116             TNS -143.86 ps; incremental route clean
   stage                 stopped after 9,400 s           1,763 s

Run 72 repeats run 70 on the RTL of A16 from its synthesis. Its detailed
route and ECO passes take 14 threads.

.. code-block:: text

   list manager          run 72
   clock tree            4,194 hold buffers; -22.81 / -21.34 ps, 529 s
   first route           0 after 11 extra iterations
   before repair         -37.54 / -15.57 ps (setup / hold)
   first repair round    173 hold buffers; -24.81 / -15.77 ps
   second repair round   537 hold buffers; -21.74 / -1.83 ps, TNS -193.46 ps;
                         incremental route clean, stage 1,409 s
   detailed route        29,473, 6,841, 6,009, 307, 17, 6, 6, 0 violations,
                         6,541 s at 14 threads (peak 26.9 GB)
   ECO pass 1            -36.72 / -1.95 ps (TNS -1,233.6 ps) on the routed
                         extraction; 550 hold buffers at the ECO's 8 ps margin;
                         its route met DRT-1231 on u_output/g_entry[10].entry_q[55]/SI
                         after 2,882 s and was retried without the wires of
                         1,188 nets (running at the end of the pass)

3. Top trials on the list manager's clock tree views (runs 71 and 73)
=====================================================================

Run 71 built the top to its global route on the slice's final views of
run 67 and views of run 70's clock tree database (placement parasitics,
propagated clocks), one corner a session:

.. code-block:: text

   top, run 71           global route
   extra iterations      13, stage 1,232 s at 4 threads
   before repair         -44.21 / -14.94 ps
   after repair          +9.16 / +3.01 ps (setup / hold), 39 hold buffers in the second round

Read on its clock tree and global route databases, the 273 registers on
the paths of ``llr_*``, ``desc_*`` and ``dec_*`` spread from 803.8 to
878.8 ps at SS at the tree and the output buffer's registers stood up to
48.3 ps ahead of the mean at the global route. The tree stage now gives
each leaf net whose port registers arrive more than 20 ps ahead of their
mean one more clock buffer, for up to three rounds. Run 73 repeats run 71
with it:

.. code-block:: text

   port registers at SS, clock tree stage   earliest    latest     mean
   run 71                                   803.8 ps    878.8 ps   854.3 ps
   run 73, after three rounds (13 buffers)  846.5 ps    880.9 ps   866.4 ps

   top global route                         run 71              run 73
   extra iterations                         13, 1,232 s         13, 1,214 s
   after repair (setup / hold)              +9.16 / +3.01 ps    +11.14 / +3.06 ps
   port registers over 30 ps from the mean  output buffer,      none but the rst_n
                                            up to -48.3 ps      synchronizer (+38.6 ps)

These are the flow's own estimates on the global route. Port skew is
judged by sign-off on the routed top, which neither trial reached.

4. Slew and IR drop settings for the top
========================================

The top's ECO now sizes up the driver of every pin over 300 ps, since
sign-off read one pin of run 66 at 322.1 ps that the ECO had read within
320 ps.

The top's sign-off configuration fed each bump at one point on M9. Run 66
read 2.54% on VDD at (168.0, 261.1) um, about 20 um from the nearest VDD
bumps. Each bump is now a pad of 16 um diameter, fed at five points along
the M9 strap of its rail under its centre and at one point on each of the
rail's neighbouring straps under its rim (``scripts/bump_sources.py``,
Integration Notes, section 4.2). The sign-off IR check needs a routed
database, so the new feed has not been analysed.

5. Slice sign-off and CI on the current RTL
===========================================

The slice's layout is unchanged (run 67), but its sign-off bench runs the
whole decoder, so it was signed off again on the current RTL
(``signoff run signoff/path_slice.toml -j 3 --record``): SIGNOFF PASS,
28 groups, setup +8.2 ps at SS, hold +8.0 ps at FF, IR 0.88%, port skew
19.6 ps, bench 15 of 15, gatesim 24 of 24, mutants 2 of 2, the same
figures as its first run.

CI in a fresh clone with an empty home (``.ci/run`` at ``e6c8f88``, on
eight cores shared with the list manager's detailed route): 10 passed,
0 failed, in 1,305 s.

6. Not run
==========

The list manager's ECO passes, finish, views and sign-off, and the top on
its final views, were not reached in this pass, so there is no sign-off
of the list manager or the top on the current RTL, no flat timing, no
scan shift, four-state or MBIST run on routed netlists and no
``make handoff``. The four-state and MBIST netlist checks were run on the
synthesized netlists only. The top's IR drop with the new bump feed, its
port skew and its slew were not measured at sign-off.
