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
judges timing, layout, the bench and the netlists. Five points are not
measured there and are checked by the project's own scripts: the share of
SLVT cells, the reset state of the top's control outputs in a four-state
simulation, the scan chains in shift, the memory self-test on the netlists,
and the map of macros, collars and chains. Each check prints one line that
starts with PASS or FAIL and carries its figure, and exits non-zero on a
failure.

The checks are listed below.

======================  =======================  =================================  ==========================================
Check                   Make target              Reads                              Pass criterion
======================  =======================  =================================  ==========================================
SLVT share              ``check-slvt``           placed databases, every level      at most 35% SLVT in every level and chip
Four-state reset        ``check-fourstate``      synthesized netlists               no control output X or Z once reset acts
Scan shift              ``check-scan-shift``     placed databases, chain lists      every chain has its listed length and sense
MBIST on netlists       ``check-mbist-netlist``  synthesized netlists               all 23 macros pass, an injected fault alone fails
Scan and MBIST map      ``check-map``            placed databases, chain lists      every macro has a collar, no chain over 450 flops
======================  =======================  =================================  ==========================================

2. Running the checks
=====================

The targets are defined in ``scripts/checks.mk``, which the main Makefile
includes. ``make checks`` runs all five. A check reads only what the flow
has built and never starts a flow stage. An input that is missing stops the
check with a FAIL line that names the file. Every output is written under
``build/checks/``.

The settings below select the inputs and the faults.

=======================  ===========================  =====================================================
Variable                 Default                      Use
=======================  ===========================  =====================================================
``CHECK_STAGE``          ``3_place``                  database stage read from ``build/LEVEL/STAGE.odb``
``SIM_TOP_NETLIST``      ``build/polar_decoder/...``  top netlist of the four-state and MBIST benches
``SIM_SLICE_NETLIST``    ``build/path_slice/...``     path slice netlist of the same benches
``SIM_MANAGER_NETLIST``  ``build/list_manager/...``   list manager netlist of the same benches
``SCAN_LEVELS``          all three levels             levels flushed by ``check-scan-shift``
``CHECK_FAULT``          0                            1 plants the check's fault (section 4)
``THREADS``              4                            parallel simulations of ``check-mbist-netlist``
=======================  ===========================  =====================================================

The simulation netlists default to the synthesized ones
(``build/LEVEL/synth.v``). Once the levels are routed, the same benches run
on the routed netlists with ``CHECK_STAGE=final`` and the three
``SIM_*_NETLIST`` variables set to ``build/checks/netlists/LEVEL_final.v``.
Netlists of a database are written by ``openroad`` with ``write_verilog``
into ``build/checks/netlists/``.

A run with ``CHECK_FAULT=1`` writes to a folder with the suffix ``_fault``,
so that it never overwrites the result of the clean run.

3. Simulation models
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

4. Checks
=========

4.1 SLVT share
--------------

``check_slvt.py`` counts the standard cells of each level's netlist by the
suffix of their names (``_ASAP7_75t_SL``, ``_L``, ``_R``, ``_SRAM``). Taps,
fillers and decaps are not counted. The chip total counts each partition as
often as the top instantiates it (four path slices, one list manager).

The check fails if any level or the chip is above 35% SLVT. The fault makes
two cells in five SLVT in a copy of the path slice netlist, which gives 40%:

.. code-block:: none

   make check-slvt CHECK_FAULT=1

4.2 Four-state reset
--------------------

The testbench ``fourstate_tb`` drives every input of the top to a known
value, runs ``clk`` and ``reg_clk`` and asserts ``rst_n`` and ``reg_rst_n``
between clock edges for 80 ``clk`` cycles, as the Interface Description
(section 6) requires. It then reads ID and writes and reads SCRATCH through
the register port, idles for 2,500 cycles, and asserts the decoder reset
alone once more. The flops start at X.

The seven control outputs are sampled on every falling edge of their clock.
Six of them (``llr_ready``, ``desc_ready``, ``dec_valid``, ``dec_last``,
``dec_error`` and ``dec_crc_ok``) are sampled on ``clk`` and ``reg_ack`` on
``reg_clk``. The check fails if any of them is X or Z from the fourth edge
after its reset falls, if ``llr_ready``, ``desc_ready``, ``dec_valid`` or
``reg_ack`` is 1 while its domain is in reset, if the inputs do not open
within 8 cycles of the release, or if a register reads a wrong value. The
output lists each control output with its count of X samples.

The fault leaves both resets high:

.. code-block:: none

   make check-fourstate CHECK_FAULT=1

4.3 Scan shift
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

4.4 MBIST on netlists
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

4.5 Scan and MBIST map
----------------------

``check_map.py`` reads the three placed databases through
``map_dump.tcl`` and writes ``build/checks/map/scan_mbist_map.rst``. For
every macro it gives the collar instance and its cell count, the MBIST_PASS
bit, the partition and the lower left corner in the partition and in the
die. The bit is traced in the databases, from the collar's fail flop to
the partition's ``mbist_fail`` port and from there to the sequencer's fail
register at the top. For every chain it gives the level, the index, the
scan ports in each copy of the partition, the flop count, the clock and the
first and last flop. The scan ports are traced in the top's database as
well.

The check fails if the chip does not hold 23 macros, if a macro has no
collar cells, if a bit is not traced, is shared or differs from the
numbering of the Interface Description (section 5.2), if a partition chain
reaches no scan port of the top, or if a chain has more than 450 flops.

The fault joins two path slice chains and removes one collar in a copy of
the data read from the databases:

.. code-block:: none

   make check-map CHECK_FAULT=1
