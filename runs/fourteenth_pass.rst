.. ============================================================================
.. fourteenth_pass.rst
.. Fourteenth pass, the partitions rebuilt from an empty build folder
.. ============================================================================

=====================================
Fourteenth Routing Pass
=====================================

1. Partitions rebuilt (runs 74 and 75)
======================================

The pass began on a new machine with an empty build folder, so both
partitions were built again from the committed files: the slice with
``make path_slice-final CPUS=0-6`` and the list manager with
``make list_manager-final CPUS=1-14``, side by side. Their inputs are
those of runs 67 and 72. The global routes gave the same figures as
those runs, but the detailed routes and ECO passes did not repeat them
exactly (the slice's second ECO pass started at -25.49 ps, run 67's at
-26.11 ps), so the results are runs of their own. The machine ran the
stages about 1.6 times faster than the one of runs 67 to 73.

.. code-block:: text

   stage              slice, run 74                          list manager, run 75
   clock tree         105 s                                  298 s
   global route       +2.98 / 0 / +3.03 ps after repair,     -21.74 / -193.46 / -1.83 ps after repair,
                      447 s                                  878 s (as run 72)
   detailed route     0 violations at the 21st iteration,    0 violations at the 7th iteration,
                      2,966 s at 8 threads                   3,828 s at 14 threads
   ECO pass 1         read +0.96 / -2.40 ps, 9 buffers,      read -36.72 / -1.95 ps (TNS -1,233.6 ps),
                      409 nets routed again, 425 s; one      550 hold buffers, 1,985 nets routed again,
                      retry for DRT-1231 (net3560),          1,939 s; DRT-1231 on u_output/g_entry[10].
                      1,205 s, 0 violations                  entry_q[55] SI, retry without the wires of
                                                             1,188 nets, 1,781 s, 0 violations
   ECO pass 2         read -25.49 / -2.42 ps (TNS -520.91),  read -17.80 / +3.31 ps on one endpoint,
                      1 hold buffer, 136 nets, 1,577 s       52 nets, 2,058 s
   ECO pass 3         read -19.53 / +2.73 ps on one          read -1.47 / +3.15 ps, 2 hold buffers,
                      endpoint, 10 nets, 1,412 s             26 nets, 1,920 s
   finish             +10.8 / +2.1 ps, 0 violations,         +9.7 / +7.6 ps, 0 violations,
                      24,250 cells, 57.19%                   64,282 cells, 59.47%, 162 s
   views              written                                written, 441 s

The ECO figures are read on each pass's routed extraction before its
repair, setup at SS and hold at FF; the finish figures are the
``final_report.txt`` of each level.

2. Slice sign-off (run 74)
==========================

``signoff run signoff/path_slice.toml -j 6 --record`` on run 74, on six
processors shared with the list manager's ECO passes: SIGNOFF PASS, 28
groups passing (lock, placement, size, grid, structure, design, equiv,
lvs, routing, crossings, parasitics, electrical, corners, slack, macros,
coverage, bench, rtl, power, ir, gatesim, exceptions, clocks,
constrained, sdc, drc, mutants, goals), in 1,083 s. Setup +7.4 ps at SS,
hold +8.0 ps at FF, IR drop VDD 0.50% and VSS 0.88%, port skew 19.6 ps,
bench 15 of 15, gatesim 24 of 24, mutants 2 of 2. ``runs/signoff.csv``
holds its recorded figures.

3. CI
=====

CI in a fresh clone with an empty home (``.ci/run`` at ``1ec2e76``, on
eight processors shared with the two partition runs): 10 passed,
0 failed, in 733 s.

4. List manager sign-off (run 75)
=================================

``signoff run signoff/list_manager.toml -j 8 --record`` on run 75, on
twelve processors shared with the top's flow: SIGNOFF FAIL, 27 groups
passing (lvs, drc, routing, bench, gatesim, ir, clocks and mutants among
them), in 2,036 s. Setup +10.9 ps at SS, IR drop 0.54% and 0.44%. The
slack group passes 68 of 72 items: one endpoint misses hold at FF by
0.038 ps in each of the four modes.

.. code-block:: text

   path                 bits_data[70] to u_chunk_track/chunk_bits[70] (D), hold at FF
   launch               input delay -10.0 ps on the clock arrival of a register at
                        173.6 ps, then hold8615 (HB4xp67), arrival 210.8 ps
   capture              u_chunk_track's gated clock, 198.6 ps, uncertainty 8.0 ps,
                        hold time 4.2 ps, required 210.8 ps
   slack                -0.038 ps, 1 of 16,233 endpoints

The finish stage of run 75 read +7.6 ps of hold. The ports' budgets count
from the register nearest the mean clock arrival over the loaded corners
(``at_mean_arrival`` in the constraints), and the sign-off session
resolved it to u_core/u_candidates/addend_plus[24], at 173.6 ps at FF,
25 ps ahead of the capturing register. A session of the flow's own (SS
and FF loaded) on run 75's finished database, reading the func SDC as the
stages do, right after the database and before any parasitics, chose
cand_data_q[739] and read +5.75 ps of hold at this endpoint; with the
SPEF read and the same SDC read again it chose
u_core/u_sorter/arrival_kind[0][18] and read -1.10 ps. The flow's stages
read the SDC before their parasitics, so their hold repair counts the
port budgets from a register chosen on arrivals without wires. Reading
the SDC again once the parasitics are in, in the ECO and finish stages,
is the mend that this points to; it is not made or run in this pass. The miss is
listed in ``signoff/pending`` (``list_manager:slack:hold/*/FF``); its
mend is an ECO on the routed database.

5. Not run
==========

The top on the final views of runs 74 and 75 was started
(``make polar_decoder-final TOP_DEPS=``): its global route read +24.92 ps
of setup and +3.04 ps of hold after repair (484 s), and its detailed route
was running at the end of the pass; the top is not a run of this record
until it finishes. There is therefore no sign-off of the top on the
current RTL, no flat timing, no scan shift, four-state or MBIST run on
routed netlists and no ``make handoff`` in this pass, and the top's IR
drop with the pad feed, its port skew and its slew were not measured at
sign-off.
