.. ============================================================================
.. integration.rst
.. Placing the decoder in a chip
.. ============================================================================

=====================================
Firth-SCL Integration Notes
=====================================

1. Design
=========

The decoder is delivered as one hard block, ``polar_decoder``, of
271.728 x 331.020 um in ASAP7. It contains four placed copies of the
``path_slice`` partition (``u_slice0`` to ``u_slice3``), the
``list_manager`` partition (``u_list_manager``) and the top's own logic,
with 23 SRAM macros inside the partitions. It runs at 900 MHz on ``clk`` and
has a register port on ``reg_clk``, two resets, scan ports and a memory
self-test. A chip that holds two decoders places two copies of the block and
wires each of them separately. The two share nothing but the chip's clocks
and supply.

Each level is signed off separately, with its constraints and sign-off
configuration. The top is timed on the partitions' timing views, so every
path that crosses a partition edge is split into a part inside the partition
and a part at the top, and the port budgets of section 10 divide the period
between the two.

Figures below name the run that made them (Run Results). The runs that
stand are the path slice of run 79, the list manager of run 80 and the top
of run 81 on their final views, all on the current RTL, and each level
gives SIGNOFF PASS: the design is signed off. The hand-off views have not
been written again from these runs, so the figures that come from the
views and from the layout they were written from (sections 2, 3, 5.1 and
13) are still those of run 44 with the partitions of runs 34 and 35.
Section 14 lists what stays open.

2. Outline and placement
========================

2.1 Outline
-----------

The outline follows from the partitions (Firth-SCL Polar Decoder,
section 8). Two slices of 124.524 um stand side by side with an 11.88 um
channel and a 5.4 um margin on each side, which gives
2 x 5.4 + 2 x 124.524 + 11.88 = 271.728 um. The list manager's 169.560 um
spine, two slice rows of 63.450 um, two channels and two margins give
2 x 5.4 + 2 x 63.450 + 2 x 11.88 + 169.560 = 331.020 um. Both lie on the
site and row grid (0.054 um and 0.270 um) round a core inset of 1.08 um. The
die area is 89,947 um2.

The blocks inside the decoder are listed below as run 44 placed them, with
their lower left corners in decoder coordinates.

==================  ================  ========  ========  ===========  ===========
Instance            Master            x (um)    y (um)    Orientation  Place
==================  ================  ========  ========  ===========  ===========
``u_slice0``        ``path_slice``    5.328     262.128   MX           upper west
``u_slice1``        ``path_slice``    141.714   262.128   R180         upper east
``u_list_manager``  ``list_manager``  5.328     80.688    R0           spine west
``u_slice2``        ``path_slice``    5.328     5.400     R0           lower west
``u_slice3``        ``path_slice``    141.714   5.400     MY           lower east
==================  ================  ========  ========  ===========  ===========

The top's own cells stand in the spine east of the list manager and in the
channels between the two slices of each row.

2.2 Orientation and grid
------------------------

The views and the sign-off are made for the block in R0. The pins on the
west and east edges are on M4 and those on the north edge on M5, and the
supply straps on M8 and M9 follow the kit's preferred directions. A rotation
by 90 degrees would set all of them against the chip's routing directions
and is not possible. A mirror (MX, MY or R180) keeps the layer directions
but moves the pins, bump sites and track phases to 271.728 - x or 331.020 -
y, and was never checked.

In decoder coordinates the M4 pins stand at y = 0.012 + 0.048k um and the M5
pins at x = 0.015 + 0.048k um, because the project moves the kit's M5 track
offset from 0.012 to 0.015 um on every level. The chip must place the block
so that these positions fall on the chip's M4 and M5 tracks, and its rows on
the chip's rows. With the same track grid, an origin at a multiple of
0.432 um in x (8 sites, 9 M5 pitches) and of 2.16 um in y (8 rows, 45 M4
pitches) meets both.

2.3 Keep-outs
-------------

The block uses every layer over its whole outline. M1 to M7 carry its
signals and its grid, and M8 and M9 carry only its supply straps. The chip
must route no wire across the outline and place no cell inside it. No pin
stands on the south edge.

The decoder's rows stop 1.08 um inside its edge. Inside, the top keeps a
halo of 1.0 um round each partition, the die margins carry only wires,
and the channels along the spine hold only repair buffers. The
chip must leave room along the west, east and north edges to reach the pins,
which stand in dense groups (section 3).

2.4 Two decoders
----------------

Two decoders can stand side by side or one above the other. Side by side in
R0, the east outputs of the west decoder face the west inputs of the east
one across the channel between them. Each decoder must be fed at the bump
sites of section 4.2, which repeat every 40 um in x and y. The two origins
must therefore differ by a multiple of 40 um in each direction if the chip's
bumps lie on one regular grid. Side by side that is 280 um, which leaves an
8.272 um channel, and stacked it is 360 um, which leaves 28.98 um.

3. Pins
=======

The block has 468 signal pins on three edges. The supplies have no pins and
are fed at the bump sites of section 4.2. Pins on M4 are 0.084 um deep and
0.024 um wide, and pins on M5 0.024 um wide and 0.084 um deep.

The pins are listed below by edge, as placed in run 44's final layout. They
stand in six groups at a pitch of 0.096 um, and the span of each group is
measured along its edge from the decoder's origin.

=====  =====  ==================  ====  ===================================================
Edge   Layer  Span (um)           Pins  Ports
=====  =====  ==================  ====  ===================================================
west   M4     152.460 to 165.036  131   ``llr_valid``, ``llr_ready``, ``llr_last``,
                                        ``llr_data[127:0]``
west   M4     165.132 to 171.468  67    ``desc_valid``, ``desc_ready``, ``desc_last``,
                                        ``desc_data[63:0]``
east   M4     159.564 to 166.092  69    ``dec_valid``, ``dec_ready``, ``dec_last``,
                                        ``dec_crc_ok``, ``dec_error``, ``dec_data[63:0]``
north  M5     103.311 to 110.127  72    ``scan_in`` and ``scan_out`` of chains 0 to 7,
                                        16 to 23 and 32 to 51
north  M5     131.823 to 139.983  86    ``reg_clk``, ``reg_rst_n``, ``reg_req``,
                                        ``reg_ack``, ``reg_write``, ``reg_addr[7:0]``,
                                        ``reg_wdata[31:0]``, ``reg_rdata[31:0]``,
                                        ``rst_n``, ``scan_out`` of chains 52 to 59
north  M5     164.367 to 168.399  43    ``clk``, ``test_mode``, ``scan_en``, ``scan_in``
                                        of chains 8 to 15, 24 to 31 and 52 to 59,
                                        ``scan_out`` of chains 8 to 15 and 24 to 31
=====  =====  ==================  ====  ===================================================

The exact pin positions are in the block's LEF.

4. Power
========

4.1 Supply and grid
-------------------

The block has one supply domain with the nets ``VDD`` and ``VSS``, at the
kit's 0.63, 0.70 and 0.77 V at SS, TT and FF. The top's grid is built by
``flow/polar_decoder/pdn.tcl``. The grid below is the committed one, whose
M7 pitch, M8 and M9 strap count and the slices' 0.544 um supply pins
follow from the IR share (section 4.3). The routed top of run 81 has this
grid.

The grid layers are listed below as the committed script builds them.

=====  ==========  ===========  ============  ============  ============================
Layer  Direction   Width (um)   Spacing (um)  Pitch (um)    Use
=====  ==========  ===========  ============  ============  ============================
M1     vertical    0.018        n/a           0.54          rails of the top's rows
M2     horizontal  0.018        n/a           0.54          rails of the top's rows
M5     vertical    0.12         0.072         5.4           top's own area
M6     horizontal  0.288        0.096         5.4           top's own area
M7     vertical    0.544        0.544         2.7           whole die, to partition pins
M8     horizontal  2.0          2.0           8.0           five straps a rail each 40 um
M9     vertical    2.0          2.0           8.0           five straps a rail each 40 um
=====  ==========  ===========  ============  ============  ============================

Each partition has a grid on M1, M2, M5 and M6 with supply pins on M6,
one pair every 5.4 um, 0.544 um wide in the slices and 0.288 um in the
list manager. Over a partition the top has only
its M7, M8 and M9 straps, and the M7 straps meet each of the partition's
pins through a via array. The M8 and M9 straps stand on the bump rows and
columns, so that each bump site lies on a strap of its net.

4.2 Bump sites
--------------

The block is fed from bumps on M9. Each rail has a site every 40 um in x and
y, and the VSS sites are offset from the VDD sites by 20 um in both
directions. In decoder coordinates the sites are the following.

=====  ======================  ======================  =====
Net    x (um)                  y (um)                  Sites
=====  ======================  ======================  =====
VDD    39.2 + 40i, i = 0 to 5  39.2 + 40j, j = 0 to 7  48
VSS    19.2 + 40i, i = 0 to 6  19.2 + 40j, j = 0 to 7  56
=====  ======================  ======================  =====

Each site is a bump pad of 16 um diameter, joined to the M9 straps of its
rail that it covers: the strap through its centre and the rail's two
neighbouring straps, 8 um away, under its rim. The top's sign-off
configuration feeds each pad at five points along the centre strap, 3 um
apart, and at one point on each neighbouring strap, and its IR drop figures
hold for that feed. A chip that feeds the block elsewhere, or through
smaller pads, must repeat the analysis with its feed points.

4.3 IR drop share
-----------------

Each rail may lose at most 3% of the supply between a bump site and any cell
of the decoder. The top takes 2%, from the bump to the partitions' supply
pins and to the top's cells, and each partition 1%, from its supply pins to
its cells. At 0.70 V that is 14 mV at the top and 7 mV in a partition, 21 mV
in all. The chip's drop up to the bump sites is outside these 3%.

A second decoder is fed at separate bump sites through a separate grid, and
the drop inside either decoder does not change. The chip's supply up to the
bumps carries the current of both, about 0.53 A a rail at TT (2 x 184.8 mW
at 0.70 V, section 4.4), and the chip must budget that drop itself. If the
chip joins the bump sites of the two decoders through a chip grid instead of
feeding each site directly, the drop in that grid adds to the decoder's 3%.

The measured figures are listed below.

================  =====  =====  =====  ================
Level             Limit  VDD    VSS    Run
================  =====  =====  =====  ================
``path_slice``    1%     0.50%  0.88%  run 79, sign-off
``list_manager``  1%     0.44%  0.54%  run 80, sign-off
top               2%     1.90%  1.22%  run 81, sign-off
================  =====  =====  =====  ================

Every level meets its share, and the worst drop from a bump site to a
cell is therefore within 2.1% on VSS (1.22% at the top and 0.88% inside
the slice) and 2.4% on VDD. The top's check models each partition by its
supply pins, so the top figure is an estimate of the drop in the layout.

4.4 Power
---------

Power is read at TT on the sign-off workload, and the top takes each
partition's power from that partition's sign-off.

==================  ==========  ===================
Level               Power (mW)  Run
==================  ==========  ===================
``path_slice``      36.7        run 79, sign-off
``list_manager``    31.2        run 80, sign-off
decoder, in all     184.8       run 81, sign-off
==================  ==========  ===================

The SRAM macros take 30.9 mW of a slice and 17.6 mW of the list manager
(runs 79 and 80), 141.2 mW of the decoder in all, and their power is an
estimate (section 12).
At 0.70 V the decoder draws about 264 mA a rail, or 5.5 mA on average at
each VDD site and 4.7 mA at each VSS site.

5. Clocks and resets
====================

5.1 Clocks
----------

The block has two clocks, which are asynchronous. The two decoders of a chip
may take the same clocks.

===========  ==================  ============  ===========  ===================
Clock        Functional period   Shift period  Uncertainty  Domain
===========  ==================  ============  ===========  ===================
``clk``      1,111 ps (900 MHz)  10 ns         35 / 8 ps    decoder
``reg_clk``  10 ns (100 MHz)     10 ns         35 / 8 ps    register port
===========  ==================  ============  ===========  ===================

The uncertainty is given for setup and hold. The port budgets of section 6
are counted from the mean clock arrival at the decoder's registers. The
chip's registers on the other side of a port must be clocked near that
arrival. Run 44's finish report gives clock latencies from 316 ps to 728 ps
at the top's ``clk`` registers and from 28.6 ps to 62.7 ps at its
``reg_clk`` registers, over the SS and FF corners.

5.2 Resets
----------

Each domain has an active-low reset that is asserted asynchronously and
released through a synchronizer (Firth-SCL Interface Description,
section 6). The clock of a domain must run while its reset is low, because
the reset reaches the logic through clocked stages. Both resets must be
asserted after power-up, and they may be asserted and released in any order.
``reg_clk`` may stop between register accesses, because decoding does not
use it.

=============  ======================  ====================================================
Reset          Minimum low time        After release
=============  ======================  ====================================================
``rst_n``      64 ``clk`` cycles       ``llr_ready`` and ``desc_ready`` high within 8
               (71.1 ns)               ``clk`` cycles
``reg_rst_n``  4 ``reg_clk`` cycles    a request raised in the first ``reg_clk`` cycle
               (40 ns)                 is served
=============  ======================  ====================================================

The decoder logic is in reset from the third ``clk`` edge after ``rst_n``
falls. With ``test_mode`` at 1 the synchronizers are bypassed and the pins
drive the logic of both domains directly. Inside the decoder both pins are
bounded to 1,111 ps with no hold check in every mode, because their
assertion has no clock and test patterns hold both inactive through
capture (section 8.1).

6. Interface timing
===================

The data and test ports are budgeted against the mean clock arrival at the
decoder's registers. The input delay is the share of the period used outside
the block before the pin, and the output delay the share used outside after
it. Minimum delays are 0 ps.

==========================================  ========  ==========  ===========  ====================
Ports                                       Clock     Input max.  Output max.  Modes
==========================================  ========  ==========  ===========  ====================
``llr_*``, ``desc_*``, ``dec_*``            clk       500 ps      450 ps       func, capture, mbist
``reg_req``, ``reg_ack``, ``reg_rdata``     reg_clk   4,000 ps    4,000 ps     all
``reg_write``, ``reg_addr``, ``reg_wdata``  reg_clk   4,000 ps                 all
``scan_in[58:0]``, ``scan_out[58:0]``       clk       500 ps      450 ps       func, capture, mbist
``scan_in[59]``, ``scan_out[59]``           reg_clk   500 ps      450 ps       func, capture, mbist
data and scan ports                         as above  4,000 ps    4,000 ps     shift
==========================================  ========  ==========  ===========  ====================

Every input is assumed to be driven by a ``BUFx2_ASAP7_75t_R`` and every
output to carry 4 fF. In func, capture and mbist the setup checks from
``scan_in`` and to ``scan_out`` are cut and their hold checks kept, because
``scan_en`` is 0 there and the chains shift only in the shift mode.
``test_mode`` is static and ``scan_en`` is held by case analysis in every
mode. The reset pins have no input delay and are bounded instead
(section 5.2).

At 900 MHz an LLR or descriptor input leaves the decoder 611 ps of the
period less its setup and the 35 ps uncertainty, and an output must leave
the block within 1,111 - 450 - 35 = 626 ps of the mean arrival.

7. Register port
================

The register port is a four-phase handshake on ``reg_clk`` (Firth-SCL
Interface Description, section 5). The master sets ``reg_write``,
``reg_addr`` and ``reg_wdata``, raises ``reg_req`` and holds all four until
it sees ``reg_ack`` high. It then lowers ``reg_req``, and a new access may
start once ``reg_ack`` is low. An access takes at most 12 ``reg_clk`` cycles
(120 ns) from ``reg_req`` to ``reg_ack``, and ``reg_rdata`` is valid with
``reg_ack`` after a read and holds until the next access is acknowledged.

The access is made in the ``clk`` domain. The crossings at the top are
declared in its sign-off configuration with the schemes below.

===================================  ============  ==============================  ====================
Crossing                             Scheme        Structure                       Modes
===================================  ============  ==============================  ====================
``reg_req`` into ``clk``             synchronizer  ``sync_2ff``                    all
done into ``reg_clk`` (``reg_ack``)  synchronizer  ``sync_2ff``                    all
read data                            qualified     held by the handshake           all
address, write, write data           qualified     held by the handshake           all
``rst_n``, ``reg_rst_n``             reset         ``reset_sync`` in both domains  func, mbist
``rst_n``, ``reg_rst_n``             other         bypass in test mode             capture, shift
``scan_in`` to partition chains      other         setup cut, ``scan_en`` at 0     func, capture, mbist
``test_mode``                        static        held for the whole test         all
===================================  ============  ==============================  ====================

``reg_write``, ``reg_addr`` and ``reg_wdata`` go from the pins straight into
``clk`` registers, which take them only once the synchronized request is
high. They carry the same 4,000 ps input delay on ``reg_clk`` as
``reg_req``, and the chip must keep them stable until ``reg_ack`` is high.
The capture comes at least one ``reg_clk`` period and two ``clk`` periods
after their launch, so their setup check into ``clk`` is given five ``clk``
periods beyond the nearest edge pair of the two clocks (5.6 ns in all), and
their hold check is brought back to the ``clk`` edge before that pair.

8. Test access
==============

8.1 Modes
---------

``test_mode`` and ``scan_en`` are 0 in functional use. Every level is signed
off in four modes, which each set the two pins by case analysis.

=========  ============  =============  ===========  ====================================
Mode       ``clk``       ``test_mode``  ``scan_en``  Reset synchronizers
=========  ============  =============  ===========  ====================================
func       1,111 ps      0              0            in use
shift      10 ns         1              1            bypassed
capture    1,111 ps      1              0            bypassed
mbist      1,111 ps      0              0            in use
=========  ============  =============  ===========  ====================================

``test_mode`` must be set before a test and held for all of it. ``reg_clk``
runs at 10 ns in every mode. Test patterns must hold ``rst_n`` and
``reg_rst_n`` inactive through capture, because the bypassed synchronizers
pass them to the synchronous resets of both domains, and these pins are
not timed for hold. The collar select of the memory test is a
register of the MBIST sequencer, so the mbist mode holds the same constants
as func and differs only in its activity.

8.2 Scan chains
---------------

The block has 60 scan chains, each between the ``scan_in`` and ``scan_out``
port of its number, within one level and one clock domain, with no lockup
latch.

=========  ====================================  ===========  ==========  ======
Chains     Level                                 Clock        Flops       Run
=========  ====================================  ===========  ==========  ======
0 to 31    ``u_slice0`` to ``u_slice3``, 8 each  ``clk``      337 or 338  79
32 to 51   ``u_list_manager``                    ``clk``      383 or 401  80
52 to 58   top                                   ``clk``      389 or 395  81
59         top                                   ``reg_clk``  36          81
=========  ====================================  ===========  ==========  ======

The chains hold 21,609 flops, and the longest has 401 (the limit is 450), so
one load takes 401 shift cycles, or 4.01 us at 10 ns. The scan shift check
passed all 60 chains through the top's ports on the netlists of runs 79 to
81. Because
every scan flop has only an inverted output, a chain of an odd number of
flops inverts the data. The scan-in and scan-out port, level, clock, flop
count, inversion, and first and last flop of each chain are given in the
Firth-SCL Scan Chain and Collar Map, section 1.

A chip with two decoders has 120 chains. Where it joins chains, chain 59 of
each decoder is on ``reg_clk`` and must stay apart from the ``clk`` chains
or be joined to them through a lockup latch in the chip.

9. Memory self-test
===================

9.1 Command sequence
--------------------

The memory self-test runs March C- on all 23 macros in parallel and is
driven through the register port. The registers that it uses are listed
below (Firth-SCL Interface Description, section 5.2).

=====  ==============  ======  ==============================================
Addr   Name            Access  Bits used
=====  ==============  ======  ==============================================
0x01   STATUS          R       0 codeword in flight, 1 and 2 slot full,
                               3 running, 4 done, 5 start refused,
                               6 failure in the last test
0x02   MBIST_CTRL      R/W     write: 0 start, 1 inject a fault, 2 clear
                               the refused bit, 12:8 macro to inject
0x03   MBIST_PASS      R       bit i: macro i passed the last test
0x04   MBIST_CYCLES    R       cycles since the start of the running test,
                               or of the last test once it has ended
=====  ==============  ======  ==============================================

A test is run as follows.

1. Stop offering LLR and descriptor beats, take all output beats, and
   wait until STATUS bits 0 to 2 read 0. No LLR codeword may be partly
   loaded.
2. If STATUS bit 5 is set from an earlier refusal, write 0x4 to MBIST_CTRL.
3. Write 0x1 to MBIST_CTRL. The start is decided in one ``clk`` cycle.
4. Read STATUS. If bit 5 is set the start was refused and no test runs,
   and the sequence starts again at step 1.
5. Read STATUS until bit 3 is 0 and bit 4 is 1. The test ends within
   2,700 ``clk`` cycles (3.0 us) of the start.
6. Read MBIST_PASS and, if needed, MBIST_CYCLES.

While the test runs, ``llr_ready`` and ``desc_ready`` are low, and they open
again at its end. The memories hold no decoder data after a test, so
decoding resumes with a new codeword and descriptor.

9.2 Results
-----------

MBIST_PASS reads 0x7FFFFF when all 23 macros pass, and STATUS bit 6 is 1
after a test in which any macro failed. The bit of each macro is given in
the Firth-SCL Scan Chain and Collar Map, section 2. Bits 5j to 5j + 4 belong
to slice j (``u_slice0`` to ``u_slice3``), and bits 20 to 22 to the list
manager.

The path from each collar to its bit can be tested with a planted fault.
Writing 0x3 + 256m to MBIST_CTRL in step 3 starts a test in which the collar
of macro m inverts one bit of its compare data. MBIST_PASS then reads
0x7FFFFF with bit m alone at 0.

On the netlists of runs 79 to 81 the test took 2,574 cycles, read
0x7FFFFF, and found each of 23 planted faults alone.

10. Partition port budgets
==========================

10.1 Derivation
---------------

Partition ports are budgeted against the mean clock arrival at the
partition's registers. Every partition port is registered inside the
partition except the bank lanes ``xbar_src_*``, which come straight from the
bank macros' read data. The share of the period that a path may use inside
the partition is given in the specification (Firth-SCL Polar Decoder,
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
resulting delays are listed below for the functional period P = 1,111 ps and
for shift at 10 ns.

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
(section 11.2). Every data input of a partition carries a max_transition of
200 ps, and the partitions' timing views give setup and hold as tables over
the slope at the pin from 10 to 200 ps.

10.2 Share left to the top
--------------------------

A path from a registered output of one partition to a registered input of
another may use 45% + 35% of the period inside the two partitions. The top
then has 222 ps for its wires and buffers between the two pins, and 262 ps
once both partitions meet their 20 ps margins. The longest such wire, from
the list manager's east edge to an east slice's outer port, is about 170 um.
A bank lane may use 667 ps inside the slice (647 ps with the margin), which
leaves the top 444 ps (464 ps) up to its crossbar input register.

The partitions' limits name no ports. The budgets are therefore entered in
the partitions' sign-off configurations as ``[[timing.port]]`` entries, with
the values of the table in section 10.1.

11. Constraints
===============

11.1 Files
----------

Each level has one small file for each mode, named ``LEVEL_MODE.sdc`` (for
example ``path_slice_capture.sdc``). It sets the period and the port budgets
of the mode and the case analysis, and then sources the shared files below.
Port delays must follow the clocks, case analysis, drivers, loads and
derates, because the mean clock arrival is measured with all of them in
place.

=================================  =============================================================
File                               Content
=================================  =============================================================
``clk.sdc``                        ``clk`` and its uncertainty
``reg_clk.sdc``                    ``reg_clk`` and its uncertainty (top)
``ports_electrical.sdc``           drivers on every input, loads on every output
``ocv.sdc``                        5% derates on cells and nets
``path_slice_sram.sdc``            10% derates on ``fakeregfile_64x64``
``list_manager_sram.sdc``          10% derates on ``fakeregfile_128x64`` and ``fakeram7_256x32``
``partition_budgets.sdc``          budget fractions and margins of section 10
``path_slice_ports.sdc``           path slice port delays
``list_manager_ports.sdc``         list manager port delays
``polar_decoder_data.sdc``         LLR, descriptor and output interfaces
``polar_decoder_register.sdc``     register port interface
``polar_decoder_scan.sdc``         scan chain ports
``polar_decoder_resets.sdc``       bounds on the reset pins
``polar_decoder_crossings.sdc``    bounds between ``clk`` and ``reg_clk``
=================================  =============================================================

All files lie in ``constraints/``. The port delays use ``at_mean_arrival``
from ``/opt/signoff/sdc.tcl``, which gives ``-clock`` alone before the clock
tree is built and adds the reference pin of the register nearest the mean
arrival after it. Cells and nets are derated by 5% early and late.

11.2 Use in an implementation flow
----------------------------------

The flow reads ``LEVEL_func.sdc`` of each level. The following points apply.

- A mode file finds the shared files in the folder that holds it. Where the flow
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
  top. Each view is written in a session with one corner loaded, and is
  merged from five models written at input slopes of 10 to 200 ps.
- The ORFS synthesis step reads the clock period from the line
  ``set clk_period 1111`` of the mode file.

11.3 Exceptions
---------------

Every exception in the constraints is listed below with its purpose. Each
carries a written reason in its file and stands in every mode unless the
table names the modes.

===============================  ==============================================  ====================================================
File                             Exception                                       Purpose
===============================  ==============================================  ====================================================
``LEVEL_MODE.sdc``               case analysis on ``test_mode`` and ``scan_en``  selects the mode (section 8.1)
``polar_decoder_MODE.sdc``       false setup paths from ``scan_in`` and to       no scan data is captured with ``scan_en`` at 0
                                 ``scan_out`` in func, capture and mbist
``polar_decoder_crossings.sdc``  maximum delay of 1,111 ps between the clocks    bounds each crossing to one ``clk`` period
``polar_decoder_crossings.sdc``  false hold paths between the clocks             the clocks have no hold relation
``polar_decoder_resets.sdc``     maximum delay of 1,111 ps from the reset pins   bounds ``rst_n`` and ``reg_rst_n``
``polar_decoder_resets.sdc``     false hold paths from the reset pins            the reset assertion has no clock
``polar_decoder_register.sdc``   maximum delay of 1,111 ps from the held inputs  bounds ``reg_write``, ``reg_addr`` and ``reg_wdata``
``polar_decoder_register.sdc``   false hold paths from the held inputs           the held inputs have no clock
===============================  ==============================================  ====================================================

No clock groups are used, because they would remove the bound on the
crossings. The partitions have no exceptions besides the case analysis. The
top's limit on any ``set_max_delay`` is 1.111 ns, which the bounds meet. A
chip that takes the decoder's SDC into its constraints must keep these
bounds and must not group ``clk`` and ``reg_clk``.

12. Estimated figures
=====================

The three SRAM masters have a typical timing view only, and the same view is
used at SS, TT and FF with a 10% derate on its cell delays in place of the
5% of other cells. A timing figure at SS or FF on a path that starts or
ends at a macro is therefore an estimate, and so are the partitions' SS and
FF views and the block's SS and FF Liberty, which carry those paths. The
bank lanes ``xbar_src_*``, which come straight from the macros' read data,
are the partition ports most affected.

The power of the SRAMs is read from the same typical views, and the
partitions' limits add a fixed estimate for each instance. The macros'
141.2 mW of the decoder's 184.8 mW (section 4.4) is therefore an estimate,
and so is the IR drop of section 4.3, which follows from it.

The SRAM masters are listed below.

==========================  =========  ===============  ==================
Master                      Instances  Timing view      Added power
==========================  =========  ===============  ==================
``fakeregfile_64x64``       20         typical only     1.2 mW each
``fakeregfile_128x64``      2          typical only     1.8 mW each
``fakeram7_256x32``         1          typical only     1.5 mW
==========================  =========  ===============  ==================

The added estimates come to 29.1 mW of the 141.2 mW.

13. Delivered files
===================

13.1 Hand-off
-------------

``make handoff`` writes the files of one build into ``build/handoff/``, with
a MANIFEST that lists them. The integrator receives the following.

- The GDS of the block, with the partitions in it.
- The block's LEF abstract.
- The block's Liberty views at SS, TT and FF.
- The routed netlists of the top and of both partitions.
- The SPEF of each level.
- A stand-alone SDC file for each of the four modes, which needs no other
  file.
- The partitions' abstracts and their budget SDCs.
- The scan chain and collar map, written again from the delivered netlists
  and compared with the committed Firth-SCL Scan Chain and Collar Map.

In every stand-alone SDC the port delays of a clock count from one register
clock pin (``-reference_pin``), which is the register nearest the mean
clock arrival of that level's routed layout at SS. The slow corner is used
because it sets the setup budgets. The register nearest the mean differs by
corner and mode, and the header of each SDC lists the kept register's
arrival beside the mean at SS, TT and FF. With run 44's top and the
partitions of runs 34 and 35, the kept register lies within 0.21 ps of the
mean at SS and within 4.74 ps at the other corners (Hand-off Views, section
8). The pins exist only in the routed netlists, so a session that reads the
block's LEF and Liberty in their place must remove the ``-reference_pin``
options and count from the clock pins.

The decoder's Liberty views state every port time from its ``clk`` and
``reg_clk`` pins, while the port budgets count from the reference
register. At SS that register's clock arrives 661.6 ps (late) and 570.7 ps
(early) after the ``clk`` pin, and at FF 398.5 ps and 346.2 ps; on
``reg_clk`` the arrivals are 61.5 and 50.2 ps at SS and 35.0 and 29.5 ps at
FF (run 44). The chip's registers on the decoder's ports must be clocked
that much later than its clock pins, and the views' clock tree path arcs
give the chip's clock tree the insertion delay to balance. The views'
delays and checks are written without on-chip variation, so the chip's
early and late derates must be applied to the decoder as to any cell.

Timed in this way, the views agree with flat timing of the routed levels
within 41 ps of setup at SS and 28 ps of hold at FF for the worst port of
each group (34 ps at a single port), and they are never more optimistic
than that (Hand-off Views, sections 3 and 4). The chip must keep this
margin on the decoder's port paths or time them with the netlists and
SPEF. The inputs ``rst_n``, ``reg_rst_n``, ``reg_write``, ``reg_addr`` and
``reg_wdata`` are bounded to 1,111 ps without clock latency, which the
views cannot express. The GDS holds both partitions but not the three SRAM
macros, which have no layout in the kit.

13.2 Sign-off files
-------------------

The sign-off of each level reads the following files, which the flow writes.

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

14. Open items
==============

The design is signed off (section 1). The items below stay open, and only
the first bears on the chip.

======================================  ===========================================  ===============
Item                                    Figure                                       Run
======================================  ===========================================  ===============
Hand-off views                          not written from runs 79 to 81; sections     run 44
                                        2, 3, 5.1 and 13 give run 44's figures
M6 reserve over the slice's macro row   none over the macro row and its keep-out,    run 79
                                        79.56 x 30.10 um
======================================  ===========================================  ===============

The M6 reserve lies inside the block: the top routes over the slices'
logic and the list manager, and the chip routes no wire across the
block's outline (section 2.3).
