.. ============================================================================
.. floorplan_check.rst
.. Floorplan check and design gates seen to fail
.. ============================================================================

=====================================
Floorplan Check and Design Gates
=====================================

1. Floorplan check
==================

``scripts/check_floorplan.tcl`` reads a placed level, its settings and its
chain list. Each item is listed with PASS or FAIL, and any FAIL ends the
run with exit status 1. On the placed path slice all 67 items passed
(``make path_slice-check``).

The self-test (``make check-selftest``) builds a two-macro design in
``build/flow/check_selftest``, checks it once as laid out and once with a
fault in every group: a macro turned R180 and moved 4 um east, a flop inside
a keep-out, a scan output moved to the south edge, a supply pin on M7, a
clock swapped on the last flop of the chain, a chain of 451 entries, a
utilization target of 60% and settings that route to M7. The faulty layout
gave the following.

.. code-block:: text

   FAIL utilization                  33.10% against a target of 60.0% (+/- 2 points)
   FAIL orientation u_bank_hi        R180, allowed R0
   FAIL channel u_bank_lo            pins face east across 15.890 um to u_bank_hi (at most 12 um)
   FAIL gap u_bank_hi                15.890 um to the west neighbour
   FAIL keepout_cells                1 cells inside a 1.0 um keep-out
   FAIL pin_sides                    7 ports checked, 1 off their side: {scan_out[0] on south at 0.75, wanted north 0.00-1.00}
   FAIL layer_setting                routing M1 to M7, partitions M1 to M6
   FAIL layers_used                  1 shapes above M6 {VDD on M7}
   FAIL supply_pins                  supply pins on M6 M7
   FAIL chain_limit_setting          at most 451 flops a chain, limit 450
   FAIL chain 0 length               451 flops, at most 450
   FAIL chain 0 stitched             447 breaks {f0 SI} {f0 SI} {f0 SI} {f0 SI}
   FAIL chain 0 clock                clocks clk clk_b, listed clk
   FAIL chain 0 end                  ends on u_sync_meta
   PASS selftest_good                failed:
   PASS selftest_bad                 missed: ; failed: utilization ... {chain 0 end}

The self-test passes only if the good layout has no failure and the faulty
one fails every item that was planted.

2. Design gates
===============

``flow/common/design_gates.tcl`` holds a placed partition to its
constraints, macros and supplies. ``make gates-selftest`` plants one fault
at a time in memory on the placed slice and requires its gate to fail. The
four runs gave the lines below.

==========  ==============================================================================
Fault       First failing gate
==========  ==============================================================================
sdc         ``sdc_objects``: 2 empty matches (STA-0363 pin ``no_such_cell/D`` not found)
endpoint    ``unconstrained_endpoints``: 4 endpoints
macro       ``legal_macros``: ``g_bank[0].u_bank/u_hi/u_macro`` overlaps the lo macro
supply      ``supply_pins``: ``bank_operand[0]$_DFF_P_/VDD`` unconnected
==========  ==============================================================================

3. Fault found by the gates
===========================

The first gate run, on a development netlist of the slice, failed on 2,760
supply pins, all on buffers that timing-driven placement and repair had
added after the grid stage. Every stage now runs ``global_connect`` before
it writes its database, and the gate has passed since.

4. Not checked
==============

The check reads global-placement and detailed-placement databases only. It
does not judge routed wires, which exist only after routing, nor the
shift-mode timing of the chains.
