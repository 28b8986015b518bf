.. ============================================================================
.. integration.rst
.. Constraints, port budgets and sign-off files
.. ============================================================================

=====================================
Firth-SCL Integration Notes
=====================================

1. Design
=========

The decoder is signed off as three levels: four copies of ``path_slice``,
one ``list_manager`` and the top ``polar_decoder``, which holds the two
partitions as hardened blocks. Each level has its own timing constraints
and sign-off configuration. The top is timed with the partitions' timing
views, so every path that crosses a partition edge is split into a part
inside the partition and a part at the top. The port budgets below divide
the clock period between the two.

The clocks are ``clk`` (1,111 ps, or 10 ns in scan shift) and ``reg_clk``
(10 ns), which are asynchronous. All constraints are written in ps and fF.
Setup uncertainty is 35 ps and hold uncertainty 8 ps on both clocks. Cells
and nets are derated by 5% early and late. The three SRAM macros have a
typical view only and are derated by 10% on their cell delays.

2. Partition port budgets
=========================

2.1 Derivation
--------------

Partition ports are budgeted against the mean clock arrival at the
partition's registers. Every partition port is registered inside the
partition except the bank lanes ``xbar_src_*``, which come straight from
the bank macros' read data. The share of the period that a path may use
inside the partition is given in the specification (Firth-SCL Polar Decoder,
section 9), and the rest is the port delay seen from inside.

=========================  ==============  ================
Port kind                  Inside          Outside
=========================  ==============  ================
Registered input           at most 35%     65%
Registered output          at most 45%     55%
Bank lane output           at most 60%     40%
=========================  ==============  ================

Each maximum delay then gets 20 ps of setup margin, and each minimum delay
is set to -10 ps. The hold margin covers the 4 to 6 ps by which hold inside
a block reads worse in flat timing than at the block's own level. The
resulting delays are listed below for the functional period P = 1,111 ps
and for shift at 10 ns.

=========================  =====================  ==========  ==========  ==========
Ports                      Maximum delay          At 1,111    At 10 ns    Minimum
=========================  =====================  ==========  ==========  ==========
Every input but ``clk``    0.65 P + 20 ps         742 ps      6,520 ps    -10 ps
Registered outputs         0.55 P + 20 ps         631 ps      5,520 ps    -10 ps
``xbar_src_lane0/1``       0.40 P + 20 ps         464 ps      4,020 ps    -10 ps
=========================  =====================  ==========  ==========  ==========

Because every partition input is registered, ``rst_n``, ``scan_en`` and
``test_mode`` are ordinary inputs inside a partition and take the input
budget. ``scan_en`` and ``test_mode`` are also held by case analysis in
every mode, so their delays matter only in a flow run that leaves them free
(section 4.3). Every input, ``clk`` included, is driven by a
``BUFx2_ASAP7_75t_R``, and every output carries 4 fF.

2.2 Share left to the top
-------------------------

A path from a registered output of one partition to a registered input of
another may use 45% + 35% of the period inside the two partitions. The top
then has 222 ps for its wires and buffers between the two pins, and 262 ps
once both partitions meet their 20 ps margins. The longest such wire, from
the list manager's east edge to an east slice's outer port, is about
170 um. A bank lane may use 667 ps
inside the slice (647 ps with the margin), which leaves the top 444 ps
(464 ps) up to its crossbar input register.

The partitions' limits name no ports. The budgets are therefore entered in
the partitions' own sign-off configurations as ``[[timing.port]]`` entries,
with the values of the table in section 2.1.

3. Top-level port budgets
=========================

The top's port budgets come from its limits and are also counted from the
mean clock arrival. They are listed below.

=======================================  ========  ==========  ===========  ====================
Ports                                    Clock     Input max.  Output max.  Modes
=======================================  ========  ==========  ===========  ====================
``llr_*``, ``desc_*``, ``dec_*``         clk       500 ps      450 ps       func, capture, mbist
``reg_req``, ``reg_ack``, ``reg_rdata``  reg_clk   4,000 ps    4,000 ps     all
``scan_in[58:0]``, ``scan_out[58:0]``    clk       500 ps      450 ps       func, capture, mbist
``scan_in[59]``, ``scan_out[59]``        reg_clk   500 ps      450 ps       func, capture, mbist
data and scan ports                      as above  4,000 ps    4,000 ps     shift
=======================================  ========  ==========  ===========  ====================

Minimum delays are 0 ps. Chain 59 is the top's ``reg_clk`` chain and is
timed against that clock. ``test_mode`` is static and is held by case
analysis in every mode.

Two groups of inputs have no input delay and are bounded instead
(section 5). ``rst_n`` and ``reg_rst_n`` are asserted asynchronously.
``reg_write``, ``reg_addr`` and ``reg_wdata`` go from the pins straight into
``clk`` registers under the synchronized request, and the master holds them
from before ``reg_req`` until ``reg_ack``. A ``reg_clk`` input delay on any
of them would count into the bound on its crossing into the other domain.

4. Modes and constraint files
=============================

4.1 Modes
---------

Every level is signed off in four modes. Each mode file sets ``test_mode``
and ``scan_en`` by case analysis, as listed below.

=========  ============  =============  ===========  ====================================
Mode       ``clk``       ``test_mode``  ``scan_en``  Reset synchronizers at the top
=========  ============  =============  ===========  ====================================
func       1,111 ps      0              0            in use
shift      10 ns         1              1            bypassed
capture    1,111 ps      1              0            bypassed
mbist      1,111 ps      0              0            in use
=========  ============  =============  ===========  ====================================

The collar select of the MBIST mode is a register of the MBIST sequencer.
No port selects it, so the mbist mode holds the same constants as func and
differs only in the activity that the memory test brings.

4.2 Files
---------

Each level has one small file for each mode, named ``LEVEL_MODE.sdc`` (for
example ``path_slice_capture.sdc``). It sets the period and the port
budgets of the mode, the case analysis, and then sources the shared files
in the order below. Port delays must follow the clocks, case analysis,
drivers, loads and derates, because the mean clock arrival is measured with
all of them in place.

=================================  =============================================================
File                               Content
=================================  =============================================================
``clk.sdc``                        ``clk`` and its uncertainty
``reg_clk.sdc``                    ``reg_clk`` and its uncertainty (top)
``ports_electrical.sdc``           drivers on every input, loads on every output
``ocv.sdc``                        5% derates on cells and nets
``path_slice_sram.sdc``            10% derates on ``fakeregfile_64x64``
``list_manager_sram.sdc``          10% derates on ``fakeregfile_128x64`` and ``fakeram7_256x32``
``partition_budgets.sdc``          budget fractions and margins of section 2
``path_slice_ports.sdc``           path slice port delays
``list_manager_ports.sdc``         list manager port delays
``polar_decoder_data.sdc``         LLR, descriptor and output interfaces
``polar_decoder_register.sdc``     register port interface
``polar_decoder_scan.sdc``         scan chain ports
``polar_decoder_resets.sdc``       bounds on the reset pins
``polar_decoder_crossings.sdc``    bounds between ``clk`` and ``reg_clk``
=================================  =============================================================

All files lie in ``constraints/``. The port delays use ``at_mean_arrival``
from ``/opt/signoff/sdc.tcl``, which gives ``-clock`` alone before the
clock tree is built and adds the reference pin of the register nearest the
mean arrival after it.

4.3 Use in the implementation flow
----------------------------------

The flow reads ``LEVEL_func.sdc`` of each level. The following points
apply.

- A mode file finds the shared files in its own folder. Where the flow
  copies the SDC elsewhere, it must set ``PROJECT_ROOT`` to the project's
  root, and the files are then read from ``$PROJECT_ROOT/constraints``.
- The file must be sourced again between clock tree synthesis and timing
  repair, after ``set ::clock_tree_built 1``, so that the port delays
  follow the built tree. ``SDC_FILE`` is unset in ORFS by then, so the path
  must be passed under another name.
- With ``SDC_TEST_FREE=1`` in the environment, the func files leave
  ``test_mode`` and ``scan_en`` free, so that repair also sees the shift
  paths. Sign-off never sets it.
- Partition timing views must be written with ``SDC_FOR_VIEWS=1``, which
  leaves out the port drivers. ``write_timing_model`` would otherwise fold
  the clock port's driver (about 25 ps) into every arc and hide hold at the
  top. Each view is written in a session with one corner loaded.
- Each view is merged from five models written at input slopes of 10 to
  200 ps, so its setup and hold values are tables over the slope at the
  pin. Every data input carries a max_transition of 200 ps, and the top's
  slew repair must hold it.
- The ORFS synthesis step reads the clock period from the line
  ``set clk_period 1111`` of the mode file.

5. Exceptions
=============

Every exception in the constraints is listed below with its purpose. Each
stands in every mode and carries a written reason in its file.

===============================  ==============================================  ====================================================
File                             Exception                                       Purpose
===============================  ==============================================  ====================================================
``LEVEL_MODE.sdc``               case analysis on ``test_mode`` and ``scan_en``  selects the mode (section 4.1)
``polar_decoder_crossings.sdc``  maximum delay of 1,111 ps between the clocks    bounds each crossing to one ``clk`` period
``polar_decoder_crossings.sdc``  false hold paths between the clocks             the clocks have no hold relation
``polar_decoder_resets.sdc``     maximum delay of 1,111 ps from the reset pins   bounds ``rst_n`` and ``reg_rst_n``
``polar_decoder_resets.sdc``     false hold paths from the reset pins            the reset assertion has no clock
``polar_decoder_register.sdc``   maximum delay of 1,111 ps from the held inputs  bounds ``reg_write``, ``reg_addr`` and ``reg_wdata``
``polar_decoder_register.sdc``   false hold paths from the held inputs           the held inputs have no clock
===============================  ==============================================  ====================================================

No clock groups are used, because they would remove the bound on the
crossings. The partitions have no exceptions besides the case analysis.
The top's limit on any ``set_max_delay`` is 1.111 ns, which the bounds
meet.

6. Clock-domain crossings
=========================

The crossings at the top are declared in the top's sign-off configuration
with the schemes below. Because the register port uses a four-phase
handshake, its address, write data and read data are held stable while the
synchronized request or done level selects their capture.

===================================  ============  ==============================  ====================
Crossing                             Scheme        Structure                       Modes
===================================  ============  ==============================  ====================
``reg_req`` into ``clk``             synchroniser  ``sync_2ff``                    all
done into ``reg_clk`` (``reg_ack``)  synchroniser  ``sync_2ff``                    all
read data                            qualified     held by the handshake           all
address, write, write data           other         held by the handshake           all
``rst_n``, ``reg_rst_n``             reset         ``reset_sync`` in both domains  func, mbist
``rst_n``, ``reg_rst_n``             other         bypass in test mode             capture, shift
``scan_in`` to partition chains      other         setup cut, ``scan_en`` at 0     func, capture, mbist
``test_mode``                        static        held for the whole test         all
===================================  ============  ==============================  ====================

The address, write and write data pins are bounded by a maximum delay and
have no input delay, so the crossing check takes them as asynchronous and
cannot tie them to the request synchronizer, which starts in ``reg_clk``.
They are listed with their reason and are not verified by the check.

The reset entry is limited to func and mbist because ``test_mode`` bypasses
the synchronizers in the scan modes. There the pins drive the logic of both
domains directly, which the second entry states.

7. Shared build files
=====================

Sign-off reads the following files, which the flow writes.

===============================================  ==========================================
File                                             Content
===============================================  ==========================================
``build/LEVEL/synth.v``                          synthesized netlist (ORFS ``1_2_yosys.v``)
``build/LEVEL/final.odb``                        routed database
``build/LEVEL/final.gds``                        final GDS
``build/PARTITION/views/PARTITION.lef``          abstract of the partition
``build/PARTITION/views/PARTITION_slow.lib``     timing view at the slow corner
``build/PARTITION/views/PARTITION_typical.lib``  timing view at the typical corner
``build/PARTITION/views/PARTITION_fast.lib``     timing view at the fast corner
===============================================  ==========================================

``LEVEL`` is ``path_slice``, ``list_manager`` or ``polar_decoder``, and
``PARTITION`` is one of the first two.

8. Power feed
=============

The top is fed from bumps on M9. Each rail has a bump every 40 um in both
directions, and the VSS bumps are offset from the VDD bumps by 20 um in x
and in y. On the 271.728 x 331.020 um die the VDD bumps stand at
x = 39.2 + 40i um and y = 39.2 + 40j um, and the VSS bumps at
x = 19.2 + 40i um and y = 19.2 + 40j um, in die coordinates. M9 is vertical
and M8 horizontal, and each carries three straps of each rail to a bump
pitch, 2.0 um wide, so that every bump stands on a strap of its net. If
the die changes, the list in the top's sign-off configuration is
recomputed by the same rule.

The partitions are fed at their own supply pins on M6.
