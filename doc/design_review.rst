.. ============================================================================
.. design_review.rst
.. Faults found in the plan and their fixes
.. ============================================================================

=========================
Design Review Findings
=========================

1. Method
=========

The plan was reviewed against the requirements by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Only faults that could be shown with a failing case are listed. The
plan was then changed, and each finding names the test or run that covers
it.

2. Findings
===========

Findings R1 to R7 come from the review of the first plan, S1 to S5 from a
second review of the plan, A1 to A4 from the detailed design of the
storage and schedule, A5 to A13 from the integration, the
placements and the sign-off runs, A14 and A15 from tests at the
decoder's ports after the RTL freeze, and A16 from the four-state netlist
simulation. The table gives the failing case, its severity, the fix
and the covering test or run.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covering test or run
   * - R1
     - In a sustained stream at N = 1,024 and A = 512 the second descriptor
       is accepted a few cycles after the first and waits about 3,650
       cycles, so its codeword time is about 7,600 cycles, and its 1,088
       descriptor bits have nowhere to be stored.
     - high
     - A header is accepted only when no codeword is in flight. The mask
       feeds the node-list build directly, and LLRs preload into the free
       channel slot. Codeword time counts from the first descriptor beat.
     - Testbench run ``workload`` (``FIGURE codeword_cycles`` and
       ``codeword_interval``) and its assertion that no header is accepted
       while a codeword is in flight.
   * - R2
     - Recounting the budget for N = 1,024 and K = 523 gives 243 f, g and
       combine steps at a 7-cycle loop and 256 sort steps returning through
       the slices, about 4,700 cycles.
     - high
     - The combine is folded into the partial-sum write of each closing
       leaf. Follow-on sort steps of Rate-1 and SPC nodes run inside the
       list manager from eight magnitudes sent at node start. An f/g output
       bypass serves dependent single-word steps.
     - Reference model cycle count (``model/polar_model.py --budget``) and
       the RTL's count compared with it in run ``workload``.
   * - R3
     - Shortening with odd E gives an information bit followed by a frozen
       bit (u1022 and u1023 at N = 1,024, E = 1,023), which no planned leaf
       covers.
     - high
     - Leaves go down to size 1, so every mask decomposes. Only a mask of
       more than 256 leaves is refused.
     - Run ``mixed``: masks with (information, frozen) pairs including u1022
       and u1023 at N = 1,024, and a mask of more than 256 leaves.
   * - R4
     - An MBIST start while one codeword decodes and another loads either
       deadlocks the loading codeword or overwrites its buffer, and waiting
       for both takes about 10,500 cycles against 8,000.
     - high
     - A start is accepted only when the decoder is idle, otherwise refused
       with a readable bit. The inputs close only while an accepted test
       runs.
     - Runs ``mbist_idle`` (``FIGURE mbist_cycles``, every pass bit),
       ``mbist_busy`` and ``mbist_fault``.
   * - R5
     - ``fakeregfile_64x64`` is 8.36 x 28 um with all 208 signal pins on one
       28 um edge. Five macros turned to the spine need 140 um of a 124 um
       edge, and upright in a row their pins face each other or the slice
       side.
     - medium
     - Macros stand upright along the outer edge in mirrored pairs whose pin
       edges face shared channels of at most 12 um that open toward the
       logic.
     - Floorplan check in CI (orientation, pin-edge direction, channel
       widths).
   * - R6
     - With slices 0 and 1 both MX and 2 and 3 both R0, the east copies'
       lane pins land at the east die edge and 1,024 lane nets run about
       125 um along the spine.
     - medium
     - Orientations MX, R180, R0 and MY, so that all lane groups meet at the
       die centre.
     - Top floorplan check of orientations, and lane timing at the top's
       placement.
   * - R7
     - In func and mbist modes only the collar select was held, so the live
       ``test_mode`` bypass let the raw reset reach synchronous registers
       and ``scan_en`` timed scan paths from an unconstrained port.
     - medium
     - Every mode sets ``test_mode`` and ``scan_en`` by case analysis, each
       with its reason.
     - ``signoff run --early`` on every level in CI, and sign-off crossings
       in each mode.
   * - S1
     - Codeword A (N = 1,024) issues its last leaf step and header B
       (N = 32, another mask) is accepted at once. B's build overwrites the
       node list that A's extraction still needs, and B's leaf steps replace
       the metrics that choose A's survivor. B's output can also overtake
       A's.
     - high
     - A header is accepted only after the previous codeword's last output
       beat has been taken. The mask is kept in registers until then. LLR
       loading still overlaps decoding.
     - Run ``mixed`` (N = 1,024 followed at once by N = 32 with another
       mask), and the header assertion of ``workload``.
   * - S2
     - The planned channel layout puts LLR i in macro (i >= N/2), but N is
       not known while the LLRs of the next codeword load, so a codeword of
       another N is split at the wrong place.
     - high
     - 8-LLR word w is stored at address w >> 1 of the macro given by the
       parity of w. Words w and w + N/16 are then in different macros for
       every N. The pair order is restored on reading.
     - Run ``mixed`` with LLRs of codewords of different N loaded ahead of
       their descriptors.
   * - S3
     - The LLRs of a refused descriptor stay in their slot, so every later
       codeword decodes with the LLRs of the one before it.
     - high
     - A refused descriptor consumes exactly one LLR codeword, up to
       ``llr_last``, whether it has arrived, is arriving or has yet to
       arrive.
     - Run ``mixed``: refusals with their LLRs before, during and after the
       refusal.
   * - S4
     - The list manager registers its idle status, so a start can be
       accepted in the same cycle as the first LLR beat of a codeword, which
       the test then overwrites.
     - high
     - The list manager decides a start in one cycle from its state and that
       cycle's handshakes, and closes both inputs at the next edge.
     - Run ``mbist_busy``: starts at several offsets around the first LLR
       beat of a codeword.
   * - S5
     - The synchronizer's asynchronous clear reaches synchronously reset
       flops directly, so some flops see the reset a cycle before others or
       go metastable (``dec_last`` clearing while ``dec_valid`` stays high).
     - medium
     - Each synchronizer is followed by two plain flops, and every
       synchronous reset is taken from the second, so both edges are
       synchronous. The minimum reset lengths include this delay.
     - Reset paths timed as ordinary paths at sign-off; runs
       ``reset_decoder`` and ``reset_both`` check that all outputs change
       in the same cycle.
   * - A1
     - With a 64-bit macro word and stages 3 to 0 sharing bank word 63, a
       write of stage 1 clears stage 2 of the same path, and with lazy copy
       a path that points to another bank would mix two lineages.
     - high
     - Stages 2 to 0 form one group with one pointer. A write to the group
       copies its other lanes from the same read, so the group in a bank is
       always one path's consistent state.
     - Run ``mixed`` (masks with leaves of sizes 1 to 4 after sorts).
   * - A2
     - One 64-bit partial-sum macro serves two paths, so separate words per
       path would need two accesses a cycle.
     - medium
     - Each 64-bit word holds a 32-bit chunk of both paths, which are read
       and written together in lock step.
     - Runs ``workload`` and ``mixed``.
   * - A3
     - A g step needs the partial sums of the left sibling, which the
       closing of the previous leaf has only just produced, so reading them
       from memory costs a full read loop for every leaf.
     - medium
     - The closing result is kept in the slice and used by the g step that
       follows at once, chunk by chunk.
     - Reference model cycle count; run ``workload``.
   * - A4
     - The closing of a left child at stage k reads stage k through the old
       pointers while the interleaved g step already writes stage k, so
       pointers updated at the first write would redirect the reads.
     - medium
     - Pointers of a written stage are set to the slot itself only after the
       last command of the step.
     - Run ``mixed`` (left-child Rate-1 and SPC leaves after sorts).
   * - A5
     - At ``FG_PER_SLICE`` = 8 each bank word is read by two commands, and
       with the step spacing of the schedule the first read of a word falls
       in the cycle in which the step before writes its hi half, so the
       macro returns an undefined word.
     - high
     - The slice forwards the half-word written in that cycle to the lane
       in place of the read, so the schedule keeps its spacing.
     - Runs ``workload`` and ``mixed`` at ``FG_PER_SLICE`` = 8.
   * - A6
     - The list manager's first placement has 7,961 flops, so 8 chains hold
       996 flops each against the limit of 450.
     - medium
     - The list manager has 20 chains and the top 60.
     - Floorplan check on the placed list manager; ``make check-scan-shift``.
   * - A7
     - The output buffer's flags come from an entry without reset, so
       ``dec_last``, ``dec_crc_ok`` and ``dec_error`` are unknown after
       reset in a four-state simulation.
     - low
     - The flags are held low while no beat is valid.
     - ``make check-fourstate``.
   * - A8
     - The top placed with a near-square list manager (131.6 x 125.3 um) in
       the spine's west half overflows more than 20,000 gcells in a trial
       global route. About 1,100 nets between the list manager and the two
       east slices and 1,024 lane nets of the west slices run 10 to 130 um
       along the two 11.88 um channels beside the spine.
     - high
     - The list manager is narrower and taller (100.6 x 169.6 um), so the
       top's own area reaches under the west slices' lane ends. The buses of
       the east slices leave the list manager's east edge and cross the
       top's own area, which routes on every layer. Lanes and the broadcast
       command and channel buses take the die-centre end of each slice edge.
       The top's cells are kept out of the channels beside the spine.
     - Trial global route of the top's placement (run table); the top's
       global and detailed route.
   * - A9
     - With every block at x = 5.4 um the blocks' M5 pins stand half a
       pitch beside the top's M5 tracks, and pin access stops the top's
       global route (DRT-0073) for every pin of every block.
     - high
     - Blocks upright in x stand at multiples of 0.144 um, blocks mirrored
       in x at x + width = 0.120 um modulo 0.144 um (M3 pins 0.006 um
       beside their tracks, still over them), and the list manager's y at
       a multiple of 0.048 um for its M4 pins.
     - The top's global route (pin access).
   * - A10
     - A timing view written before the partition's tree exists gives its
       ``clk`` pin the unbuffered clock net's load, so the top's tree
       reaches the list manager 5 ns late, or with latency balancing
       inserts 1,679 delay buffers (14 ns) in front of the top's
       registers.
     - high
     - The top is built from views written after the partitions' clock
       trees, from their global route or their finished layout, which give
       ``clk`` about 13 fF and the partition's insertion delay.
     - The top's clock tree run (41 delay buffers).
   * - A11
     - The M3 pins of a slice mirrored in x stand 0.006 um beside the
       top's M3 tracks, and the top's detailed route stops on them
       (DRT-0255 on ``u_slice3/chan_data[54]``). With the platform's track
       offsets (M3 0.009 um, M5 0.012 um) no block position puts both
       layers on track once mirrored.
     - high
     - Every level moves its M5 grid to an offset of 0.015 um, so that
       twice the M3 and M5 offsets agree modulo 0.012 um. Blocks mirrored
       in x then stand at x + width = 0.126 um modulo 0.144 um, with both
       layers on track. This replaces the mirrored position of A9.
     - Pin positions of the slice read back on track (1,278 pins); the
       top's detailed route not yet rerun.
   * - A12
     - Gate-level simulation starts every register at random, and the
       design's own assertions judged that state before any reset had
       acted, so every run stopped in the list manager
       (``lm_survivor``, ``lm_output``).
     - medium
     - The testbench turns the design's assertions off at time zero and on
       once the power-on or random-start reset has acted.
     - Gate-level simulation of the slice, 24 of 24 runs.
   * - A13
     - The sorter's survivor register feeds a slot decode whose 64 outputs
       each reach about 130 register inputs in every slot's rows
       (positions, pointer rows, lineage, flips), besides the sorter's own
       metric selection. The list manager's sign-off run on its run-35
       layout missed setup by 32.5 ps at SS on 65 endpoints, worst
       ``u_core/u_sorter/survive[1]`` to
       ``u_core/u_path_state/position[0][282]``.
     - medium
     - Three copies of the survivor register, each with its own slot
       decode: one for the sorter's outputs, one for the pointer, lineage
       and flip rows, one for the positions. A keep attribute stops
       synthesis from merging them. The loop latency is unchanged, and the
       list manager grows by 339 cells.
     - Testbench and mutants on the changed RTL; the list manager's
       run 47.
   * - A14
     - From idle, MBIST_CTRL = 0x1 starts a clean test. About 100 cycles
       later a write of 0x403 (start, plant a fault, macro 4) is refused
       (STATUS 0x28), yet at the end MBIST_PASS reads 0x007FFFEF and
       STATUS bit 6 is set. The register file loaded the fault fields on
       every write of MBIST_CTRL and the sequencer passed them to the
       collars in every cycle, so a write during a test planted or removed
       a fault.
     - medium
     - The sequencer takes the fault fields with the grant of an accepted
       start and holds them until the next one. MBIST_CTRL still reads
       back bits 1 and 12:8 as last written, which the Interface
       Description now states.
     - Testbench run ``mbist_busy,mbist_hold`` (seven cases, 13 errors on
       the design before the change, none after). The top is not yet
       laid out on this RTL.
   * - A15
     - After reset, 300 refused descriptors (n = 5, K = 5) ahead of any
       LLR codeword, then 300 one-beat codewords and good descriptors.
       At the 256th refusal the 8-bit count of codewords still to discard
       wraps, only 44 codewords are discarded, and every later descriptor
       is decoded from the wrong LLRs until ``rst_n``.
     - high
     - ``desc_ready`` stays low for a header while 255 refused descriptors
       wait for their codewords, so the count never wraps. The LLR slots
       bound the other lead to two codewords.
     - Testbench run ``mixed,refuse_lead`` (300, 255 and 254 refusals
       ahead; the design before the change failed its check of
       ``desc_ready`` and the intake assertion). The list manager is
       not yet routed on this RTL (run 68 stopped in its global route).
   * - A16
     - The four-state simulation of the synthesized netlists (three
       noiseless codewords at N = 256, every register unknown before
       reset) reads ``dec_valid`` and the other output controls unknown
       from 115.5 ns and both readies from about 553 ns. The sequencer's
       ``remaining`` and ``chunk_mask`` and the node builder's
       ``position`` have no reset. The RTL masks their start values, but
       the mapped logic combines a bit with its own complement, which a
       four-state simulation cannot resolve.
     - low
     - The reset clears those registers and the output stage's
       ``remaining`` and ``fill``. The position register is a module of
       its own (``clear_register``) that synthesis keeps, because merged
       into the next-state logic its clear at ``start`` left one bit
       unknown.
     - ``check-fourstate`` on the synthesized netlists, failing before
       the change and passing after it (9 output beats correct); the
       list manager's run 72.
