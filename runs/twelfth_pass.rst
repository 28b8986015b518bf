.. ============================================================================
.. twelfth_pass.rst
.. Twelfth pass, repairs after the RTL freeze and the rebuild
.. ============================================================================

=====================================
Twelfth Routing Pass
=====================================

1. Changes and the rebuild
==========================

Two faults seen at the decoder's ports changed the RTL after the freeze
(Design Review Findings, A14 and A15): the MBIST sequencer now takes a
test's fault with the grant of its start, and the list manager holds
``desc_ready`` low for a header while 255 refused descriptors wait for
their codewords. The top's register inputs are now timed on ``reg_clk``
(section 4), and the partitions' timing views gain a minimum view
(section 5). The build folder was empty at the start of this pass, so
every level was built again from its synthesis on a new machine (a
2.0 GHz Xeon, 15 cores).

The slice's RTL is unchanged, and its run 67 repeats run 59 through the
detailed route on this machine, about 2.3 times slower:

.. code-block:: text

   slice                 run 59                               run 67
   global route          11 extra iterations, 286 s           11 extra iterations, 690 s
                         +2.98 / 0 / +3.03 ps after repair    +2.98 / 0 / +3.03 ps after repair
   detailed route        0 at iteration 21, 2,491 s           0 at iteration 21, 5,717 s
   ECO pass 1            1,509 s                              3,193 s, one retry for DRT-1231 on
                                                              survivor_q[90]/SE (net3560)

The ECO's retry rule changed after run 59 (runs/eleventh_pass.rst), so
the ECO passes and everything after them are run 67's own. Its second
pass started at -26.11 ps (TNS -517.9 ps, 57 endpoints on the bank and
channel operand registers) on the first pass's extraction and repaired
them, and its third started at -15.61 ps on one endpoint. The slice's
synthesis, run again on the changed RTL, gave a netlist identical to the
one laid out.

.. code-block:: text

   slice                 run 59                     run 67
   ECO passes            1,509 / 1,086 / 1,047 s    3,193 / 2,446 / 2,882 s
   finish                +10.3 / +2.2 ps            +10.7 / +2.1 ps (setup / hold)
                         24,248 cells, 57.19%       24,249 cells, 57.19%, 0 router violations
   sign-off              SIGNOFF PASS, 28 groups    SIGNOFF PASS, 28 groups, 1,595 s at 6 jobs
                         setup +6.8 ps at SS        setup +8.2 ps at SS, hold +8.0 ps at FF
                         IR 0.50% / 0.88%           IR 0.50% / 0.88%, port skew 19.6 ps at SS

The sign-off run's bench, gate-level simulation and mutants used the
changed testbench (runs chaining ``mixed,refuse_lead`` and
``mbist_busy,mbist_hold``): bench 15 of 15, gatesim 24 of 24, mutants
2 of 2 items.

2. List manager global route (run 68)
=====================================

The list manager was synthesized again with the flow-controlled discard
count. Its first global route at run 62's settings ended after 63 extra
iterations with 55 overflows, all in its south-west corner:

.. code-block:: text

   [WARNING GRT-0230] Congestion iterations cannot increase overflow, reached the maximum number of times the total overflow can be increased.
   M3              556267        401805           72.23%             0 /  3 / 21
   M5              416632        207174           49.73%             0 /  3 / 33
   Total          2006149        991146           49.41%             1 /  6 / 55

Every overflow lay at x 30 to 61 um and y 0 to 10 um, where the south
edge's pins over the three macros (592 pins from x 2 to 83 um, the
macros up to x 38 um) leave past the node list's pin edge; the nets named
were ``surv_data`` and ``bits_data`` pins, ``u_output`` and its clock
tree. The route's repair then could not mend hold on
``u_node_list/u_collar/mismatch[1]/SI`` (-31.4 ps in func and shift, 0.0
to +18.3 ps at the clock tree stage), whose capture clock had taken a
detour through the corner, and the stage stopped after 4,667 s, on
GRT-0116 in the incremental route after the repair, which does not take
the main route's ``-allow_congestion``.

A region adjustment over the corner was tried next, to hold back 0.10
there instead of 0.25. The router's region adjustment only holds back
more: over the macros, whose M3 and M4 capacity is 0, it underflowed
(GRT-0113, M3 derated by -385%), and the run was stopped. The list
manager's routing stages now hold back 0.20 of each layer (the placer's
trial route keeps 0.25):

.. code-block:: text

   list manager          first route (0.25)            run 68 (0.20)
   overflow              55 after 63 extra iterations  0 after 42 extra iterations
   before repair         -262.8 / -42.0 ps             -150.7 / -56.3 ps (setup / hold)
   first repair round    hold -31.4 ps left on one     setup +10.0 ps, hold 0 left in func
                         SI pin                        and shift; incremental route clean
   second repair round   not reached                   -180.3 / -38.6 ps before it; 448 hold
                                                       buffers (u_output, u_chunk_track,
                                                       u_candidates)
   incremental route     stopped, GRT-0116             congested; stopped, GRT-0116 (killed
                                                       after 9,400 s)

The second round's incremental route did not clear its overflow. A copy of
the stage that let the incremental routes allow congestion, as the main
route does, ended its route with GRT-0115 and then stopped on EST-0005,
since the router leaves no routes to estimate parasitics from when it ends
congested; that change was taken back. Run 68 therefore has no global
route database. The stage's last congestion report held 161 of its 195
overflowing gcells in the same corner (x 30 to 60 um, y 0 to 10 um), the
rest at the east edge (x 80 to 99 um, y 30 to 40 and 120 to 140 um).

Run 70 gives the channel east of the node list (x 38.0 to 62.1 um, y 1.1
to 12.0 um) a partial placement blockage of 40%, so that fewer cells
stand where the pins' wires leave, and keeps 0.20 held back. It was
started from the macro stage at the end of this pass, and its result was
not read.

3. Top trial on placed views (run 69)
=====================================

A trial of the top on the partitions' views from their placed databases
stopped at its clock tree stage, with or without the minimum views:

.. code-block:: text

   Clock clk
   13822.34 source latency u_mbist_sequencer/mbist_cmd[5]$_SDFF_PN0_/CLK ^
   -1098.58 target latency u_slice0/clk ^
   [ERROR RSZ-0060] Max buffer count reached.

A placed view carries the partition's unbuffered clock net as the
capacitance of its ``clk`` pin (1,152.8 fF on the slice against 14.3 fF
from its global route), and the clock tree builder answered with about
800 delay buffers. Trials of the top need views from a partition's clock
tree stage or later.

4. Register inputs on ``reg_clk``
=================================

The crossing check takes an input as asynchronous when it has no input
delay, a false path or a maximum delay, so ``reg_write``, ``reg_addr``
and ``reg_wdata``, bounded by a maximum delay of 1,111 ps, could only be
listed as scheme other. The constraints tried, on the synthesized top
with the partitions' placed views:

.. code-block:: text

   input delay on reg_clk, clock-level bounds kept       crossings 16 of 16 (qualified, 41 crossings)
   as above with set_max_delay 5111 on the pins          crossings fail: "takes reg_addr with no select ... out of asynchronous"
   clock-level set_max_delay 5111 from reg_clk           sdc fails: set_max_delay 5.111 (at most 1.111)
   setup multicycle 6, hold multicycle 5                 crossings, constrained, exceptions, sdc pass
   setup multicycle 6, set_min_delay 0 (adopted)         crossings 16 of 16, constrained 33 of 33, exceptions, sdc pass

A hold multicycle between two asynchronous clocks depends on the edge
pair that the timer picks, so the hold check is stated as a minimum delay
of 0 from the pin instead (the trial of section 3 read -13.5 ns of hold on
``u_register_port/access_wdata[5]`` with the multicycle, but on its broken
clock tree). The reg_clk to clk bounds now start at reg_clk registers. The interval
that the multicycle assumes is measured by ``check-register-hold`` on the
RTL (14,000 accesses over seven seeds and clk periods): at least 9.71 clk
periods against 6; its fault mode fails.

5. Minimum views
================

On the synthesized top with the partitions' placed views, the minimum
view lowered the hold arrival at ``u_slice1/xbar_src_lane0[5]`` from
303.2 ps to 154.6 ps at FF, and left the setup path unchanged (slack
629.1 ps both ways). The slice's view from its global route lowers its
657 outputs by up to 367.8 ps. The top's effect on flat hold is not yet
measured.

6. Not run
==========

The list manager's detailed route, ECO passes and sign-off, the top,
flat timing, the own checks on routed netlists and ``make handoff`` were
not run in this pass.

The four-state check was run on the synthesized netlists of the three
levels (``make -f scripts/checks.mk check-fourstate``, the default stage):
it fails, with ``dec_valid``, ``dec_last``, ``dec_error`` and
``dec_crc_ok`` unknown in 3,015 of 3,210 samples from 115.5 ns, before
any output beat, so no beat was judged. The same happened with the
testbench and macro models before this pass's changes on these netlists.
The cause was not traced; run 44's routed netlists had passed the check
in its earlier form. The top's
trial on views from the partitions' global routes, which would show what
the minimum views do to its repair, was not run.
