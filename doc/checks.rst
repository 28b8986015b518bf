.. ============================================================================
.. checks.rst
.. Project checks beyond the sign-off command
.. ============================================================================

=====================================
Firth-SCL Project Checks
=====================================

1. Design
=========

Each level of the decoder is signed off on its own, and the sign-off command
judges timing, layout, the bench and the netlists of that level. It times
the top with the partitions' Liberty views, so paths inside a partition and
across its edge are never timed together. The project's own scripts cover
that and eight more points: the share of SLVT cells, the reset state of the
top's control outputs in a four-state simulation, the scan chains in shift,
the memory self-test on the netlists, the map of macros, collars and chains,
the cones of the scan ports, the floorplan and scan targets, and the
interval that the register port's constraints assume before it takes its
held inputs. Each check
prints lines that start with PASS or FAIL and carry its figures, and exits
non-zero on a failure.

The checks are listed below with what each reads on the routed design. The
register port hold check reads the RTL alone.

======================  =======================  ====================================  ============================================
Check                   Make target              Reads on the routed design            Pass criterion
======================  =======================  ====================================  ============================================
Flat timing             ``flat-timing``          ``final.v`` and ``final.spef``,       no negative slack, unannotated net or loop
                                                 every level                           in any of the 8 sessions
Floorplan and scan      ``check-floorplan``      ``final.odb`` and chain list,         every item of the floorplan check
targets                                          every level
SLVT share              ``check-slvt``           netlists of ``final.odb``             at most 35% SLVT in every level and chip
Scan and MBIST map      ``check-map``            ``final.odb`` and chain lists         every macro has a collar, no chain over 450
                                                                                       flops
Scan ports              ``check-scan-ports``     ``final.odb`` and the top's mode      every scan_in reaches SI pins alone, every
                                                 SDC files                             scan_out is driven by a scan flop alone,
                                                                                       every SI flop's SE is scan_en, not inverted
Scan shift              ``check-scan-shift``     netlists of ``final.odb``, chain      every chain has its listed length and sense
                                                 lists
Four-state reset        ``check-fourstate``      netlists of ``final.odb``             no control output X or Z once reset acts
MBIST on netlists       ``check-mbist-netlist``  netlists of ``final.odb``             all 23 macros pass, an injected fault alone
                                                                                       fails
Register port hold      ``check-register-hold``  RTL of the register port              every capture 6 ``clk`` periods or more after
                                                                                       its launch, with the right values
======================  =======================  ====================================  ============================================

The files named above are those of ``build/LEVEL/``. A netlist of a
database is written by ``openroad`` with ``write_verilog`` into
``build/checks/netlists/LEVEL_STAGE.v`` and keeps the tap and filler cells,
which the simulation models define as empty modules.

2. Running the checks
=====================

The targets are defined in ``scripts/checks.mk``, which the main Makefile
includes. ``make checks`` runs every check except flat timing, which reads
routed files only. A check reads only what the flow has built and never
starts a flow stage. An input that is missing stops the check with a FAIL
line that names the file. Every output is written under ``build/checks/``.

The settings below select the inputs and the faults.

=======================  ============================  =====================================================
Variable                 Default                       Use
=======================  ============================  =====================================================
``CHECK_STAGE``          ``3_place``                   database stage read from ``build/LEVEL/STAGE.odb``
``SIM_TOP_NETLIST``      see below                     top netlist of the four-state and MBIST benches
``SIM_SLICE_NETLIST``    see below                     path slice netlist of the same benches
``SIM_MANAGER_NETLIST``  see below                     list manager netlist of the same benches
``SCAN_LEVELS``          all three levels              levels flushed by ``check-scan-shift``
``FLAT_FILES``           ``build/LEVEL/final``         netlist and SPEF of each level without the suffix
``FLAT_MODES``           ``func shift capture mbist``  modes timed by ``flat-timing``
``FLAT_CORNERS``         ``slow fast``                 corners timed by ``flat-timing``
``FLAT_JOBS``            1                             flat timing sessions run at a time
``CHECK_FAULT``          0                             1 plants the check's fault (section 5)
``THREADS``              4                             threads of a tool, parallel MBIST simulations
``CPUS``                 ``0-3``                       processors of the flat timing sessions (``taskset``)
=======================  ============================  =====================================================

With ``CHECK_STAGE=3_place`` the simulation netlists default to the
synthesized ones (``build/LEVEL/synth.v``). With any other stage they
default to the netlists of that stage's databases, so ``CHECK_STAGE=final``
alone runs every check on the routed design. In ``FLAT_FILES`` the word
LEVEL stands for each level's name. On the placed databases a flat timing
session took about 2.5 minutes and 2.7 GB with three threads.

A run with ``CHECK_FAULT=1`` writes to a folder with the suffix ``_fault``,
so that it never overwrites the result of the clean run.

3. Sign-off sequence
====================

``make signoff`` (``scripts/signoff.mk``) builds and judges the whole design
in the order below. Every step runs even after an earlier one has failed, so
that one run shows every failure. Each step's output and exit code are kept
in ``build/checks/signoff/``.

=======  ===========================================  =============================================
Step     Command                                      Passes when
=======  ===========================================  =============================================
1 to 3   ``make LEVEL-final``, the partitions first   exit 0 and every routed file and view present
4 to 6   ``signoff run signoff/LEVEL.toml``, the top  last line SIGNOFF PASS, the same verdict in
         last                                         ``build/signoff/LEVEL/report.json``
7        ``make flat-timing``                         every session passes
8 to 15  each own check with ``CHECK_STAGE=final``    exit 0, at least one PASS line, no FAIL line
=======  ===========================================  =============================================

The files of step 1 to 3 are ``final.odb``, ``final.gds``, ``final.def``,
``final.v``, ``final.spef``, ``final.sdc`` and ``scan_chains.txt`` at every
level, and for a partition its abstract and its three timing views under
``views/``. The sign-off runs write to their default folders
``build/signoff/LEVEL``, which the top's levels check reads. The own checks
run with ``CHECK_FAULT=0`` whatever the caller sets.

The sequence ends with one table of check, result and figure, which is also
written to ``build/checks/signoff_summary.txt``. ``make signoff`` exits
non-zero unless every step passes. ``make -n signoff`` lists the commands
and runs none of them, because the sub-makes are not marked as recursive.

4. Simulation models
====================

All simulations use Icarus Verilog 13 (``iverilog -g2012``). The RTL does
not compile in Icarus 13, because the ``inside`` operator in the path
slice's assertion functions is not supported, so every simulation runs on
netlists. Macros use their behavioural models on their LEF pins.

The kit ships Verilog models for its RVT cells only. ``asap7_cell_models.py``
writes a run-time copy under ``build/checks/cells/`` with every model
repeated for the LVT, SLVT and SRAM names, which have the same function.
Two changes are made to the copies:

- Every flop and latch output gets a delay of 20 ps. With zero-delay cells a
  flop behind clock buffers takes the new value of a flop on the root clock,
  which loses bits in a scan chain once the clock tree is built. The clock
  gate output keeps zero delay, so that gated clocks stay ahead of the data.
- For the MBIST bench the flop UDPs are replaced by registers that start at
  a random value or at one. The synthesized netlist resets some registers
  through logic of the form ``Q | ~Q``, which a four-state simulation never
  resolves (the MBIST sequencer's address register stays X through its
  reset), although the silicon resets it.

The shipped SDFH and ICG models were tested in Icarus before use: SDFH
shifts with ``scan_en`` high and captures D with it low, and ICG passes
edges when ENA or SE is high. Verilator 5.046 is not used, because the
kit's flop UDPs race in it: three flops in a row passed a bit through all
three at one clock edge.

5. Checks
=========

5.1 Flat timing
---------------

``check_flat_timing.py`` runs ``flat_timing.tcl`` in OpenSTA (``sta``
3.1.0), one session for each mode and corner. OpenSTA is used rather than
``openroad``, because ``read_spef -path`` needs the hierarchy that
``openroad`` flattens when it links. The corners are listed below.

======  ================================  ===================================
Corner  Standard cells                    Macros
======  ================================  ===================================
slow    SS views of the LVT and RVT kit   typical view, derated by 10% early
        files read by the flow            and late
fast    FF views of the same files        typical view, derated by 10% early
                                          and late
======  ================================  ===================================

Each session reads the three netlists and links ``polar_decoder``. The
partitions' timing views are not read, so the top's instances of
``path_slice`` and ``list_manager`` resolve to the modules of the same names
in the partitions' netlists. Their ports have the same bus names at both
levels. The session fails if a partition instance is still a leaf cell or
any instance lacks a Liberty cell. The top's ``final.spef`` is read as it
stands and each partition's once for each copy, with ``-path u_slice0`` to
``u_slice3`` and ``-path u_list_manager``.

The constraints are the top's mode SDC (``SDC_TEST_FREE`` is cleared),
then ``path_slice_sram.sdc`` and ``list_manager_sram.sdc`` for the macro
derates. The top's port budgets count from the register at the mean clock
arrival of the top's own registers, which the top's sign-off resolves with
the partitions as blocks. Read on the flat netlist, the mode SDC would take
the mean over every register of the decoder, a partition's register in
run 44. So ``flat-references`` first resolves each mode's registers on the
top's routed layout at the slow corner (``scripts/handoff/reference_pins.tcl``)
and writes the SDC with them in place (``scripts/handoff/inline_sdc.py``)
into ``build/checks/flat_timing_sdc/``, and the sessions read that SDC.
``clock_tree_built`` is set first and every clock is propagated. Timing is
then updated and the parasitics are read once more, because a ``set_load``
read after them is timed wrongly until they are read again.

The reports of a session are written to
``build/checks/flat_timing/MODE_CORNER/``. They are listed below.

=====================  ========================================================
File                   Content
=====================  ========================================================
``annotation.rpt``     ``report_parasitic_annotation -report_unannotated``
``check_setup.rpt``    unconstrained endpoints and combinational loops
``setup_slack.rpt``    worst setup slack, with ``setup_tns.rpt``
``hold_slack.rpt``     worst hold slack, with ``hold_tns.rpt``
``setup_paths.rpt``    the five worst setup paths of every path group
``hold_paths.rpt``     the five worst hold paths of every path group
``result.txt``         the session's PASS or FAIL line and its figures
``session.log``        the tool's output
=====================  ========================================================

A session fails if setup or hold slack is negative, if a driven net has no
parasitics or only part of them, if the design has a combinational loop, or
if an input is missing, a report is not written or a line of it is not
understood. A driver with no net, such as an unused buffer output, needs no
parasitics and is not counted. Unconstrained endpoints are reported and do
not fail the session. The runner also fails a session that ends without a
result, crashes or takes more than an hour. ``build/checks/flat_timing/summary.txt``
holds one row for each session and the overall line.

Note that ``write_verilog`` joins two nets when a port's net has another
name and an inner net carries the port's name. In the placed top this
happened to ``dec_valid``, whose output buffer then drove its own input.
Flat timing reports such a join as a loop and as partly annotated nets.

The fault leaves the list manager's parasitics unread, so that every one of
its driven nets is unannotated:

.. code-block:: none

   make flat-timing CHECK_FAULT=1 FLAT_MODES=func FLAT_CORNERS=slow

5.2 Floorplan and scan targets
------------------------------

``check-floorplan`` runs ``scripts/check_floorplan.tcl`` as the flow's
``LEVEL-check`` stage does, with the database of ``CHECK_STAGE`` in
``CHECK_ODB`` and the level's chain list in ``CHECK_CHAINS``. It checks
utilization on the level's scan-stitched placement
(``3_2_scan_stitch.odb``, or ``UTILIZATION_ODB``) and prints that of
``CHECK_ODB`` beside it, and it checks macro orientation, channels and
keep-outs (at the top the
partitions' orientation, overlap and channels), pin sides, routing layers,
supply pins and the chains' lengths, clocks and ends. The report goes to
``build/checks/floorplan/LEVEL_STAGE.txt`` through ``CHECK_REPORT``, so the
flow's own ``check_floorplan.txt`` is left as it is. A level fails if any
item fails or the check gives no item count.

The check's self-test is its fault. It builds a small layout, good and then
with a fault in every group, and fails unless every fault is found:

.. code-block:: none

   make check-selftest

5.3 SLVT share
--------------

``check_slvt.py`` counts the standard cells of each level's netlist by the
suffix of their names (``_ASAP7_75t_SL``, ``_L``, ``_R``, ``_SRAM``). Taps,
fillers and decaps are not counted. The chip total counts each partition as
often as the top instantiates it (four path slices, one list manager).

The check fails if any level or the chip is above 35% SLVT. The fault makes
two cells in five SLVT in a copy of the path slice netlist, which gives 40%:

.. code-block:: none

   make check-slvt CHECK_FAULT=1

5.4 Four-state reset
--------------------

The testbench ``fourstate_tb`` drives every input of the top to a known
value, runs ``clk`` and ``reg_clk`` and asserts ``rst_n`` and ``reg_rst_n``
between clock edges for 80 ``clk`` cycles, as the Interface Description
(section 6) requires. It then reads ID and writes and reads SCRATCH through
the register port, decodes three noiseless codewords of N = 256 and
K = 140 (polarization-weight masks, built by the bench itself), idles for
2,500 cycles, and asserts the decoder reset alone once more. The flops and
the macro models start at X.

The seven control outputs are sampled on every falling edge of their clock.
Six of them (``llr_ready``, ``desc_ready``, ``dec_valid``, ``dec_last``,
``dec_error`` and ``dec_crc_ok``) are sampled on ``clk`` and ``reg_ack`` on
``reg_clk``. The check fails if any of them is X or Z from the fourth edge
after its reset falls, if ``llr_ready``, ``desc_ready``, ``dec_valid`` or
``reg_ack`` is 1 while its domain is in reset, if the inputs do not open
within 8 cycles of the release, if a register reads a wrong value, or if
``dec_data`` or ``dec_crc_ok`` is X or Z, or differs from the payload and its
CRC result, in a beat with ``dec_valid`` high. The output lists each control
output with its count of X samples and the count of output beats judged.

The fault leaves both resets high:

.. code-block:: none

   make check-fourstate CHECK_FAULT=1

5.5 Scan shift
--------------

``check_scan_shift.py`` reads the level's chain list (``scan_chains.txt``,
written by the scan stitch), writes the level's netlist from its database
and builds ``scan_shift_tb`` around it, with ``test_mode`` and ``scan_en``
at 1, the resets inactive and every clock port on one 10 ns shift clock.
Each chain is driven with its own LFSR sequence for its length plus 64
cycles. The delay at which ``scan_out`` follows ``scan_in``, straight or
inverted, gives the measured length and sense.

Every SDFH has only a QN output, so a chain of n flops inverts n times. A
chain passes when its measured length equals its listed flop count and it
inverts exactly when that count is odd. X or Z at the output fails. The
top's run also holds both partitions' netlists and flushes every chain of
the chip through the top's scan ports. The top port of each partition chain
is traced through buffers in the top's netlist.

The fault connects one flop's scan input to the scan input of the flop
before it, in a copy of the netlist, so that the first chain loses a flop:

.. code-block:: none

   make check-scan-shift CHECK_FAULT=1 SCAN_LEVELS=path_slice

5.6 MBIST on netlists
---------------------

The testbench ``mbist_netlist_tb`` uses the register port alone. After the
reset it reads ID, writes MBIST_CTRL with bit 0 set, polls STATUS until bit
4 is set and bit 3 is clear, and reads MBIST_PASS and MBIST_CYCLES. It then
repeats the test with the inject bit and one macro number in bits 12:8.

The check passes when the clean test gives MBIST_PASS = 0x7FFFFF with STATUS
bits 5 and 6 clear and at most 8,000 cycles, and when every injected test
gives MBIST_PASS with that macro's bit alone clear and STATUS bit 6 set. The
23 faults are shared out over ``THREADS`` simulations, each with its own
clean test, half of them from a random start and half from all ones.

The fault sticks bit 5 of the read data at 0 in a copy of the 64x64
register file model, so that the 20 slice macros fail the clean test:

.. code-block:: none

   make check-mbist-netlist CHECK_FAULT=1

5.7 Scan and MBIST map
----------------------

``check_map.py`` reads the three databases through ``map_dump.tcl`` and
writes ``build/checks/map/scan_mbist_map.rst``. For every macro it gives
the collar instance and its cell count, the MBIST_PASS bit, the partition
and the lower left corner in the partition and in the die. The bit is
traced in the databases, from the collar's fail flop to the partition's
``mbist_fail`` port and from there to the sequencer's fail register at the
top. For every chain it gives the level, the index, the scan ports in each
copy of the partition, the flop count, the clock and the first and last
flop. The scan ports are traced in the top's database as well.

The check fails if the chip does not hold 23 macros, if a macro has no
collar cells, if a bit is not traced, is shared or differs from the
numbering of the Interface Description (section 5.2), if a partition chain
reaches no scan port of the top, or if a chain has more than 450 flops.

The fault joins two path slice chains and removes one collar in a copy of
the data read from the databases:

.. code-block:: none

   make check-map CHECK_FAULT=1

5.8 Scan ports
--------------

The func, capture and mbist constraints of the top cut the setup checks on
the scan data ports and keep their hold checks. The two exceptions and the
reasons they hold are listed below.

=====================================================  ==============================================
Exception                                              Reason
=====================================================  ==============================================
``set_false_path -setup -from [get_ports scan_in*]``   ``scan_en`` is held at 0 by case analysis, so
                                                       the first flop of every chain takes its
                                                       functional input and nothing launched at a
                                                       scan input is captured
``set_false_path -setup -to [get_ports scan_out*]``    ``scan_out`` is read by the tester only while
                                                       the chains shift at 10 ns, which the shift
                                                       mode times
=====================================================  ==============================================

``check_scan_ports.py`` proves both on the three databases, which
``scan_ports_dump.tcl`` reads, and on the constraint files. Every port that
the ``scan_in*`` or ``scan_out*`` glob takes is dumped and must be a
``scan_in`` input or a ``scan_out`` output.

The loads of every ``scan_in`` port are followed through BUF, INV and HB
cells. At the top they must be SI pins of SDFH or SDFL flops or
``scan_in`` pins of a partition, and in a partition SI pins alone. The SE
pin of every flop so reached, and the ``scan_en`` pin of every partition
copy, is followed back through BUF and INV cells to the ``scan_en`` port.
The inverters are counted over the top and the partition together and must
be even in number.

The driver of every ``scan_out`` port is followed back through BUF, INV and
HB cells. At the top it must be the QN or Q output of an SDFH or SDFL flop
or a ``scan_out`` pin of a partition, and in a partition the output of a
scan flop alone. A partition pin must be a ``scan_out`` port of that
partition, whose own trace then covers it. Which flop of its chain drives
the port is left to the scan shift check (section 5.5).

The three held modes must contain the case analysis and both false paths.
The shift constraints, with every file they source, must contain none of
the three. Sourced files are followed to any depth, including the sign-off
command's own ``sdc.tcl``, and a ``source`` command whose file cannot be
resolved is a failure.

The check fails if the top does not have exactly 60 scan inputs and 60 scan
outputs, if a glob takes any other port, if an input reaches another pin or
none, if an output is driven by anything but a scan flop, if an SE is
driven from anything but ``scan_en`` or is inverted, or if a constraint
file breaks the rule above. A database that cannot be read or a dump line
that cannot be parsed is a failure too.

The func constraints hold ``scan_en`` at 0 only while ``SDC_TEST_FREE`` is
unset or 0, and the check accepts this with a note. With
``SDC_TEST_FREE=1`` both false paths stay while ``scan_en`` is free, so the
setup paths from the scan inputs and to the scan outputs are then timed in
shift mode alone.

The fault moves the SI load of a top flop to its D pin, makes the buffer
that drives a top scan output an AND gate, makes a buffer on a path slice
scan input an AND gate and makes a buffer on the list manager's SE tree an
inverter, in the dumps:

.. code-block:: none

   make check-scan-ports CHECK_FAULT=1

5.9 Register port hold
----------------------

The top's register constraints time ``reg_write``, ``reg_addr`` and
``reg_wdata`` on ``reg_clk`` with an input delay of 4 ns, and give their
paths into ``clk`` registers a setup multicycle of 6 ``clk`` periods
(``-end``) from the nearest edge pair of the two clocks. This holds only if
``register_port`` loads ``access_write``, ``access_addr`` and
``access_wdata`` at least 6 ``clk`` periods after the ``reg_clk`` edge that
launched the pins. They are loaded on the ``clk`` edge at which
``access_valid`` rises.

The testbench ``register_port_tb`` drives ``register_port`` alone. Unlike
the other simulations it runs on the RTL, because ``register_port`` and
``sync_2ff`` compile in Icarus 13. After both resets a master makes 2,000
accesses with the handshake of the Interface Description (section 5.1). It
sets write, address and data and raises ``reg_req`` together, 0 to 4 ns
after a ``reg_clk`` edge, and holds them until it sees ``reg_ack`` high.
Between accesses the held inputs take random values and the bus idles for 0
to 4 ``reg_clk`` cycles. About 40% of the accesses are reads. A model of 256
words drives ``access_rdata`` from ``access_addr`` and takes the writes, and
half of the addresses fall in the first 16 words, so that most reads return
written data.

``check_register_hold.py`` runs the bench with the seeds and ``clk`` periods
listed below. The seed also sets the phase of ``reg_clk``.

======  ==========
Seed    ``clk``
======  ==========
1 to 3  1.111 ns
4       1.000 ns
5       1.050 ns
6       1.200 ns
7       1.300 ns
======  ==========

A simulation passes when it completes at least 2,000 accesses and the
following hold:

- At every rise of ``access_valid`` the three access registers hold the
  values of the current access, and the edge is at least 6 ``clk`` periods
  after the ``reg_clk`` edge that launched the pins. The registers change at
  no other edge.
- Every access is loaded exactly once.
- The read data returned with ``reg_ack`` equals the model's word.
- ``reg_ack`` rises and falls within the limits of section 5.1 of the
  Interface Description.

Each simulation prints the least interval as ``FIGURE register_hold_min_ns``,
and the check prints the least over all seven. The check also fails if
``iverilog`` or ``vvp`` is missing, the bench does not compile, a
simulation crashes or ends without its verdict, or the whole check takes
more than 600 s. The logs are written to ``build/checks/register_hold/``.
On the current RTL the least interval was 12.12 ns (11.5 periods at 1.05
ns), and the smallest margin was 9.7 periods at 1.3 ns. The seven
simulations took about 10 s on two cores and 17 s on one.

The fault changes ``reg_addr`` and ``reg_wdata`` once more one ``reg_clk``
period after ``reg_req`` rises, while the request is still held, so that
the access registers are loaded two to three ``clk`` periods after the pins
last changed:

.. code-block:: none

   make check-register-hold CHECK_FAULT=1
