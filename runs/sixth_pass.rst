.. ============================================================================
.. sixth_pass.rst
.. Sixth routing pass, partition edges, channel taps and broadcast nets
.. ============================================================================

=====================================
Sixth Routing Pass
=====================================

1. Changes
==========

The top's first sign-off run on run 41 failed LVS on 39 shorts, DRC on 238
markers at the slices' pin edges and placement on 373 untapped cells, and
flat timing read -682.6 ps on the list manager's command outputs (Fifth
Routing Pass, section 7). This pass keeps both partitions' layouts (runs
34 and 35) and changes their abstracts and the top.

- Abstracts: the obstructions covered M1 to M5 but for a 0.2 um strip
  along every edge, which kept the pins reachable. The partitions route
  their own pin wires inside that strip, and the top routed over them. In
  run 41's GDS one top M4 wire ran 84 um along ``u_slice3``'s pin edge at
  y = 68.736 to 68.760 um, touching the slice's own M4 wires at 68.712 to
  68.736 and 68.760 to 68.784 um. The abstract now obstructs the whole
  outline on M1 to M5 except a notch round each signal pin, one minimum
  spacing wide on its three inner sides.
- Channel taps: ``tapcell`` spaces taps along the full rows, and every
  tap in the rows above and below the slices fell under a blockage, so
  the open channel between the two slices of a row had none in those
  rows. Each open stretch of a row without a tap now gets one at its west
  end (100 taps).
- Broadcast repeaters: the 171 list manager outputs that reach both rows
  of slices (128 ``chan_data``, 42 ``cmd_word`` and one more) are each
  split by two BUFx8 repeaters, one for the upper and one for the lower
  slices, placed first at the centre of the pins that they join, in the
  spine east of the list manager.
- ECO route: when the partial route stops on a partition pin without an
  access point (DRT-1231), the wires of that pin's net are removed and the
  route starts again. The top takes its ECO pass again.
- Register port crossing: the address, write and write data pins are
  bounded by a maximum delay and no input delay, so the crossing check
  takes them as asynchronous and cannot tie them to the request
  synchronizer, which starts in ``reg_clk``. They are now listed with
  scheme other and their reason, and read data stays qualified.

2. Pin access with the new abstracts
====================================

Pin access was tried on run 41's placed top with each abstract before the
run. With obstructions at their drawn width, no pin had an access point,
because the kit's wide-metal spacing (0.072 um on M5 for shapes wider than
0.025 um) applied to the large obstruction beside each notch:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_slice0/chan_data[0] (path_slice).
   [ERROR DRT-0073] No access point for u_list_manager/bits_data[0] (list_manager).

With the obstructions spaced as minimum-width wires (``DESIGNRULEWIDTH``)
every pin is reached from outside the outline:

.. code-block:: text

   abstract               planar access points   via access points   pins without
   0.2 um strip (run 41)  34,408                 17,779              0
   notched, drawn width   n/a                    n/a                 stopped at the first pin
   notched, rule width    34,408                 0                   0

3. Static IR drop at the top
============================

Run 41's IR drop of 7.13% on VDD and 7.38% on VSS was analysed on copies
of its sign-off layout, running the sign-off's IR script directly in
OpenROAD, without ``signoff run``. Each slice's 12 supply pins per rail
cross every M7 strap of the rail, with a via array at each crossing (132 to
144 per rail on a slice, 279 on the list manager), so no via is missing.
The check models a partition by its abstract's supply pins alone and
draws the partition's whole current at the middle of each pin shape, and
most of the drop is along those 0.288 um pin shapes:

.. code-block:: text

   layer set to zero resistance   VDD drop
   none                           7.13%
   M6 (the pin shapes)            1.26%
   M7                             3.03%
   M8, M9, V7, V8                 5.47%
   V6                             7.04%

With the partitions' own grids and cells put into a copy of the top, and
each cell's power from its partition's own run (185.5 mW in all), the drop
reads 9.74% on VDD and 4.73% on VSS, worst at ``u_slice2``'s south-west
register file (10.6, 20.4 um), 34 um from the nearest VDD bump. The bumps
stand on a 40 um grid per rail, so the south 33 um of the die have no VDD
M8 strap and the north 31 um no VSS M8 strap. Three M8 and M9 straps per
rail to a bump pitch, 2.0 um wide, read 4.97% on VDD in the same flattened
analysis, and 4.52% and 4.84% in the check's own model at 1.6 um. Below 2%
needs feed points nearer the south, west and north edges. These are
analyses of copies and not sign-off figures, and the grid change is not
in this pass's run.
