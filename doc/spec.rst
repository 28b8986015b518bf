.. ============================================================================
.. spec.rst
.. Firth-SCL decoder specification and plan
.. ============================================================================

===================================
Firth-SCL Polar Decoder
===================================

1. Design
=========

Firth-SCL is a successive-cancellation list decoder for 5G NR uplink CA-polar
codewords of N = 32 to 1,024 bits, with a list of eight paths and Fast-SSC node
processing. It takes channel LLRs and a descriptor (N, K and the frozen mask)
and returns the A = K - 11 payload bits of the best path, with the result of
its CRC-11 check. It runs at 900 MHz in ASAP7 and contains 23 SRAM macros.

The design is built as three levels, each signed off on its own. The top is
also timed flat. The levels are listed below.

=================  ==================  ==============================  =============  ======
Level              Module              Instances                       Planned cells  Macros
=================  ==================  ==============================  =============  ======
``path_slice``     ``path_slice``      ``u_slice0`` to ``u_slice3``    20,400 each    5 each
``list_manager``   ``list_manager``    ``u_list_manager``              58,300         3
``polar_decoder``  ``polar_decoder``   top                             13,900 own     none
=================  ==================  ==============================  =============  ======

The planned cell counts are those of synthesis at ``FG_PER_SLICE`` = 8,
which section 10 compares with the statement of work's estimate.

A path slice holds two list paths (slice j holds paths 2j and 2j+1). The
list manager holds the path metrics, sort and prune, pointer tables, CRC
units, node sequencer, node list and channel buffer. The top holds the
crossbar between the slices' bank lanes, the register port, the MBIST
sequencer and the reset synchronizers.

The sizing parameter is ``FG_PER_SLICE``, the number of f/g elements in a
slice. It takes the value 8 or 16 and is set to 8 (section 10).

2. Data formats and storage
===========================

2.1 Number formats
------------------

LLRs are 8-bit two's complement values in the range -127 to +127. A positive
LLR favours bit 0. A channel LLR of -128 is read as -127. The hard decision
HD(a) is 1 for a < 0 and 0 otherwise.

Path metrics are 16-bit unsigned values. Every addition saturates at 65,535.

2.2 Tree stages
---------------

With n = log2 N, stage n is the channel and a node at stage s holds 2^s LLRs
(alpha) and, once decided, 2^s partial-sum bits (beta). Stages n - 1 down to
0 are held in the path banks, and stage n in the channel buffer.

2.3 LLR bank
------------

Each path has one bank, built from two ``fakeregfile_64x64`` macros (lo and
hi) that are read and written at the same address. A bank word holds 16 LLRs,
lanes 0 to 7 in the lo macro and lanes 8 to 15 in the hi macro, lane k in bits
8k+7 to 8k of its macro word. The regions of the stages are fixed and do not
depend on N.

=======  ======================================  ===============================================================
Stage    Words                                   Content of word base + w
=======  ======================================  ===============================================================
9 to 4   base(s) = 64 - 2^(s-3), 2^(s-4) words   lo lanes k: alpha[8w + k], hi lanes k: alpha[2^(s-1) + 8w + k]
3        63 (lo)                                 lanes 0 to 7: alpha[0..7]
2        63 (hi)                                 lanes 8 to 11: alpha[0..3]
1        63 (hi)                                 lanes 12 and 13: alpha[0..1]
0        63 (hi)                                 lane 14: alpha[0]
=======  ======================================  ===============================================================

One read of a stage s word (s >= 4) therefore gives the eight pairs
(alpha[8w + k], alpha[8w + k + 2^(s-1)]) that an f or g step combines. Stage 3
pairs are lanes k and k + 4, stage 2 pairs lanes 8 + k and 10 + k, and stage 1
lanes 12 and 13.

A write always covers a whole macro word. A write to stage 2, 1 or 0 writes
the hi macro of word 63 with the new lanes and the other lanes of the same
read, so that stages 2 to 0 of a path always form one consistent group. They
share one pointer (section 3.7).

2.4 Partial-sum memory
----------------------

Each slice has one ``fakeregfile_64x64`` for the partial sums of both its
paths. Bits 31 to 0 of word a are chunk a of the slice's first path and bits
63 to 32 chunk a of its second path, so both paths are read and written in
one access. Each path has 64 chunks of 32 bits.

==========  ====================  ===========================================
Chunks      Content               Use
==========  ====================  ===========================================
0 to 31     x, stage n estimate   written by the closing of the last leaf
32 to 47    L9 (16 chunks)        beta of the left child at stage 9
48 to 55    L8                    beta of the left child at stage 8
56 to 59    L7
60 and 61   L6
62          L5
63          group: L4 to L0       stage i in bits 2^(i+1) - 2 to 2^i - 1
==========  ====================  ===========================================

The base of stage i (5 to 9) is 64 - 2^(i-4). Once the codeword estimate is
complete, chunks 32 to 63 are free and hold the u vector (chunk 32 + w holds
u[32w + 31 .. 32w]).

2.5 Channel buffer
------------------

The channel buffer has two slots of 1,024 LLRs in two ``fakeregfile_128x64``
macros. An LLR beat b (16 LLRs) is split into words 2b and 2b + 1 of 8 LLRs.
Word w is stored at address 64 x slot + (w >> 1) of macro P(w), where P(w) is
the parity (XOR of all bits) of w. Words w and w + N/16 then lie in different
macros for every N, so one read of both macros gives the eight pairs
(alpha[8w + k], alpha[8w + k + N/2]) of a root step, and a beat is written
into both macros in one cycle. The writer needs no N.

2.6 Node list
-------------

The node list is one ``fakeram7_256x32`` and holds one leaf a word, in
decoding order.

=======  =========  ===================================================
Bits     Field      Meaning
=======  =========  ===================================================
1:0      type       0 Rate-0, 1 repetition, 2 Rate-1, 3 single parity check
5:2      stage      s, 0 to 9
15:6     position   p, first u index of the leaf
19:16    steps      sort steps T (0 to 8)
31:20    reserved   written as 0
=======  =========  ===================================================

The descriptor's frozen mask (1,024 bits) is also kept in registers of the
list manager from its acceptance until the last output beat of its codeword.
It gives the information positions for extraction.

3. Decoding
===========

3.1 Encoding convention
-----------------------

The codeword is x = u G_N with G_N the n-fold Kronecker power of
[[1, 0], [1, 1]], without bit reversal. Mask bit i is 1 where u[i] carries
information. The first A information positions carry the payload a[0] to
a[A-1] and the last 11 the CRC bits, so that the K information bits, taken in
increasing position and fed first bit first into a CRC-11 register with
polynomial D^11 + D^10 + D^9 + D^5 + 1 and zero initial state, leave a zero
remainder.

3.2 Node decomposition
----------------------

The root is always split. Every other node of size 2^s at position p is
classified from its mask bits, in this order:

1. Rate-0 (R0): all bits frozen.
2. Repetition (REP): only the last bit carries information. This includes a
   single information bit (s = 0).
3. Rate-1 (R1): all bits carry information (s >= 1).
4. Single parity check (SPC): only the first bit is frozen, with s >= 2.

A node of none of these kinds is split into its two halves, left first. The
leaves, in increasing position, form the node list. Every mask decomposes,
since a single bit is always R0 or REP. A mask that needs more than 256
leaves is refused (section 3.10).

3.3 f and g
-----------

For a pair (a, b):

- f(a, b) = sign(a) x sign(b) x min(\|a\|, \|b\|), negative exactly when one and
  only one of a and b is negative, and zero if either is zero;
- g(a, b, u) = sat(b + a) for u = 0 and sat(b - a) for u = 1, where sat
  clamps to -127 to +127.

The left child of a node at stage s + 1 has alpha_L[j] = f(alpha[j],
alpha[j + 2^s]), and the right child alpha_R[j] = g(alpha[j], alpha[j + 2^s],
beta_L[j]).

3.4 Leaf candidates
-------------------

Each leaf of stage s adds penalties to the path metric PM. Over the leaf's
alpha, S0 is the sum of \|alpha\| over alpha < 0 and S1 the sum of \|alpha\| over
alpha > 0. Each sum is at most 16 bits wide.

- R0: PM becomes PM + S0 and beta is all zero. There is no sort.
- REP: one sort step with candidates PM + S0 (choice 0, beta all zero) and
  PM + S1 (choice 1, beta all one).
- R1 and SPC: the leaf gives each path its eight smallest \|alpha\| as
  m[0] <= m[1] <= ... <= m[7], with their positions q[0] to q[7] (equal
  magnitudes in increasing position), and the parity P of its hard decisions.
  A size below 8 leaves the later entries unused. Each slot keeps its
  lineage (the path whose alpha it uses) and a flip set F over indices 0 to 7.
  Its beta at the end is HD(alpha of the lineage) with the bits at the
  positions q[i], i in F, inverted.
- R1: T = min(7, 2^s) sort steps. Step k has candidates PM (choice 0) and
  PM + m[k] (choice 1, adds k to F).
- SPC: T = min(8, 2^s) sort steps. Step 0 has the single candidate PM + P x
  m[0] (F becomes {0} if P = 1, else empty) and an invalid second candidate.
  Step k >= 1 has candidates PM (choice 0) and PM + m[k] + m[0] if 0 is not
  in F, or PM + m[k] - m[0] if it is (choice 1: k is added to F and 0 is
  toggled). The result is clamped to 0 to 65,535.

In R1 and SPC steps the m[k] and m[0] are those of the slot's lineage.

3.5 Sort and prune
------------------

Candidate 2l + c is the choice c of slot l. Candidates of invalid slots, and
the second candidate of SPC step 0, are invalid. The 16 candidates are
ordered by metric, equal metrics by index, with every invalid candidate after
every valid one. The first eight valid ones survive. Slots are then assigned
as follows:

1. Slot l takes candidate 2l if it survives, else candidate 2l + 1 if it
   survives.
2. The other survivors, in increasing index, take the slots left free, in
   increasing slot number.
3. A slot left without a survivor becomes invalid.

A slot that takes a candidate of slot m copies m's path metric (updated),
lineage, flip set, LLR pointer row and partial-sum pointer row. At the start
of a codeword only slot 0 is valid, with PM = 0.

3.6 Closing a leaf
------------------

When a leaf at stage s and position p is decided, its beta is combined with
the stored left siblings up the tree. The closing stage k is the smallest
k >= s for which bit k of p is 0, or n. The result x_k (2^k bits) is, for
j = 0 to 2^k - 1,

  x_k[j] = beta[j mod 2^s] XOR (XOR over i = s to k - 1, bit i of j = 0,
  of L_i[j mod 2^i]).

For k < n, x_k is written as L_k and is the partial sum of the g step that
follows. For k = n it is the codeword estimate x.

3.7 Lazy copy
-------------

All paths walk the tree in lock step, so every bank is read and written at
the same address in the same cycle. The list manager keeps, for each slot, an
LLR pointer for each of stages 9 to 3 and one for the group of stages 2 to 0,
and a partial-sum pointer for each of L9 to L5 and one for the group L4 to
L0. A read for slot l takes the data of the bank or partial-sum memory that
its pointer names, through the crossbar. Writes go to the slot's own memory,
and then set the pointer to the slot itself. A sort copies pointer rows
(section 3.5).

3.8 End of codeword
-------------------

Each path turns its estimate x into u. For u chunk w (32 bits), the chunks
w' of x whose index is a bitwise superset of w (within n - 5 bits) are added
modulo 2, and the 32-bit result is transformed by G_32. Only chunks with an
information bit are produced. The information bits go to each slot's CRC-11
unit in increasing position. The survivor is the valid slot with the lowest
PM whose CRC passes, equal metrics to the lower slot, or the lowest-PM valid
slot if none passes. Its first A information bits leave on the output port.

3.9 Output format
-----------------

A decoded codeword leaves as ceil(A/64) beats. Payload bit a[i] is bit i mod
64 of beat i / 64. Unused bits of the last beat are 0. ``dec_crc_ok`` is the
survivor's CRC result on every beat, and ``dec_last`` marks the last beat.

3.10 Refused descriptors
------------------------

A descriptor is refused when n is not 5 to 10, when K < 12, when K differs
from the number of ones in the mask, or when the mask needs more than 256
leaves. A refused descriptor gives one beat with ``dec_error`` = 1,
``dec_last`` = 1 and data 0, starts no decoding, and consumes exactly one LLR
codeword (up to ``llr_last``), which is discarded whether it has already
arrived, is arriving or has yet to arrive.

4. Schedule
===========

4.1 Command stream
------------------

The node sequencer in the list manager issues one command a cycle to all four
slices. Every slice executes it with fixed latency, for both of its paths.
The cycle count is set by the issue rules below, which the reference model
follows exactly.

============  ==========================================================
Command       Action
============  ==========================================================
F, G          one f or g word: read 8 pairs of the source stage for every
              path (from its pointer's bank, or the channel), compute, write
              8 LLRs to stage t
CLOSE_G       read the group chunk (63) through the pointer
CLOSE_L       read chunk of L_i through the pointer
CLOSE_B       read one half-word of the leaf's alpha through the pointer,
              for its beta
CLOSE_N       no read; ends a chunk whose result needs no read
UT            read chunk w' of the slice's own x
OUT           read u chunk w of the slice's own memory for output
============  ==========================================================

4.2 Latencies
-------------

Cycle 0 is the cycle in which a command leaves the list manager's output
register.

=============================================  =========  ====================
Event                                          Cycle      Name
=============================================  =========  ====================
Macro read (address registered in wrapper)     3
Crossbar input register, then output register  4, 5
Slice input register (f/g operand)             6
f/g output register                            7
Macro write                                    9
Read distance after write (bank or chunk)      7          RL
Bypass distance (f/g output register reused)   2          BYP
Leaf candidates in the list manager            11         L_CAND, from the last
                                                          command of the step
First sort decision                            14         from the same command
Follow-on sort decision                        +4         SORT_LOOP
Closing commands after the last decision       +1
UT or OUT data in the list manager             9          L_BITS
=============================================  =========  ====================

4.3 Issue rules
---------------

With E = FG_PER_SLICE / 2 elements per path, a step producing stage t takes
C(t) = max(1, 2^t / E) commands, one a cycle, in increasing word order.

1. Decoding starts when the node list is built and the codeword's LLRs are
   loaded. The first leaf's f steps run from stage n - 1 down to its stage.
2. A step that follows a step of C commands starts BYP cycles after that
   step's last command if C = 1, and otherwise max(1, 8 - C/2) cycles after
   it. It takes its operands by bypass exactly when the step before had one
   command. At FG_PER_SLICE = 8 each bank word is read by two commands, and
   the first read of a word can then fall in the cycle in which its hi half
   is written. The slice forwards the written half-word to the lane in that
   case, so the spacing needs no extra cycle.
3. The last step before a leaf feeds its special-node unit. A sorting leaf
   makes its first decision 14 cycles after that step's last command, and each
   later decision 4 cycles after the one before. Its closing commands start 1
   cycle after the last decision. An R0 leaf's closing commands start 1 cycle
   after the step's last command. Both are delayed further where rule 4
   requires it.
4. The closing of a leaf starts at least RL cycles after the last closing
   command (not counting the interleaved G commands) of the closing before
   it.
5. A closing is issued chunk by chunk: for k >= 5 chunks c = 0 to
   2^(k-5) - 1, else one group chunk. A chunk's commands are, in order,
   CLOSE_G if s <= 4, CLOSE_L for each i from max(s, 5) to k - 1 with bit
   i - 5 of c equal to 0, and for R1 and SPC leaves CLOSE_B (one for s <= 4,
   else four). A chunk with none of these has one CLOSE_N. The last command
   of a chunk writes it.
6. For k < n the g step at stage k + 1 follows. Its commands for chunk c
   (32/E for k >= 5, else all C(k)) follow that chunk's last command at
   once. Where the g step's source stage (k + 1 <= 3) was written less than
   RL cycles before its first command, which happens after the closing of
   an R0 left child of size 4 or less, the G command takes its operands by
   bypass. The f/g output register then holds the source word, because the
   feeding step copied the lanes it did not write.
7. The following f steps run down to the next leaf's stage by rule 2, the g
   step counting as the step before.
8. After the final closing (k = n), UT commands start RL cycles after its
   last command. For each chunk w with an information bit (payload or CRC),
   in increasing w, one UT command reads each superset chunk w' in
   increasing w', and the last ends w. The end of a chunk is at least 4
   cycles after the end of the chunk before it (CRC rate).
9. The survivor is chosen 14 cycles after the last UT command, and the
   first OUT command follows 1 cycle later. OUT commands for the information
   chunks follow, one a cycle. The last output beat is presented 11 cycles
   after the last OUT command.

4.4 Cycle budget
----------------

Codeword time runs from the first descriptor beat accepted to the last
output beat taken, with both inputs always valid and the output always ready.
The header is taken in cycle 0 and the max(1, N/64) mask beats in the
cycles after it. The node list build takes 2 cycles a leaf and 4 more, and
the first command follows in the next cycle. The codeword time is the cycle
of the last output beat.

The reference model gives the count node by node (``model/polar_model.py
--budget``). For N = 1,024, A = 512 (K = 523) with the polarization-weight
frozen set the mask decomposes into 82 leaves (18 R0, 22 REP, 19 R1 and 23
SPC) with 256 sort steps. The parts of the count are given below.

==================================  ================  ===============
Part                                FG_PER_SLICE 16   FG_PER_SLICE 8
==================================  ================  ===============
Header and mask beats               16                16
Node list build                     168               168
f and g steps                       955               1,631
Leaf sort steps                     1,664             1,664
Closings                            528               521
End phase (UT, survivor, OUT)       201               201
Total                               3,532             4,201
==================================  ================  ===============

The requirement's 4,500 cycles hold at 16 f/g elements a slice, where this
count is 22% inside them and within the 4,100-cycle margin that the plan
kept. At 8, the value used (section 10), the codeword time scales by the
ratio of the counts at 8 and 16 for the same mask. For the TS 38.212 set
below that ratio is 4,345 / 3,667, which puts the target at 8 at about
5,330 cycles.

The RTL starts its first command later than the model counts, because the
node list is read through the RAM, and every N = 1,024 mask measured takes
4 cycles more in the testbench than the model count. The codeword times of
N = 1,024 and K = 523 at 8 f/g elements are listed below in cycles, by
frozen set.

=============================  =====  =========  ===========================================================
Frozen set                     Model  Testbench  Command
=============================  =====  =========  ===========================================================
polarization weight            4,201  4,205      ``model/polar_model.py --budget``, bench run ``workload``
TS 38.212                      4,345  4,349      ``model/nr_frozen_set.py --sequence FILE``
TS 38.212, shortened, E = 983  4,710  4,714      ``model/nr_frozen_set.py --sequence FILE --rate-matched 983``
=============================  =====  =========  ===========================================================

The TS 38.212 sets follow 3GPP TS 38.212 (NR, Multiplexing and channel
coding), section 5.3.1.2, with the shortening of section 5.4.1 where
E < N. The reliability sequence of its Table 5.3.1.2-1 is not part of the
repository and is read from a file that the user supplies. Of the
shortened lengths E = 524 to 1,023, E = 983 gives the longest count. The
testbench figures of these sets come from its workload test run on the
vectors that the same command writes with ``--cases DIR``
(``+test=workload +case_dir=DIR/``). Both are inside the scaled target, and
the shortened one is above 4,500 cycles.

The count grows with the leaves and sort steps. The mixed case's mask of
256 leaves (the polarization-weight set with pairs of an information and a
frozen bit added, 442 sort steps) takes 7,712 cycles in the testbench, and
6,818 in the model at 16. A mask of 256 single parity check leaves of 4,
with the most leaves that are accepted and the most sort steps that
N = 1,024 allows (1,024), takes 11,575 cycles, the longest of the masks
tried. The target therefore holds for the 5G NR sets above and not for
every accepted mask.

5. Partitions
=============

Partition ports are registered inside the partition, except the bank lanes
``xbar_src_``. The port groups are listed below for one slice.

============  =========  ==============  ====================================
Port          Width      Direction       Content
============  =========  ==============  ====================================
cmd_*         see pkg    in              command (section 4.1)
chan_data     128        in              channel pairs for root steps
xbar_src_*    2 x 128    out             bank lane of each path
xbar_dst_*    2 x 128    in              operands from the crossbar
surv_*        per slice  in              choice and flip list of each slot
cand_*        per slice  out             sums, magnitudes, positions, parity
bits_*        2 x 32     out             u chunks for CRC and output
mbist_*       bus        in / out        collar commands, fail bits
scan_*                   in / out        scan chains, enable, test mode
============  =========  ==============  ====================================

The exact fields are in ``rtl/polar_pkg.sv``.

6. Clocks, resets and modes
===========================

6.1 Clocks
----------

=============  ===========  ==================  ============  ==================
Clock          Port         Functional period   Shift period  Domain
=============  ===========  ==================  ============  ==================
``clk``        ``clk``      1,111 ps (900 MHz)  10 ns         decoder
``reg_clk``    ``reg_clk``  10 ns (100 MHz)     10 ns         register port
=============  ===========  ==================  ============  ==================

The clocks are asynchronous. Setup uncertainty is 35 ps and hold uncertainty
8 ps. On-chip variation is 5% on cells and nets and 10% on the SRAMs, whose
views are typical only.

6.2 Resets
----------

Each domain has an active-low reset, ``rst_n`` and ``reg_rst_n``. Each is
asserted asynchronously and released through a two-stage synchronizer of
asynchronous-clear flops, followed by two plain flops, so that both edges of
the reset seen by the logic are synchronous. Each domain also takes a
synchronized copy of the other domain's reset for its side of the register
crossing. In ``test_mode`` the synchronizers are bypassed. Partitions take
the synchronized reset on ``rst_n`` and register it once. Datapath registers
have no reset. Some control registers whose start value the RTL masks are
reset as well, where the mapped logic combined a bit with its own
complement, which a four-state netlist simulation leaves unknown (Design
Review Findings, A16).

The minimum lengths follow from these pipelines and are stated in the
interface description.

6.3 Modes
---------

=======  ========  =============  ===========  ==============
Mode     ``clk``   ``test_mode``  ``scan_en``  Collar select
=======  ========  =============  ===========  ==============
func     1,111 ps  0              0            0
mbist    1,111 ps  0              0            1
capture  1,111 ps  1              0            free
shift    10 ns     1              1            free
=======  ========  =============  ===========  ==============

7. Test
=======

Scan chains are stitched after placement, by location, each chain within one
partition or the top and one clock domain, with at most 450 flops. Each
slice has 8 chains. The list manager's first synthesis gave 7,961 flops,
which need at least 18 chains of 450, so it has 20. The top has 8, and its
``reg_clk`` flops form a chain of their own. That makes 60 chains.

MBIST runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up
r0) on all 23 macros in parallel over 256 addresses. Each collar skips
addresses beyond its depth.

8. Floorplan
============

The die is built around a horizontal spine that holds the list manager at
its west end and the top's own logic (crossbar, register port, MBIST
sequencer, output buffer) east of it. Two slices stand above the spine and
two below it, turned so that every slice's port edge faces the spine and
every lane group meets near the die centre: ``u_slice0`` upper west (MX),
``u_slice1`` upper east (R180), ``u_slice2`` lower west (R0) and
``u_slice3`` lower east (MY). LLRs and descriptors enter on the west edge,
decoded bits leave on the east edge, and the register port, test pins,
clocks and resets sit on the north edge over the channel between the upper
slices.

The outlines are listed below. They followed the synthesized area at the
planned utilization when the RTL was frozen, and each partition's settings
now name its outline, which the floorplan stage takes as fixed (run 62 on).

=================  =================  ===========  =======================================
Block              Outline (um)       Utilization  Macros
=================  =================  ===========  =======================================
``path_slice``     124.524 x 63.450   52%          five 64x64 upright along the south edge
``list_manager``   100.602 x 169.560  54%          channel buffer pair and node list, south-west
``polar_decoder``  271.728 x 331.020               the five blocks
=================  =================  ===========  =======================================

The utilization of a partition is its cell and macro area over its core
area, measured on the placed design with its scan flops, before the clock
tree and timing repair (the scan-stitched placement). The tree, the hold
delay cells, the repair buffers and the port buffers come later and raise
it. The floorplan check judges the target within 2 points on that
database and prints the figure of the database that it checks beside it,
and the README gives both.

The RTL is frozen at commit ``ca5356c``, and the die outline above is fixed
with it. It follows from the two partition outlines, which the synthesized
area of that RTL gives at the planned utilization, with 11.88 um channels
and a 5.4 um margin. A later RTL change needs a reason from a report, a
review finding or a failing test, and is recorded in the review table.

In the slice's own layout the ports stand on the north edge. The east 42% of
that edge (0.58 to 1.00 of its length) holds the crossbar lanes, and the
next 14% (0.44 to 0.58) the broadcast command and channel buses with the
clock, reset, MBIST and test ports, so that both groups end at the die
centre in every copy. The rest of the edge holds the candidate, survivor and
bit ports, facing the list manager or the top's own area. The five macros
stand upright along the south edge in mirrored pairs (path 0's banks, the
partial sums, path 1's banks), each pair's pin edges facing a shared 11.9 um
channel that opens toward the logic. The f/g array and special-node units
lie between the macros and the port edge.

The list manager is 2.9 times its planned size, and its outline is tall
rather than 125 x 55 um. Its width is chosen so that its east edge stands
west of the west slices' lane ends, and the top's own area then lies
directly under or over the lanes of all four slices. The list manager's
north edge faces ``u_slice0`` and its south edge ``u_slice2``. The buses of
``u_slice1`` and ``u_slice3`` leave its east edge, upper and lower third,
with the command, channel and crossbar-select buses between them, and
cross the top's own area, which routes on every layer, rather than the
channels. The LLR and descriptor inputs stand on its west edge, beside the
channel buffer macros.

Channels between blocks and to the die edge are 11.88 um. The die margins
carry only wires, under hard placement blockages. The channels along the
spine carry the broadcast branch nets beside the slices' port edges, and
take soft blockages, which keep the global placer's cells out and leave
room for the buffers that the slew repair puts on those nets. Under hard
blockages the repair's buffers there were legalized up to 69 um away, and
the top's global route after the repair did not end. The channels between
the two slices of a row take buffers for the test and clock nets that run
north. Each open stretch of a row beside a hard blockage holds a well
tap, since the taps spaced along the full rows fall under it.

The command and channel buses leave the list manager's east edge and reach
all four slices, about 340 um of wire for each bit. Each of these nets is
split by one repeater for each slice. A repeater starts under the centre of
its slice's pins: inside the spine for the east slices, whose branches then
cross the top's own area and enter a channel only below their pins, and in
the channel for the west slices, whose pins stand over the list manager.
With one repeater for each row of slices, the branch to an east slice ran
about 100 um along the channel beside the west slice's lanes, and the
top's global route needed 19 extra iterations and sent nets round the die
margins (run 61); with one for each slice it needed 7 (run 63).

A partition's abstract obstructs M1 to M5 over the whole outline except a
notch round each signal pin, one minimum spacing wide, and M6 except the
bands left to the top. The obstructions are spaced as minimum-width wires,
so that the top reaches each pin from outside the outline and never runs
along the partition's own wires at its edge.

Partitions route on M1 to M6 and keep a third of the M6 tracks free over
the block for the top, in bands of 1.8 um every 5.4 um. The slice keeps no
band over its macro row and the row's 1 um keep-out (x up to 79.56 um,
y up to 30.10 um in the slice's own frame). The macros block M1 to M4, so
the wires between their pins and the cells beyond them cross the row on
M6, and with the bands there the slice's router left four M6 violations
over ``g_bank[1]``'s upper macro (runs 48 and 51). The slice's abstract
obstructs M6 over the row, so the top's wires keep off it.

The partitions' grid has M1 and M2 rails and M5 and M6 straps, with
supply pins on M6. The top routes on M1 to M7 and adds an M7, M8 and M9
mesh, fed at bump sites on M9 on a 40 um grid per rail.

The static drop is at most 3% of the 0.7 V supply on each rail, and the
drops of the two levels add, so 1% (7 mV) is allotted to each partition
and 2% (14 mV) to the top. The currents are those of the sign-off power
analysis at TT on run 44, with the SRAM powers at their estimates: 36.8 mW
a slice (52.6 mA) and 31.4 mW for the list manager (44.8 mA), 178.6 mW for
the five partitions of the 185.7 mW in all.

A partition's M6 straps are its supply pins, one pair every 5.4 um, the
M6 period in which 1.8 um is left to the top. At the top the sign-off
check draws each partition's current from those pins, so the pins carry
it to the top's M7 straps that cross them. Their width is therefore set
by the top's share. The kit's width table for M6 ends at 0.544 um, and a
pair of that width with its 0.096 um gap takes 1.18 um of the 3.6 um that
the partition keeps in each period, which leaves 2.4 um of M6 to its own
wires. In run 34 the slice used 37% of its M6 and the list manager 19%.

The top's M7 straps are 0.544 um wide, the width table's end, so their
pitch is the free choice, and so is the number of M8 and M9 straps to a
bump pitch. M7 is 1.7% used by the top's signals (run 44). The drop was
analysed with the sign-off IR check on the top's power grid stage, with
the partitions' currents alone, for each change in turn. The table below
gives the worst drop.

===========================================================  =======  =======
Grid                                                         VDD      VSS
===========================================================  =======  =======
M6 pins 0.288 um, M7 every 10.8 um, 3 M8/M9 straps (run 44)  4.20%    4.44%
M6 pins 0.544 um                                             2.91%    3.11%
and M7 every 5.4 um                                          2.60%    2.49%
and M7 every 2.7 um                                          2.24%    2.17%
and 5 M8/M9 straps of each rail to a bump pitch              1.80%    1.71%
===========================================================  =======  =======

The grid is built to the last line in the slices and at the top: 0.544 um
M6 pins in the slices, M7 straps of each rail every 2.7 um, and five
2.0 um M8 and M9 straps of each rail to a bump pitch, 8 um apart. The
top's own cells add their current to this, and the remaining margin of
about 0.2% is for them. The drop at the list manager reads 0.62% with
0.544 um pins and 0.72% with 0.288 um, and with 0.544 um its global route
ended at 39 overflows and lost 100 ps (run 47), so its pins stay at
0.288 um.

The analyses above feed each bump at one point. The routed top of run 66
then read 2.54% on VDD at (168.0, 261.1) um, over the slices' port edge and
about 20 um from the nearest VDD bumps. A point feed puts each bump's
current into one strap at one point. A bump is a pad of 16 um diameter
over three straps of its rail, so the sign-off configuration now feeds each
pad at seven points on those straps (Integration Notes, section 4.2). No
routed top has yet been analysed with that feed.

9. Budgets
==========

Partition ports are budgeted against the mean clock arrival. A registered
output uses at most 45% of the period inside the partition and a registered
input at most 35%. The bank lane output may use up to 60%.

The input share was 25% until the first clock trees were built. Each input
then needed 40 to 70 ps of hold delay at FF against its -10 ps minimum
delay, which with the clock's own 5% derates is up to 150 ps at SS, more
than the 223 ps left inside at 25% allowed beside the register's setup. At
35% the wires between two partitions keep 20% of the period (222 ps), and
the longest of them, from the list manager's east edge to the outer end of
an east slice's port edge, is about 170 um.

An input budget also depends on the slope at the pin. At SS the worst input
path of either partition loses about 0.35 ps for every ps of slope, mostly
where a hold delay cell follows the pin. Each partition's timing view
therefore gives its setup and hold values as tables over the slope at the
pin, at 10, 50, 100, 150 and 200 ps, and every data input carries a
max_transition of 200 ps, which the top's repair must meet. The limit lies
below the kit's 320 ps because the view sees the partition's own wire
behind a pin only as capacitance.

10. Sizing
==========

The first synthesis (OpenROAD-flow-scripts, slow corner, LVT and RVT cells,
``FG_PER_SLICE`` = 16) gave the cell counts below, macros included.

=================  ==========  ===========  =======
Level              Cells       Instances    Total
=================  ==========  ===========  =======
``path_slice``     25,595      4            102,380
``list_manager``   57,092      1            57,092
``polar_decoder``  13,896      1            13,896
All                                         173,368
=================  ==========  ===========  =======

The total is 55% over the planned 112,000. The f/g array is the part of the
slice that ``FG_PER_SLICE`` scales, and halving it saves about 3,300 cells a
slice in a first mapping, so 8 comes nearer the plan than 16. At 8 the
reference model gives 4,201 cycles for the workload codeword, inside the
target as it scales at 8 and also inside 4,500 cycles (section 4.4).
``FG_PER_SLICE`` is set to 8.

Synthesis of the frozen RTL at ``FG_PER_SLICE`` = 8, with the list
manager's survivor register copies (Design Review Findings, finding
A13), gives the planned cell count of each level below, beside the
statement of work's estimate. The design is neither padded nor cut to
reach an estimate.

=================  ==========  ==========  ====================================================
Level              Estimate    Planned     Main contents
=================  ==========  ==========  ====================================================
``path_slice``     20,000      20,345      f/g array (8 elements), special-node units, banks
``list_manager``   20,000      58,280      path state, sorter, candidate forming, output queue
``polar_decoder``  12,000      13,889      128-bit 8x8 crossbar, register port, MBIST
All                112,000     153,549     four slices, list manager, top
=================  ==========  ==========  ====================================================

The slice and the top are within 2% and 16% of the estimate. The list
manager is 2.9 times it, and its modules account for the difference as
listed below (cells, from the synthesis report).

=========================  =======  ================================================
Module                     Cells    Cause
=========================  =======  ================================================
``lm_path_state``          13,307   eight slots of positions (72 bits), pointer
                                    rows (42 bits), lineage, flips and metrics, each
                                    with an 8:1 copy multiplexer for lazy copy
``lm_candidates``          9,979    follow-on candidates of Rate-1 and single parity
                                    check nodes from each path's eight smallest
                                    magnitudes, formed in the list manager
``lm_sorter``              9,819    120 pairwise compares of 17-bit metrics, rank
                                    count and slot decode (three copies)
``lm_output``              6,045    output queue of decoded beats
``lm_mask_store``          3,273    frozen mask of the node-list build
``lm_survivor``            2,695    eight CRC-11 units and the survivor choice
Other modules and ports    13,162   sequencer, node builder, channel buffer, port
                                    registers of the four slices' buses
=========================  =======  ================================================

The estimate counted a list manager of path metrics, a sort and pointer
tables. The plan's follow-on sort steps inside the list manager, which
keep the codeword within its cycle budget, add the candidate forming and
the per-slot positions and flip lists, and lazy copy puts a copy
multiplexer on every slot row. These are the function's own cost, so the
plan keeps them and states the larger size.
