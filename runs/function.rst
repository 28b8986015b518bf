.. ============================================================================
.. function.rst
.. Testbench, mutant and model runs of the RTL
.. ============================================================================

=====================================
RTL Function Runs
=====================================

1. Design
=========

These runs judge the RTL through the top-level testbench, with the sign-off
command's bench and mutant checks:

.. code-block:: text

   signoff run signoff/polar_decoder.toml --only lock,design,bench --out build/so_bench
   signoff run signoff/polar_decoder.toml --only mutants --out build/so_mut

The reference model's figures come from ``python3 model/polar_model.py
--budget``.

2. First integration
====================

The first run of the bench on the complete RTL produced output beats with
the right framing but wrong data and ``dec_crc_ok`` = 0 on every codeword,
and the reset runs failed on the ready outputs.

.. code-block:: text

   FAIL  bench        0 of 12 items passed, 54 s
         fail run/test=workload: BENCH FAIL, after: [4217.911 ns] ERROR: entry 0 (codeword 0) beat 0:
         got err 0 crc 0 last 0 data 45081cf2250b007f, expected err 0 crc 1 last 0 data 0bd834bfe512987f

The node sequencer set the bypass flag on every f step of one command,
including a stage-3 step after a two-command stage-4 step. The f/g output
register then held only the second half of stage 4, so every leaf below
stage 4 decoded from half-stale LLRs. The flag now follows the step before.
The ready outputs of the list manager dropped one edge after the logic
behind them entered reset, so an input beat could be taken in reset. The
inputs now close at the edge at which the partition's reset register takes
the reset.

3. Results
==========

The table gives the figures of the runs before and after the fixes, and at
the two values of ``FG_PER_SLICE``.

=============================  ==========  ===========  ===========  ===========
Figure                         First run   Fixed, 16    8            8, final
=============================  ==========  ===========  ===========  ===========
Bench runs passing             0 of 12     12 of 12     12 of 12     12 of 12
codeword_cycles                n/a         3,536        4,205        4,205
Model's codeword time          3,532       3,532        4,201        4,201
codeword_interval              n/a         3,540        4,209        4,209
mbist_cycles                   n/a         2,574        2,574        2,574
Mutants caught, all (bar 26)   n/a         22 of 30     n/a          28 of 30
Mutants caught, control (14)   n/a         17 of 20     n/a          17 of 20
=============================  ==========  ===========  ===========  ===========

The bench's 12 runs take 7.4 s together, against 20 s allowed.

4. Mutants
==========

The first mutant run left eight survivors in the draw over all modules. New
tests answered six: refusals for every header reason (n = 3, 11 to 15, K <
12, K against the mask's ones), a 16-beat codeword under long output
back-pressure, eleven low-SNR codewords from N = 64 to 1,024 of which seven
decode to a payload other than the one sent, a mask with size-64 repetition
nodes, and a check of every codeword's time against the model on an
unstalled repeat of the mixed stream.

Two survivors remain in that draw and three in the control draw:

- ``rtl/lm_sorter.sv:61``: one term of the metric comparison, which matters
  only for metrics 256 or more apart with a particular bit pattern, and
  then only if it pushes out the eighth survivor. None of about 200 low-SNR
  codewords reached it.
- ``rtl/reset_sync.sv:19``: the second stage of the ``reg_rst_n``
  synchronizer into ``clk`` left without reset, which delays the ``clk``
  side's entry into reset by one cycle. The interface allows either outcome
  of an access that the reset abandons, so no port shows it.
- Control ``rtl/lm_path_state.sv:238``, ``rtl/register_port.sv:52`` and
  ``rtl/lm_crc11.sv:60``: the first and last are probably equivalent (the
  proof timed out), the second changes ``reg_rdata`` only while ``reg_ack``
  is low, where it is not defined.

5. Coverage and later mutant runs
=================================

Coverage joined the checks with the commands below, each with an output
folder of its own.

.. code-block:: text

   signoff run signoff/polar_decoder.toml --only coverage --out build/cov/after_coverage
   signoff run signoff/polar_decoder.toml --only mutants --out build/cov2/mutants

The first coverage run reached 99.94% of lines (1,759 of 1,760) and 99.36%
of branches (625 of 629). Two of the points left were reachable and got
stimulus: a descriptor that ends on its header beat, which must be refused,
and a test-mode phase in run ``reset_both``, in which the reset
synchronizers are bypassed and the inputs close two edges earlier. The
other two are excluded in the top's sign-off configuration with their
reasons (an unused state code and a clamp that no input reaches).

Three survivors of section 4 were caught by new checks: a deep-noise vector
(N = 512, K = 267) whose last list place is decided across a metric
difference of 512 (``lm_sorter.sv:61``), resets during the CRC steps of a
codeword's last chunks (``lm_crc11.sv:60``), and a check in every run that
``reg_rdata`` holds a read's data until the next acknowledge, which the
interface now states (``register_port.sv:52``).

=============================  ==========  ===========
Figure                         Before      After
=============================  ==========  ===========
Lines covered                  99.94%      100%
Branches covered               99.36%      100%
Mutants caught, all (bar 26)   28 of 30    29 of 30
Mutants caught, control (14)   17 of 20    19 of 20
Bench simulation time          7.4 s       13.7 s
=============================  ==========  ===========

Two survivors remain and are listed as weaknesses of the bench:

- ``rtl/reset_sync.sv:19``, the second stage of the ``reg_rst_n``
  synchronizer into ``clk`` left without reset. The ``clk`` side enters
  reset one cycle later, and the interface allows either outcome of an
  access that the reset abandons, so no port shows it.
- Control ``rtl/lm_path_state.sv:238``, which changes the crossbar select
  only for commands that make no crossbar read. It is probably equivalent,
  but the proof did not finish, so it stands as a survivor.

6. Bench additions and partition mutants
========================================

The mixed run now sends two extra mask beats, the complement of the last
one, after each decodable N = 1,024 descriptor, which the list manager
must discard, and decodes one more codeword (N = 256, K = 140 at 1.0 dB).
The vector generator checks that every list slot of every codeword holds
a survivor that passes its CRC. The bench then took 13.35 s of the 20 s
allowed.

The table gives the mutant figures of the full sign-off runs and of the
top's CI run on this bench.

===============================  =================  ==========  ===========
Level and run                    All (bar 85%)      Control     Survivors
===============================  =================  ==========  ===========
Top, CI function run             29 of 30 (96.7%)   19 of 20    28; 105
Path slice, run 33 sign-off      27 of 30 (90.0%)   14 of 20    2, 18, 26; 91, 93, 97, 101, 103, 106
List manager, run 35 sign-off    28 of 30 (93.3%)   20 of 20    19, 25
===============================  =================  ==========  ===========

The list manager's run also found one mutant of the whole draw
equivalent and drew another. The extra mask beats and the new codeword
catch the list manager's mutants 10 (a bit of the descriptor row count),
14 (one CRC unit's pass flag) and 26 (a bit of the path state's LLR
pointer), which survived run 29's sign-off. Two survivors stay as
weaknesses of the bench. Mutant 19 holds a clock gate's test enable at 0,
which only scan shift shows, and the bench runs no scan. Mutant 25 drops
the parity term of ``flip_next`` in ``lm_path_state``, and no run makes a
single parity check step that depends on it.

The slice's control draw stands exactly at its 70% bar. Its survivors in
``slice_special_node`` and ``slice_min8_merge`` (the first-batch flag, a
held magnitude bit and a merged position bit), ``slice_command_pipe`` (a
sort command bit), ``slice_address_map`` (the u transform and sum read
selects, the close write and the leaf half) and ``slice_closing`` (the
close of a Rate-N node) are weaknesses of the bench, which reaches the
slice only through the top.

7. Not run
==========

Gate-level simulation by the sign-off command runs in the full sign-off
runs of each level. The RTL starts its first command 3 cycles later than
the model counts, and its codeword time is 2 to 5 cycles above the model's
on other masks, inside the 2% that the bench allows.
