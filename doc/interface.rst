.. ============================================================================
.. interface.rst
.. Ports, registers and reset behaviour of the decoder
.. ============================================================================

=====================================
Firth-SCL Interface Description
=====================================

1. Ports
========

Every port of ``polar_decoder`` is listed below. The data interfaces are
valid/ready: a beat is transferred in a cycle in which both are high at the
rising edge of ``clk``. A source keeps its beat stable while valid is high
and ready is low.

=====================  =====  =====  =========  =======================================
Port                   Dir    Width  Clock      Description
=====================  =====  =====  =========  =======================================
``clk``                in     1                 decoder clock, 900 MHz
``rst_n``              in     1      async      decoder reset, active low
``reg_clk``            in     1                 register port clock, 100 MHz
``reg_rst_n``          in     1      async      register port reset, active low
``llr_valid``          in     1      clk        LLR beat valid
``llr_ready``          out    1      clk        LLR beat accepted
``llr_data``           in     128    clk        16 LLRs, LLR 16b + i in bits 8i+7 to 8i
``llr_last``           in     1      clk        last beat of a codeword
``desc_valid``         in     1      clk        descriptor beat valid
``desc_ready``         out    1      clk        descriptor beat accepted
``desc_data``          in     64     clk        header or mask beat
``desc_last``          in     1      clk        last beat of a descriptor
``dec_valid``          out    1      clk        output beat valid
``dec_ready``          in     1      clk        output beat taken
``dec_data``           out    64     clk        payload bits
``dec_last``           out    1      clk        last beat of a codeword
``dec_crc_ok``         out    1      clk        survivor passed its CRC
``dec_error``          out    1      clk        descriptor refused
``reg_req``            in     1      reg_clk    request, four-phase
``reg_ack``            out    1      reg_clk    acknowledge
``reg_write``          in     1      reg_clk    1 write, 0 read
``reg_addr``           in     8      reg_clk    register address
``reg_wdata``          in     32     reg_clk    write data
``reg_rdata``          out    32     reg_clk    data of the last read (section 5.1)
``test_mode``          in     1      static     0 in functional use
``scan_en``            in     1      clk        0 in functional use
``scan_in``            in     60     clk        scan chain inputs (chain 59 on reg_clk)
``scan_out``           out    60     clk        scan chain outputs
=====================  =====  =====  =========  =======================================

2. Channel LLRs
===============

A codeword of N LLRs arrives as N/16 beats, LLR 16b + i in bits 8i + 7 to 8i
of beat b, with ``llr_last`` on the last beat. LLRs are two's complement, and
-128 is read as -127. The input takes one beat a cycle.

The LLR input holds two codewords. ``llr_ready`` is high while a slot is
free. A slot is freed once the decoding of its codeword has issued its last
read of the channel, and ``llr_ready`` rises 2 cycles later. A slot whose
codeword a refused descriptor discards is freed when the refusal is
decided, and ``llr_ready`` rises 1 cycle before the refusal beat is
presented. The i-th LLR codeword since reset belongs to the i-th
descriptor, and either may arrive first.

The codeword ends at ``llr_last``. Beats after the N/16th are ignored, and
those after the 64th are dropped until ``llr_last``. A codeword with fewer
than N/16 beats decodes from undefined LLRs but keeps the pairing of later
codewords.

3. Descriptor
=============

A descriptor is one header beat followed by max(1, N/64) mask beats, with
``desc_last`` on the last mask beat.

=========  ===========  ===================================================
Bits       Field        Meaning
=========  ===========  ===================================================
3:0        n            log2 N, 5 to 10
14:4       K            information bits, CRC included
31:16      tag          user value, readable as LAST_TAG once output
63:32      reserved     0
=========  ===========  ===================================================

Mask beat m holds mask bits 64m to 64m + 63, bit i for u[i], 1 for an
information bit. For N = 32 bits 63 to 32 of the single mask beat are
ignored. The descriptor ends at ``desc_last``. Mask beats after the last one
that N needs are ignored, and missing beats read as frozen.

``desc_ready`` rises for a header only when no codeword is in flight, that is
4 cycles after the previous codeword's last output beat has been taken, and
stays high for the mask beats. ``desc_ready`` also stays low for a header
while 255 refused descriptors wait for their LLR codewords. A header is
refused as described in section 4.

4. Decoded bits
===============

Each descriptor gives exactly one output codeword, in descriptor order. A
decoded codeword is ceil((K - 11)/64) beats, payload bit a[i] in bit i mod 64
of beat i / 64, unused bits 0, with ``dec_crc_ok`` on every beat and
``dec_last`` on the last.

A descriptor is refused when n is outside 5 to 10, when K < 12, when K
differs from the number of ones in the mask bits that N uses, or when the
mask needs more than 256 leaves. It gives one beat with ``dec_error`` = 1,
``dec_last`` = 1, ``dec_crc_ok`` = 0 and data 0, and consumes exactly one
LLR codeword (up to ``llr_last``), discarded whether it has arrived, is
arriving or has yet to arrive. The refusal beat does not wait for that LLR
codeword.

While ``dec_valid`` is low, ``dec_last``, ``dec_crc_ok`` and ``dec_error``
are 0 and ``dec_data`` is undefined. The output waits without limit while
``dec_ready`` is low. No further header
is accepted until the last beat has been taken.

5. Register port
================

5.1 Protocol
------------

The register port uses a four-phase handshake on ``reg_clk``. The master sets
``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``, holding
them until it sees ``reg_ack`` high. The decoder performs the access in the
``clk`` domain, then raises ``reg_ack`` with ``reg_rdata`` valid for a read.
The master lowers ``reg_req``, and the decoder lowers ``reg_ack``. A new
request may start once ``reg_ack`` is low. An access takes at most 12
``reg_clk`` cycles from ``reg_req`` to ``reg_ack``, and ``reg_ack`` falls
within 12 ``reg_clk`` cycles of ``reg_req`` falling.

From the acknowledge of a read, ``reg_rdata`` holds that read's data until
the next access is acknowledged. After a reset or a write's acknowledge it
is undefined until a read is acknowledged.

5.2 Registers
-------------

Addresses are word addresses. Unlisted addresses and bits read as 0 and
ignore writes. Counters are 32 bits and wrap.

=======  ===============  ======  ==================================================
Addr     Name             Access  Content
=======  ===============  ======  ==================================================
0x00     ID               R       0x53434C38
0x01     STATUS           R       bit 0 codeword in flight, bit 1 slot 0 full,
                                  bit 2 slot 1 full, bit 3 MBIST running,
                                  bit 4 MBIST done, bit 5 MBIST start refused,
                                  bit 6 MBIST failure in the last test
0x02     MBIST_CTRL       R/W     write: bit 0 start, bit 1 inject a fault,
                                  bit 2 clear the refused bit, bits 12:8 macro
                                  to inject; read: bit 0 running, bits 1 and
                                  12:8 as last written
0x03     MBIST_PASS       R       bit i: macro i passed the last test
0x04     MBIST_CYCLES     R       cycles since the start of the running test, or
                                  of the last test once it has ended
0x05     CW_COUNT         R       output codewords since reset, refused included
0x06     ERR_COUNT        R       refused descriptors since reset
0x07     CRC_FAIL_COUNT   R       decoded codewords whose survivor failed its CRC
0x08     LAST_TAG         R       tag of the last output codeword
0x09     SCRATCH          R/W     32 bits, no function
=======  ===============  ======  ==================================================

LLR codewords fill the slots alternately from slot 0 after reset, discarded
codewords included, so the k-th codeword since reset (k = 0, 1, ...) goes to
slot k mod 2. A slot is full from its codeword's last beat until it is freed.
It stays empty for a partly loaded codeword and for one whose descriptor was
refused before its last beat arrived. CW_COUNT, ERR_COUNT, CRC_FAIL_COUNT and
LAST_TAG are updated when a codeword's last beat enters the four-beat output
buffer, which can be before that beat is taken.

The macros are numbered as follows: for slice j, 5j is path 2j's lo bank
macro, 5j + 1 its hi bank macro, 5j + 2 the partial-sum memory, and 5j + 3
and 5j + 4 path 2j + 1's lo and hi macros. Macro 20 and 21 are the channel
buffer macros 0 and 1, and macro 22 the node list.

5.3 MBIST
---------

A write of MBIST_CTRL with bit 0 set is a start. The list manager decides it
in one cycle. The start is accepted only if no codeword is in flight, both
LLR slots are empty, no LLR codeword is partly loaded, no output is pending,
no test is running, and no LLR or descriptor beat is transferred in that
cycle. Otherwise it is refused and STATUS bit 5 is set.

An accepted test lowers ``llr_ready`` and ``desc_ready`` from the next cycle
until it is done. It runs March C- on all 23 macros in parallel and ends
within 2,700 cycles of the start. An accepted start clears STATUS bit 4 and
restarts MBIST_CYCLES. At the end MBIST_PASS and STATUS bits 4 and 6 are updated,
MBIST_CYCLES stops, and the inputs open again. The inputs are closed for 3
cycles more than the final count (2,577 cycles against 2,574). The memories
hold no decoder data after a test.

With bit 1 set in an accepted start, the collar of the macro named in bits
12:8 inverts one bit of its compare data, so that the test reports that
macro alone as failed. Bits 12:8 above 22 plant no fault. The fault is taken
when the start is accepted, a few cycles after its write, and is held until
the test ends. A refused start and a write without bit 0 change bits 1 and
12:8 as read back, but never the fault of a running test.

6. Resets
=========

6.1 Reset of the decoder domain
-------------------------------

``rst_n`` is asserted asynchronously. From the third ``clk`` edge after it
falls, the decoder logic is in reset: ``llr_ready``, ``desc_ready`` and
``dec_valid`` are 0 and stay 0 until the reset ends. Everything in flight is
dropped: buffered LLRs, descriptors, outputs, a running test and its results.
Registers in the ``clk`` domain return to their reset values, and every
register but ID then reads 0. From the third ``reg_clk`` edge after
``rst_n`` falls, the ``reg_clk`` side of the register port is idle and gives
no ``reg_ack`` until the reset ends. An acknowledge before that edge is of
an access made before the reset, and a read then returns data from before
it. A request held across the reset is served within 12 ``reg_clk`` cycles
of the release.

``rst_n`` must be held low for at least 64 ``clk`` cycles. After it rises,
``llr_ready`` and ``desc_ready`` rise within 8 ``clk`` cycles, and a beat
offered in any cycle before that is not accepted.

6.2 Reset of the register domain
--------------------------------

``reg_rst_n`` is asserted asynchronously and resets the register port front
end. ``reg_ack`` is 0 from the third ``reg_clk`` edge after it falls until
the next access is acknowledged. The ``clk`` side of the crossing returns to
idle, and an access in progress is abandoned. A write so abandoned either
takes effect completely or not at all. Decoding is not affected.
``reg_rst_n`` must be held low for at least 4 ``reg_clk`` cycles. A request
raised in the first cycle after it rises is served. A request held high
through the reset is served within 12 ``reg_clk`` cycles of the release,
and a write held through it can then take effect twice.

6.3 Both resets
---------------

Both resets must be asserted after power-up, each with its clock running.
Together they give the union of the two cases. They may be asserted and
released in any order and at any time relative to each other. ``reg_clk``
may stop between accesses, because decoding does not use it.

7. Test ports
=============

``test_mode`` and ``scan_en`` are 0 in functional use. With ``test_mode`` =
1 the reset synchronizers are bypassed and the resets come from the pins.
``scan_in`` and ``scan_out`` carry the 60 scan chains: chains 0 to 7 in
``u_slice0`` up to 24 to 31 in ``u_slice3``, 32 to 51 in
``u_list_manager``, 52 to 58 in the top's ``clk`` domain and 59 in its
``reg_clk`` domain.
