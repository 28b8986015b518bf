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

5. Not run
==========

Coverage, gate-level simulation and the checks that need a layout were not
run. The RTL starts its first command 3 cycles later than the model counts,
and its codeword time is 2 to 5 cycles above the model's on other masks,
inside the 2% that the bench allows.
