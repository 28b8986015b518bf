.. ============================================================================
.. handoff_views.rst
.. Hand-off views of the decoder against flat timing
.. ============================================================================

=====================================
Hand-off Views
=====================================

1. Design
=========

``make handoff`` writes the decoder's files for chip integration into
``build/handoff`` from the finished databases of all three levels, and
ends with ``make handoff-check``, which times the decoder's LEF and Liberty
as a black box and compares its port slacks with flat timing of the routed
netlists. The trial recorded here read the databases as they stood, with
the top's ``final.odb`` of sha256 2e83fb74acb5 (run 44) and the
partitions' of 8fd3014ad6ad (``path_slice``, run 34) and bcb8e6e8fa97
(``list_manager``, run 35). It was
made twice with the same commands. Between the two, the top's finish
stage ran again on the same routed database and wrote the same
``final.odb`` and ``final.v``, and a SPEF that differs only in its date
line. The second trial's views, SDCs and slacks equal the first's. A third
trial on the same databases wrote the stand-alone SDCs without the sign-off
command's SDC helper (section 8), and sections 3 and 4 give its figures.

.. code-block:: text

   make handoff HANDOFF_DEPS= CPUS=13-14 THREADS=2
   make handoff-check CPUS=13-14 THREADS=2

The third trial ran these commands.

.. code-block:: text

   make handoff-files HANDOFF_DEPS= CPUS=13-14 THREADS=2
   make handoff-check HANDOFF_DEPS= CPUS=13-14 THREADS=2

2. Hand-off files
=================

Every step up to the chain and collar map passed. The files written are
listed below with their sizes.

==========================================  ============  ============================================
File                                        Size (MB)     Made from
==========================================  ============  ============================================
``polar_decoder.gds``                       290.3         top ``final.gds``, copied
``polar_decoder.lef``                       0.12          top ``final.odb``, ``abstract_lef.tcl``
``polar_decoder_{slow,typical,fast}.lib``   0.43 each     top ``final.odb`` and SPEF, partition views
``polar_decoder_hier.v``                    21.2          the three levels' ``final.v``
``polar_decoder_flat.v``                    49.0          yosys ``flatten`` of the hierarchical netlist
``spef/LEVEL.spef``                         78.4, 54.0,   each level's ``final.spef``, top first
                                            154.9
``sdc/polar_decoder_MODE.sdc``              0.010 to      top mode SDCs, inlined, reference pins fixed
                                            0.011
``partitions/``                             13.3 in all   partition views and inlined budget SDCs
==========================================  ============  ============================================

The top's ``final.gds`` already holds ``path_slice`` four times and
``list_manager`` once, with 306,500 and 858,201 shapes of their own, so it
is copied. The three SRAM masters stand in it as empty cells, because the
kit has no layout for them. ASAP7 has one RC rule set, so each level has a
single SPEF. The abstract check reads the LEF back:

.. code-block:: text

   VDD: POWER, 24 straps on M8, 20 straps on M9
   VSS: GROUND, 25 straps on M8, 20 straps on M9
   Obstructions: M1 5, M2 5, M3 5, M4 539, M5 407, M6 1, M7 1
   PASS abstract polar_decoder.lef: 468 signal pins on their planned edges, 2 supply pins on M8 and M9

Each timing view holds 998 setup and hold tables over the input slope and
a clock-to-output arc at each of the 163 outputs. All twelve stand-alone
SDCs loaded without a message, the top's against its ``final.v`` with the
partitions as Liberty cells:

.. code-block:: text

   PASS sdc polar_decoder_func.sdc: 0 messages. Clocks: clk reg_clk; Reference pin of clk: u_crossbar/source_lane[1][509]$_DFF_P_/CLK; ...

The step times of the second trial were these, on two shared cores.

==========================================  ==========
Step                                        Time (s)
==========================================  ==========
GDS check and copy                          16
Abstract                                    40
Timing view at SS, TT, FF                   114, 90, 78
Netlists (concatenation and flatten)        33
SPEF and SDC                                3
SDC loads, top (4)                          26 to 47 each
SDC loads, partitions (8)                   19 to 52 each
Whole ``make handoff`` up to its failure    814
Flat timing, one corner                     540 to 710
==========================================  ==========

The chain and collar map failed, so the manifest was not written. The map
script was being changed while the trials ran, and the first two failed on
different partitions. The third failed as the second did, because the list
manager's ``scan_chains.txt`` is already from its new run while its
``final.v`` is still run 35's:

.. code-block:: text

   write_test_map: /work/main/build/path_slice/final.v: chain 0 has 338 flops and differs from its chain list at flop 0
   write_test_map: /work/main/build/list_manager/final.v: chain 0 has 399 flops and differs from its chain list at flop 0
   write_test_map: no map written
   FAIL handoff: step test_map, see /work/main/build/handoff/logs/test_map.log

3. View check
=============

The view session reads the decoder's LEF and Liberty into OpenROAD,
instantiates the decoder in a wrapper with every port passed straight
through, and reads the
stand-alone func SDC with the clocks propagated. The flat session reads
every level's routed netlist, the top's SPEF and each partition copy's SPEF
by path, the same SDC and the partitions' SRAM derates. Setup is compared
at SS and hold at FF. The worst slack of each port group in the third
trial is listed below, the view's both as read and moved to the flat
reference (section 4).

=====  =====  =====  ============  ============  ==========  ==========  ==========
Group  Check  Ports  View as read  View moved    Flat        Difference  Tolerance
=====  =====  =====  ============  ============  ==========  ==========  ==========
dec    setup  69     -334.9        +70.2         +29.4       +40.8       76.2
desc   setup  67     -49.4         +130.6        +120.6      +10.0       76.2
llr    setup  131    -58.7         +131.6        +121.4      +10.2       76.2
reg    setup  34     +5,651.9      +5,713.4      +5,705.4    +7.9        16.1
scan   setup  120    no path       no path       no path
dec    hold   69     -304.5        +41.6         +13.3       +28.3       49.9
desc   hold   67     -286.6        +35.1         +27.8       +7.3        49.9
llr    hold   131    -289.6        +39.2         +27.6       +11.6       49.9
reg    hold   34     +21.1         +44.5         +42.4       +2.2        13.5
scan   hold   120    -285.2        +47.3         +31.9       +15.3       49.9
=====  =====  =====  ============  ============  ==========  ==========  ==========

All slacks are in ps, and every group passed. The flat sessions read the
same worst slacks as the flat-timing check of these databases in func
(-32.52 ps setup at SS, -5.79 ps hold at FF).

4. Differences and their cause
==============================

The view states every time from the decoder's ``clk`` and ``reg_clk``
pins, while the SDC counts the port budgets from the reference register
that it names. The black box has no registers, so the view session reads a
copy of the SDC without its ``-reference_pin`` options and counts from the
clock pins. As read, the view therefore shows the inputs about 660 ps
better for setup and 570 ps worse for hold than flat timing, and the
outputs the reverse.
OpenSTA takes the reference register's late arrival for setup and its
early arrival for hold, so the check moves each view slack by those
arrivals from the flat session. They are listed below.

======  =======  ===========  ============
Corner  Clock    Late (ps)    Early (ps)
======  =======  ===========  ============
SS      clk      661.55       570.67
SS      reg_clk  61.45        50.22
FF      clk      398.50       346.16
FF      reg_clk  35.00        29.51
======  =======  ===========  ============

What remains is optimistic in the view, by up to 41 ps at SS and 28 ps at
FF for a group's worst port (34 ps at a single port at FF).
``write_timing_model`` writes its delays and checks without the early and
late derates, which flat timing applies to the data path inside the decoder
and, in the other direction, to the clock path to the capturing register.
At ``dec_ready`` the nominal paths give a setup value of -164 ps, close to
the -166.5 ps in the view, and the derated paths in flat timing give
-112 ps. The delay arcs are nominal too (``reg_ack``: 286.9 ps in the
table, 301.6 ps with the 5% derate in the top's own session), so the SDC's
derates must apply to them as to any cell. A scratch run that set the
decoder's instance derate to 1.0 read the outputs up to 54 ps optimistic.

The tolerance on each group is 10% of the late reference arrival of its
clock plus 10 ps. The 10% is the spread between the 0.95 and 1.05 derates
over the clock path inside the decoder, which bounds the effect above
because the data path between a port and its register is shorter than
that clock path (at most 45% of the period, 500 ps, against 662 ps of
latency at SS).
The 10 ps covers the slope and load tables and the port drivers, which
see the Liberty pin capacitance in the view and the routed net in flat
timing.

Single ports can differ more than their groups' worst values. The list
manager's scan outputs read up to 163 ps worse for hold in the view at FF
(``scan_out[49]``), which is pessimistic and was not traced further.

5. Partition views
==================

``abstract_lef.tcl`` and ``timing_view.tcl`` now take their output folder,
the band layers and the supply layers from the environment, and the timing
view reads the hard blocks' views at its corner. With the defaults both
write the partitions' views as before. Run with the changed scripts into a
scratch build folder on the partitions' ``final.odb`` and ``final.spef``,
all eight files were byte-identical to ``build/LEVEL/views``:

.. code-block:: text

   identical path_slice/views/path_slice.lef
   identical path_slice/views/path_slice_slow.lib
   identical path_slice/views/path_slice_typical.lib
   identical path_slice/views/path_slice_fast.lib
   identical list_manager/views/list_manager.lef
   identical list_manager/views/list_manager_slow.lib
   identical list_manager/views/list_manager_typical.lib
   identical list_manager/views/list_manager_fast.lib

6. Own checks on bad inputs
===========================

Each check of the hand-off was run once on a bad input and failed, as
listed below.

======================  ============================================  ===================================================
Check                   Bad input                                     Result
======================  ============================================  ===================================================
``check_gds.py``        four slices expected as three                 ``FAIL gds: path_slice stands 4 times ... not 3``
``check_abstract.py``   supply layers given as M7 and M9              ``FAIL abstract: VDD has shapes on ['M8', 'M9']``
``sdc_messages.py``     func SDC naming ``llr_datum*``                ``[WARNING STA-0366] port 'llr_datum*' not found``
``inline_sdc.py``       ``source $somewhere/file.sdc``                ``cannot resolve``, exit 1
``write_manifest.py``   an entry never written, a file not listed     ``b.txt was not written``, ``c.txt ... not listed``
``write_manifest.py``   an input newer than the file made from it     ``input ... is newer than the file``
``compare_slacks.py``   flat setup of ``llr_data[5]`` set to -300 ps  ``llr setup: ... difference +505.9 ps over 68.7``
``inline_sdc.py``       ``[mean_clock_arrival clk]`` added to the     ``sign-off helper text left at output line 134``
                        list manager's port SDC
``inline_sdc.py``       ``/opt/signoff/sdc.tcl`` named in a comment   ``sign-off helper text left at output line 94``
``load_sdc.tcl``        a reference pin on a register's D pin, in a   ``reference pin ... is not one register clock pin``
                        test netlist
``sdc_references.tcl``  a committed mode SDC, which names no pin      ``path_slice_func.sdc names no reference register``
======================  ============================================  ===================================================

7. Not checked
==============

- The manifest, since the map step failed first. The manifest writer, run
  by hand on the folder, reported only the missing ``test_map.rst``.
- The typical views, and the shift, capture and mbist SDCs beyond loading.
- The ports not compared: ``clk`` and ``reg_clk``, ``scan_en`` and
  ``test_mode`` (held by case analysis, 0 in both sessions), and the
  bounded inputs ``rst_n``, ``reg_rst_n``, ``reg_write``, ``reg_addr`` and
  ``reg_wdata``. Their bound of 1,111 ps ignores clock latency, which the
  view's setup values contain, so the view reads them up to 552 ps
  optimistic (worst 1,129.8 ps against 1,020.8 ps flat at SS).
- The flat session counts the 2,259 drivers without parasitics but does
  not look at their loads. The flat-timing check of the same databases
  found none of them with a load.
- The flat netlist beyond ``hierarchy -check`` and ``flatten`` in yosys,
  and the abstract beyond reading it back. Neither was placed in a
  wrapper layout, routed or checked for DRC.
- Any later database. The top's ``final.*`` were still to be replaced by a
  newer run, which needs the hand-off and its check made again.
- The stand-alone SDCs in the sign-off command, and in any session of the
  block's LEF and Liberty other than the view check.
- The reference registers of the flow's own stages, which read the SDC
  before any parasitics. The second trial's load of the top's func SDC,
  also without parasitics, chose ``u_crossbar/destination[770]$_DFF_P_/CLK``.

8. Stand-alone SDCs without the sign-off helper
===============================================

The second trial's stand-alone SDCs held ``/opt/signoff/sdc.tcl`` written
in, so every session that read them ran the sign-off command's own code to
find the reference registers. The hand-off must not deliver that code. In
the third trial ``scripts/handoff/reference_pins.tcl`` reads each mode SDC
as the flow reads it, in one OpenROAD session for each level, mode and
corner, with the level's ``final.odb`` and ``final.spef`` loaded,
``clock_tree_built`` set and the clocks propagated. The SPEF is read before
the SDC, because the mean arrival is taken while the SDC is read.
``inline_sdc.py`` then drops the line that sources the helper and replaces
each ``[at_mean_arrival CLOCK]`` by the option list found at the slow
corner, under a comment line:

.. code-block:: text

   # Reference: the register at the mean clock arrival of the routed layout, read at the slow corner
   set clk_outside [list -clock clk -reference_pin [get_pins {u_crossbar/source_lane[1][509]$_DFF_P_/CLK}]]

The pin is named through ``get_pins``. A bare name in the option list
(``{-clock clk -reference_pin {PIN}}``) stopped OpenROAD with STA-0130 on a
test netlist, because its ``-reference_pin`` lookup does not find an
instance whose name holds a flattened ``/``. ``inline_sdc.py`` fails if
``at_mean_arrival``, ``mean_clock_arrival`` or ``/opt/signoff`` is left
anywhere in its output, comments included, and none of the twelve SDCs
contains them. ``load_sdc.tcl`` checks that each reference pin is one
register clock pin of the level's netlist.

The register nearest the mean differs by corner at every level, and in the
shift mode also from the other modes. The slow corner's register is kept
because that corner sets the setup budgets, and there it lies within
0.21 ps of the mean. Its distance from the mean at the other corners is
listed below, as the header of each SDC gives it.

=============  ====================  =======  ================================================================  =======  =======
Level          Modes                 Clock    Kept register                                                     TT (ps)  FF (ps)
=============  ====================  =======  ================================================================  =======  =======
polar_decoder  func, capture, mbist  clk      ``u_crossbar/source_lane[1][509]$_DFF_P_/CLK``                    +0.15    +0.28
polar_decoder  shift                 clk      ``u_output_buffer/entry[3][40]$_DFFE_PP_/CLK``                    -0.96    -1.39
polar_decoder  all                   reg_clk  ``u_register_port/reg_rdata[18]$_DFFE_PP_/CLK``                   +0.08    +0.14
path_slice     func, capture, mbist  clk      ``g_path[1].u_special_node/u_sort/later_first_q[1]$_DFF_P_/CLK``  -2.97    -4.74
path_slice     shift                 clk      ``g_path[0].u_fg_array/image[31]$_DFFE_PP_/CLK``                  -0.53    -0.82
list_manager   func, capture, mbist  clk      ``u_core/u_sorter/ahead[73]$_DFF_P_/CLK``                         +1.22    +1.51
list_manager   shift                 clk      ``u_core/u_path_state/position[0][265]$_DFF_P_/CLK``              -0.21    -0.38
=============  ====================  =======  ================================================================  =======  =======

Sign-off reads each corner in a session of its own and counts from that
corner's nearest register, so at TT and FF the stand-alone SDCs count from
a point up to 4.74 ps away from the sign-off's (path slice at FF).

The flat session's reference moved. In the second trial the helper ran in
sta, which has no OpenROAD database in which to find the partitions as
block masters, so it took the mean over the partitions' registers as well
and chose registers in ``u_slice1``. The flow and the sign-off read the top
with the partitions as macros, and the SDCs now carry the register that
they choose. The late arrival of the clk reference at SS moved from
587.24 ps to 661.55 ps, and the flat slacks of the ports moved with it,
while the view as read is unchanged. Both trials are compared below.

=====  =====  ==========  ==========  ================  ================  ===============  ===============
Group  Check  Flat (2nd)  Flat (3rd)  Difference (2nd)  Difference (3rd)  Tolerance (2nd)  Tolerance (3rd)
=====  =====  ==========  ==========  ================  ================  ===============  ===============
dec    setup  +103.7      +29.4       +40.8             +40.8             68.7             76.2
desc   setup  +194.9      +120.6      +9.9              +10.0             68.7             76.2
llr    setup  +195.7      +121.4      +10.2             +10.2             68.7             76.2
reg    setup  +5,705.4    +5,705.4    +7.9              +7.9              16.1             16.1
dec    hold   -5.8        +13.3       +28.3             +28.3             47.6             49.9
desc   hold   +12.1       +27.8       +28.4             +7.3              47.6             49.9
llr    hold   +8.5        +27.6       +29.0             +11.6             47.6             49.9
reg    hold   +42.5       +42.4       +2.2              +2.2              13.5             13.5
scan   hold   +12.8       +31.9       +29.0             +15.3             47.6             49.9
=====  =====  ==========  ==========  ================  ================  ===============  ===============

All slacks are in ps.

The first check of the third trial showed two faults that the helper had
hidden, because it updated the timing while the SDC was read. The view
session crashed (signal 11 in ``sta::Graph::pinVertices``) on the first
arrival property asked before any timing update. In the flat session the
partitions' parasitics, read again after the SDC with no update since the
first read, came out with larger loads (6.27 fF became 10.29 fF at
``u_list_manager/delaybuf_12_clk/Y``), and the worst setup read
-392.98 ps instead of -32.52 ps. ``port_slacks.tcl`` now updates the timing
(``worst_slack -max``) before the second read and before the arrivals are
asked. The second check read -32.52 ps setup at SS and -5.58 ps hold at FF
in the flat sessions, as the second trial did, and its figures are the
ones above. The flat-timing check reads the committed mode SDCs, which
still source the helper, so it was not affected.

The reference steps took 3,034 s of the 3,334 s of ``make handoff-files``
(130 to 448 s a step of three sessions, the list manager's the longest).
The SDC loads took 14 to 23 s each instead of 19 to 52 s, because no
register is searched while reading. Leaving out the typical corner
(``HANDOFF_REFERENCE_CORNERS="slow fast"``) would save about a third of the
reference time, which was not tried.

After the trial the SDC parse that ``load_sdc.tcl`` and ``port_slacks.tcl``
share was moved into ``scripts/handoff/sdc_references.tcl``. The loads of
the top's func SDC and the path slice's shift SDC and the view session at
SS were run again with it, and gave the same lines and a byte-identical
slack file. The flat sessions were not run again.
