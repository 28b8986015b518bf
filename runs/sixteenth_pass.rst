.. ============================================================================
.. sixteenth_pass.rst
.. Sixteenth pass, port registers held to the mean clock arrival
.. ============================================================================

=====================================
Sixteenth Routing Pass
=====================================

1. Port registers against the mean arrival of all registers
===========================================================

Sign-off's clocks check holds each register at a port within 5% of the
period (55.6 ps at ASAP7) of the mean clock arrival of all the level's
registers, hard blocks left out, each latency read midway between early
and late ('signoff help checks', clocks). The top's clock tree stage had
a step of its own for the port registers: it gave the early ones extra
clock buffers until they stood within 20 ps of the mean arrival of the
port registers alone, found from the ports ``llr_*``, ``desc_*`` and
``dec_*`` and read as ``arrival_max_rise``. It held the port registers
together, but not near the mean that sign-off measures against, which
the top's other registers set, and the output buffer's leaves near the
east edge come out of the tree builder ahead of it. How far ahead
depended on the rest of the tree: run 78 read 45.6 ps at sign-off, and a
``make signoff`` of the same commit from a clean checkout on other
machines 82.4 ps at SS (243 of 314 port registers over).

The flow does not repeat a layout bit for bit past the detailed route:
the slice of this pass (run 79) gave the figures of run 76 through the
reading of its second ECO pass, but its third pass read +8.33 ps of setup
where run 76's had read +7.81 ps, and it finished with one cell fewer. A
figure that holds only on one such layout is not a property of the flow.

``flow/common/port_clocks.tcl`` now finds the port registers as the
clocks check describes them (the registers that a data input reaches and
those that start a path to an output with an output delay, under the
level's func constraints) and takes every register's latency from the
SDC helper that ``at_mean_arrival`` uses, at the SS corner. A level that
sets ``port_clock_window`` (the top: 15 ps) gives each clock net whose
port registers arrive more than the window ahead of the mean one more
BUFx4f clock buffer among them, a round at a time, up to 12 rounds: in
the clock tree stage on the placement estimate, and again in the global
route stage on the global route's estimate, with an incremental route
each round. Late port registers are counted and left alone. The ECO
passes print the offsets on their extraction, and the finish stage writes
them to ``final_port_clocks.rpt``. The buffers are put in by editing the
database, as the partition input buffers are: the resizer's
``insert_buffer`` stopped the top's global route stage with EST-0104
(inconsistent parasitics state) at its first clock net.

The old step was run once more, from commit ``ea202b7``, on the placed
top of this pass (``build/polar_decoder_old``, not a flow stage), and the
new report read on its tree:

.. code-block:: text

   tree stage           port registers (clk, 314) against the mean at SS
   old step (ea202b7)   mean 734.9 ps, worst u_output_buffer/occupied[2]
                        at -71.3 ps, 267 more than 15 ps early
   new step (run 81)    before: -76.7 to +10.9 ps around 739.0 ps;
                        after 4 rounds and 75 buffers: -12.3 to +5.3 ps
                        around 744.6 ps, none beyond 15 ps

The 34 port registers on ``reg_clk`` stood within 1 ps of their mean
throughout.

2. Partitions rebuilt (runs 79 and 80)
======================================

The build folder was empty at the start of the pass. Both partitions were
built again from the committed files with the commands of ``make
signoff``: ``make path_slice-final CPUS=0-6`` and ``make
list_manager-final CPUS=7-14`` side by side (the list manager's sessions
were widened to processors 0 to 14 once the slice had finished). The new
step does not touch them.

.. code-block:: text

   stage            slice, run 79               list manager, run 80
   global route     +2.98 / +3.03 ps (run 76)   -21.74 / -1.83 ps (run 77)
   detailed route   0 violations, 2,703 s        0 violations, 4,498 s
   ECO pass 1       +0.70 / -0.20 ps, as 76      -24.88 / -4.78 ps, as 77
   ECO pass 2       -9.51 / -11.75 ps, as 76     -32.96 / -0.80 ps, as 77
   ECO pass 3       +8.33 / +4.62 ps, 2 hold     +0.01 / +0.87 ps, as 77
                    buffers (76: +7.81, 3)
   finish           +11.1 / +4.2 ps, 24,197      +1.8 / +7.4 ps, 64,546
                    cells, 57.12%                cells, 59.62%, as 77

``signoff run signoff/path_slice.toml -j 5 --record`` on run 79: SIGNOFF
PASS, 28 groups passing, its last group ending at 888 s. Setup +10.8 ps
at SS, hold +3.8 ps at FF, IR drop VDD 0.50% and VSS 0.88%, port skew
19.6 ps at SS (0 of 1,141 port registers over).

``signoff run signoff/list_manager.toml -j 8 --record`` on run 80 (beside
the top's run): SIGNOFF PASS, 28 groups passing, its last group ending at
2,129 s. Setup +1.1 ps at SS, hold +7.2 ps at FF, IR drop VDD 0.44% and
VSS 0.54%, port skew 23.1 ps at SS (0 of 2,738 port registers over),
clock-pin slew 54.3 ps at TT: the figures of run 77.

``runs/signoff.csv`` holds the recorded figures of both.

3. Top on the final views of runs 79 and 80 (run 81)
====================================================

``make polar_decoder-final TOP_DEPS= CPUS=0-14``, started once the list
manager's views were written. Its first global route stopped with
EST-0104 at the first clock buffer that ``insert_buffer`` was to put in;
with the buffers put in by editing the database the tree stage gave the
same tree, and the stages went on:

.. code-block:: text

   stage              top, run 81
   clock tree         port registers -76.7 to +10.9 ps around the mean at
                      SS; 4 rounds, 75 clock buffers, then -12.3 to +5.3
                      ps; setup +30.98 ps, hold +2.15 ps; 141 s
   global route       port registers -14.9 to +3.7 ps, none beyond the
                      window, so no round; +25.49 / +3.01 ps after repair,
                      426 s
   detailed route     0 violations, 1,855 s at 14 threads
   ECO pass           reference u_crossbar/source_lane[0][504] for clk on
                      the extraction; port registers -23.5 ps at worst
                      (160 beyond 15 ps, none beyond 55.6 ps); read
                      +40.56 / -4.47 ps, 92 hold buffers, 243 nets routed
                      again, 0 violations, 1,335 s, no retry
   finish             +40.5 / +7.9 ps, 0 violations, 20,170 cells, 58.50%,
                      99 s; port registers at worst -23.3 ps
                      (u_output_buffer/entry[2][23]) around 724.2 ps at SS
                      (final_port_clocks.rpt)
   GDS                merged with the partitions' GDS, 29 s

The routed tree moved the output buffer's registers about 10 ps further
ahead of the mean than the global route's estimate had put them. The
global route stage added no buffer, so its incremental rounds did not run
on this layout.

4. Top sign-off (run 81)
========================

``taskset -c 0-14 signoff run signoff/polar_decoder.toml -j 12 --record``
on run 81, beside the own checks of section 5: SIGNOFF PASS, 29 groups passing,
its last group (drc) ending at 2,705 s. The port skew items that failed
on the clean build of ``ea202b7`` read:

.. code-block:: text

   item (func, capture and mbist)  figure                       limit
   port_skew SS clk                23.3 ps, 0 of 314 over       55.6 ps
                                   u_output_buffer/entry[2][23]
                                   at 700.9 ps, mean 724.2 ps
   port_skew TT clk                12.1 ps, 0 of 314 over       55.6 ps
   port_skew FF clk                6.5 ps, 0 of 314 over        55.6 ps
   port_skew SS reg_clk            1.1 ps, 0 of 34 over         500 ps
   port_skew shift SS clk          55.6 ps, 0 of 325 over       500 ps
                                   (u_crossbar/destination[303])

The report's mean of 724.2 ps and worst register are those of the finish
stage's ``final_port_clocks.rpt``. The other figures: setup +40.8 ps at
SS (``dec_ready`` to u_output_buffer/entry[2][32]), hold +8.0 ps at FF
(u_crossbar/source_lane[0][44] to source_lane[0][231], scan input), IR
drop VDD 1.90% at (168.0, 261.1) um and VSS 1.22%, fed at the bumps' 336
and 392 points; clock-pin slew 30.2 ps at TT; worst pin slew 318.7 ps at
SS (place13094/A, against 320 ps); crossings 14 of 14; bench 16 of 16,
gatesim 24 of 24, mutants 2 of 2 (survivor 106 in the list manager's
path state, within the limit); power 184.84 mW. ``runs/signoff.csv`` holds its
recorded figures.

With runs 79 and 80 this gives SIGNOFF PASS at every level on the
current RTL, from layouts built from an empty build folder with the
commands of ``make signoff``.

5. Flat timing and own checks on the routed netlists (runs 79 to 81)
====================================================================

``make flat-timing CHECK_STAGE=final FLAT_JOBS=2``
on the routed netlists and SPEF of runs 79, 80 and 81, beside the top's
sign-off:

.. code-block:: text

   mode/corner    setup WNS    hold WNS    unconstrained endpoints
   func SS        +9.71 ps     +13.84 ps   0
   func FF        +273.60 ps   +7.94 ps    0
   shift SS       +371.56 ps   +23.78 ps   12,769
   shift FF       +686.62 ps   +8.04 ps    12,769
   capture SS     +9.71 ps     +13.84 ps   5
   capture FF     +273.60 ps   +7.94 ps    5
   mbist SS       +9.71 ps     +13.84 ps   0
   mbist FF       +273.60 ps   +7.94 ps    0

All 8 sessions pass, with no TNS, no net without parasitics and no loop.

``check-slvt``: SLVT share 0.0% of 181,504 cells (LVT and RVT only), at
most 0.0% in a level (limit 35%). ``check-scan-shift``: the slice's
8 chains of 2,703 flops, the list manager's 20 chains of 8,002 flops and
the top's 60 chains of 21,609 flops through its ports, length and
inversion as listed. ``check-fourstate``: 6,945 samples of 7 control
outputs, none X or Z, reset values held, 9 output beats of 3 codewords
known and correct. ``check-mbist-netlist``: MBIST_PASS 0x7FFFFF from ones
and random starts, 23 of 23 injected faults each found alone,
MBIST_CYCLES at most 2,574 (limit 8,000). All with ``CHECK_STAGE=final``.

6. make signoff on runs 79 to 81
================================

``make signoff`` at commit ``6700787``, on the build folder of runs 79
to 81, with its default four jobs a sign-off run. Every layout stage of
the three levels found its inputs' content unchanged and was kept, so the
command ran the three sign-off runs and the own checks on the layouts
above:

.. code-block:: text

   step                    result
   path_slice-final        PASS, 11 files present (stages kept)
   list_manager-final      PASS, 11 files present (stages kept)
   polar_decoder-final     PASS, 7 files present (stages kept)
   signoff-path_slice      SIGNOFF PASS, 29 groups (record 17 of 17)
   signoff-list_manager    SIGNOFF PASS, 29 groups (record 17 of 17)
   signoff-polar_decoder   SIGNOFF PASS, 30 groups, last group (drc)
                           at 5,332 s; port skew 23.3 ps at SS
   flat-timing             8 of 8 sessions, setup +9.71 ps, hold +7.94 ps
   check-floorplan         slice 67, list manager 104, top 57 items,
                           0 failed on final.odb
   check-slvt              0.0% of 181,504 cells
   check-map               23 collars, 60 chains, longest 401 flops
   check-scan-shift        60 chains, 21,609 flops
   check-fourstate         6,945 samples, none X or Z
   check-mbist-netlist     23 of 23 faults found alone
   check-scan-ports        60 inputs and 60 outputs as listed
   check-register-hold     least margin 9.71 clk periods against 6
   summary                 PASS make signoff: 15 of 15 steps pass,
                           12,482 s

Without ``--record``, each sign-off run compared its figures with
``runs/signoff.csv`` (the record group), and every figure of the three
levels was within its tolerance of the figures recorded in sections 2
and 4. The top's report gave the same port skew, setup, hold and IR drop
as section 4. The layouts themselves were not rebuilt in this run: the
layout steps from an empty build folder are those of sections 2 and 3.

After this run a comment in the top's settings changed (no setting did);
since it is an input of every top stage, a build folder made before that
change redoes the top's stages.
