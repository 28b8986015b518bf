# Firth-SCL polar decoder

Firth-SCL is a successive-cancellation list decoder for 5G NR uplink CA-polar
codewords of 32 to 1,024 bits, with a list of eight paths and Fast-SSC node
processing (Rate-0, repetition, Rate-1 and single parity check leaves down to
size 1). It takes channel LLRs and a descriptor with the frozen mask, and
returns the payload of the best path with its CRC-11 result. It is built in
ASAP7 for 900 MHz as three levels: four placed copies of the path slice
partition (`u_slice0` to `u_slice3`, two list paths each), the list manager
partition (`u_list_manager`: metrics, sort and prune, pointer tables, CRC,
node sequencer, node list and channel buffer) and the top (`polar_decoder`:
crossbar, register port, MBIST sequencer and reset synchronizers), with 23
SRAM macros.

![Assembled decoder from its merged GDS](runs/polar_decoder_gds.png)

The picture is the assembled decoder of run 81 (`runs/table.rst`; slice of
run 79, list manager of run 80, on the current RTL), drawn
from its merged GDS by `make picture` (`scripts/gds_picture.py`): the
cells on M1 in grey, M4 in blue and M6 in orange. The four path slices
stand above and below the spine, the list manager in the spine's west
half and the top's own cells in its east half. The kit's SRAM macros have
no layout, so they stand as the white areas with their M4 and M6 pins,
five along each slice's outer edge and three in the list manager's
south-west corner. The routed path slice of run 59 is in
`runs/path_slice_gds.png`, drawn from its GDS by the same script, with its
M6 wires over the macro row along its south edge.

Every level gives **SIGNOFF PASS** on the current RTL: the path slice
(run 79), the list manager (run 80) and the top on their final views
(run 81), all three built at full size from the files committed at
`b549cd6` into an
empty build folder by the layout steps of `make signoff`. On that build
folder `make signoff` passes 15 of 15 steps (the layout stages kept by
their content stamps, then the three sign-off runs and the own checks,
12,482 s at four jobs a sign-off run).

- Path slice, run 79: setup +10.8 ps at SS, hold +3.8 ps at FF, static
  IR drop VDD 0.50% and VSS 0.88%, port skew 19.6 ps.
- List manager, run 80: setup +1.1 ps at SS, hold +7.2 ps at FF, IR drop
  VDD 0.44% and VSS 0.54%, port skew 23.1 ps.
- Top, run 81: setup +40.8 ps at SS, hold +8.0 ps at FF, IR drop VDD 1.90%
  and VSS 1.22% fed at the bumps, port skew 23.3 ps at SS against
  55.6 ps (0 of 314 port registers over), worst pin slew 318.7 ps against
  320 ps.

On the routed netlists of the three runs, flat timing passes in all 8
mode and corner sessions (worst setup +9.71 ps, worst hold +7.94 ps), and
the four-state, scan shift, MBIST and SLVT checks pass. One requirement
is a listed miss, in `signoff/pending`: the slice reserves no M6 for the
top over its macro row (79.56 x 30.10 um). `make handoff` and a release
have not been run on these layouts.

## Targets and results

Each figure names the run that made it. Bench figures come from
`signoff run signoff/polar_decoder.toml --only lock,design,bench,coverage,mutants`
on the committed RTL (`runs/function.rst`); layout figures from the runs
listed in `runs/table.rst` and their records.

| Target | Specification | Result | Run |
|---|---|---|---|
| Codeword time, N = 1,024, A = 512 | at most 4,500 cycles at 16 f/g elements a slice, about 5,330 as it scales at the 8 used (Firth-SCL Polar Decoder, section 4.4) | polarization-weight frozen set 4,205 cycles (model 4,201); TS 38.212 frozen set 4,349 (model 4,345), 4,714 shortened to E = 983 (model 4,710) | bench run `workload`; `model/nr_frozen_set.py` with a user-supplied reliability sequence and the bench's workload test on its `--cases` vectors |
| Codeword interval, sustained | at most 4,500 cycles | 4,209 cycles | bench run `workload` |
| Model count at FG_PER_SLICE 16 / 8 | about 4,100 for margin | 3,532 / 4,201 cycles | `model/polar_model.py --budget` |
| MBIST, all 23 macros | at most 8,000 cycles | 2,574 cycles, every pass bit read back | bench run `mbist_idle` |
| FG_PER_SLICE | 8 to 16, nearest 112,000 cells | 8 | first synthesis, spec section 10 |
| Cells, synthesized | about 112,000 (statement's estimate); planned 153,549 (spec section 10) | 153,549 (20,345 per slice, 58,280 list manager, 13,889 top) | synthesis at `32d2b65` |
| Placed setup slack (SS, ideal clocks) | within 55 ps of 1,111 ps | slice +28.2 ps, list manager +16.9 ps, top +15.1 ps | runs 15, 16, 17 |
| Setup slack after global route | 0 at sign-off | slice +2.98 ps (run 79), list manager -21.74 ps (run 80), top +25.49 ps on the final views of runs 79 and 80 (run 81), each after the global route stage's repair; the ECO passes close the rest | runs 79, 80, 81 |
| Routed slice, extracted (SS / FF) | 0 at sign-off | sign-off: setup +10.8 ps at SS, hold +3.8 ps at FF; finish stage +11.1 ps and +4.2 ps, 24,197 cells, 57.12% (three ECO passes, constraints read again on the extracted parasitics) | run 79, sign-off |
| Hold slack after global route (FF) | 0 at sign-off | slice +3.03 ps (run 79), list manager -1.83 ps (run 80), top +3.01 ps (run 81) | runs 79, 80, 81 |
| Routed list manager, extracted (SS / FF) | 0 at sign-off | sign-off: setup +1.1 ps at SS, hold +7.2 ps at FF; finish stage setup +1.8 ps, hold +7.4 ps, 0 router violations, 64,546 cells, 59.62% (three ECO passes, constraints read again on the extracted parasitics) | run 80, sign-off |
| Routed top, extracted (SS / FF) | 0 at sign-off | on the final views of runs 79 and 80, one ECO pass: sign-off setup +40.8 ps at SS, hold +8.0 ps at FF; finish stage setup +40.5 ps, hold +7.9 ps, 0 router violations, 20,170 cells, 58.50% | run 81, sign-off |
| Global route | no overflow | slice 0 after 11 extra iterations, 332 s (run 79); list manager 0 after 10, 724 s (run 80); top 0 after 7, 426 s with the repair and the port register clock rounds (run 81) | runs 79, 80, 81 |
| Detailed route | no violation | slice 0 at the 21st iteration in 2,703 s at 8 threads (run 79); list manager 0 at the 7th iteration in 4,498 s at 14 threads (run 80); top 0 at the 5th iteration in 1,855 s at 14 threads (run 81); 0 after every ECO pass of the three, the first ECO pass of each partition after one retry for DRT-1231 | runs 79, 80, 81 |
| Slice outline and utilization | 2:1, 52% on the scan-stitched placement | 124.524 x 63.450 um, 57.12% routed (run 79); 51.55% placed (run 34, the last run whose placed figure was read) | run 79 finish stage; run 34 floorplan check |
| List manager utilization | 54% on the scan-stitched placement | 100.602 x 169.560 um, 59.62% routed (run 80); 53.10% placed (run 62, the last run whose placed figure was read) | run 80 finish stage; run 62 floorplan check |
| M6 for the top over each partition | a third of the M6 tracks over each partition | list manager: 1.8 um bands every 5.4 um over its whole area; slice: the same over its logic, and **none over its macro row and keep-out** (79.56 x 30.10 um, 30.3% of its 124.524 x 63.450 um), which its abstract obstructs on M6, a miss kept since run 59, because with bands there run 58's detailed route kept 4 violations on M6 over a bank macro whose pins' wires cross it on M5 and M6 | `flow/path_slice/settings.tcl` (`m6_bands_over_macros 0`), `runs/tenth_pass.rst` section 3 |
| Clock-domain crossings, top | every crossing and asynchronous input listed, with its structure | 14 of 14 items on the routed top: request and done synchronizers, read data (32 crossings) and the held register inputs (41) qualified, resets through `reset_sync` (8); the reset pins in test mode (292), `scan_in` (52) and `test_mode` are listed with their reasons and not verified (schemes other and static) | run 81 sign-off |
| Register port capture interval | at least the 6 clk periods that its constraints assume | at least 9.71 clk periods (12.1 ns) over 14,000 accesses, seven seeds and clk periods of 1.0 to 1.3 ns; the fault mode fails | `make check-register-hold` (RTL) |
| Die | fixed at RTL freeze | 271.728 x 331.020 um, fixed with the RTL at `ca5356c` | outlines of runs 26 and 29, spec section 8 |
| Channels | at most 12 um | 11.86 to 11.88 um | run 17 |
| Scan chains | at most 500 flops (450 planned) | 8 a slice, 20 in the list manager, 8 at the top, at most 399 | floorplan check |
| SLVT share | at most 35% | 0% of 181,504 cells (LVT and RVT only) | `make check-slvt CHECK_STAGE=final` on the routed netlists of runs 79 to 81 |
| Four-state reset | no control output unknown | none of 7 unknown in 6,945 samples, 9 output beats of 3 codewords known and correct (the check fails in its fault mode) | `make check-fourstate CHECK_STAGE=final` on the routed netlists of runs 79 to 81 |
| Scan shift, every chain | each chain shifts | 60 chains, 21,609 flops through the top's ports, and each partition alone (slice 8 chains, 2,703 flops; list manager 20 chains, 8,002 flops) | `make check-scan-shift CHECK_STAGE=final` on the routed netlists of runs 79 to 81 |
| MBIST on netlists | all 23 pass, faults alone | 0x7FFFFF from ones and random starts, each of 23 injected faults found alone, at most 2,574 cycles | `make check-mbist-netlist CHECK_STAGE=final` on the routed netlists of runs 79 to 81 |
| Coverage | 90% of lines and branches | 100% and 100% | `runs/function.rst` |
| Mutants | 26 of 30 and 14 of 20 | top 30 of 30 and 19 of 20 (one survivor, in the list manager's path state); slice 27 of 30 and 14 of 20 (9 survivors); list manager 28 of 30 and 20 of 20 (2 survivors) | sign-off of runs 81, 79 and 80 |
| Static IR drop, partitions | 1% per rail in a partition | slice VDD 0.50%, VSS 0.88% with 0.544 um M6 pins (run 79); list manager VDD 0.44%, VSS 0.54% (run 80) | sign-off of runs 79 and 80 |
| Static IR drop, top | 2% per rail at the top, fed at bumps | VDD 1.90% at (168.0, 261.1) um, VSS 1.22%, each bump fed as a 16 um pad at seven points (Integration Notes, section 4.2) | run 81 sign-off |
| Flat timing | every mode, slow and fast | 8 of 8 mode and corner sessions pass: func, capture and mbist setup +9.71 ps at SS and hold +7.94 ps at FF, shift hold +23.78 ps at SS and +8.04 ps at FF, every net annotated, no loop | `make flat-timing CHECK_STAGE=final` on the routed netlists of runs 79 to 81 |
| Hand-off views | decoder LEF and Liberty agree with flat timing | black box within 41 ps of setup at SS and 34 ps of hold at FF of flat timing at every port group, never more optimistic | `make handoff-check` on runs 44, 34 and 35, `runs/handoff_views.rst` |
| Sign-off | SIGNOFF PASS at every level | met on the current RTL. Path slice (run 79): SIGNOFF PASS, 28 groups passing, setup +10.8 ps, hold +3.8 ps, IR 0.50% and 0.88%, port skew 19.6 ps (0 of 1,141 port registers over). List manager (run 80): SIGNOFF PASS, 28 groups passing, setup +1.1 ps, hold +7.2 ps, IR 0.44% and 0.54%, port skew 23.1 ps (0 of 2,738), clock-pin slew 54.3 ps at TT. Top (run 81, on the views of runs 79 and 80): SIGNOFF PASS, 29 groups passing, setup +40.8 ps, hold +8.0 ps, IR 1.90% and 1.22%, port skew 23.3 ps at SS, 12.1 ps at TT and 6.5 ps at FF against 55.6 ps (0 of 314 port registers over), clock-pin slew 30.2 ps at TT, worst pin slew 318.7 ps against 320 ps, DRC, LVS, routing, crossings and gate-level simulation among them. Setup at SS, hold at FF | sign-off of runs 79, 80 and 81 |

## What is closed and what is open

Closed: the specification and interface description (`doc/`), the
bit-exact reference model and its vectors, the whole RTL at full size, the
top-level testbench (12 runs, some chaining two tests, mutants in CI), the
constraints of every level and mode, the sign-off configuration, the flow
of every level to a routed database and GDS, the partitions' views, and
the project's own checks, flat timing and `make signoff`. The die outline
is fixed at 271.728 x 331.020 um (specification section 8). The RTL was
frozen at `ca5356c` and changed since for review findings A13 to A16
alone.

Open items and thin margins:

- The slice reserves no M6 for the top over its macro row and keep-out
  (79.56 x 30.10 um), a listed miss in `signoff/pending` (targets table).
- The list manager's setup at sign-off is +1.1 ps at SS (run 80), and the
  top's worst pin slew 318.7 ps against the kit's 320 ps (place13094/A at
  SS, run 81): both pass with little margin.
- The top's port registers are brought to within 15 ps of the mean clock
  arrival in the clock tree and global route stages, on the estimates of
  those stages; the ECO and finish stages report them and do not balance
  them. On run 81
  the routed tree put the worst one 23.3 ps ahead of the mean, where the
  global route's estimate had put it 14.9 ps ahead.
- The flow does not repeat a layout bit for bit past the detailed route
  (the slice of run 79 matched an earlier build through its second ECO
  pass and then differed by 0.5 ps), so a rebuild can give other figures
  than those above.
- Mutants that survive within the limits at sign-off: 9 in the slice
  (run 79), 2 in the list manager (run 80) and 1 at the top (run 81);
  none has a new test yet.
- The list manager's outputs are driven from a median 58 um and up to
  212 um inside it by cells sized for the 4 fF port load, as measured on
  run 62 and not measured since; the top buffers the slice inputs that
  they feed.
- `make handoff` has not been run on runs 79 to 81, so the delivered
  views and the integration figures taken from them are those of run 44,
  and no release has been built.

## Use

The test command, which `.ci/run` calls:

    make ci

It runs the model's self-test, the register port hold check, the sign-off
command's lock, design, bench, coverage and mutant checks, the path slice flow through placement with its
design gates and the floorplan check (and that check's self-test on a bad
layout), synthesis of the other levels, and `signoff run --early` on every
level. The steps run in three lanes side by side on pinned processors
(the function checks, the slice flow, the other levels' synthesis and
early runs), and it ends with a line `N passed, N failed`. In a fresh
clone with an empty build folder and an empty home it gave 9 passed,
0 failed in 724 s (commit `5749a53`), in 680 s (commit `d2fc982`) and
in 783 s (commit `c83b40e`), 652 s (commit `c3b50d4`), 506 s
(commit `9b31f96`) and 428 s (commit `c3d18fd`) on 15 cores while partition runs shared the machine, and 476 s on 8 cores (commit `26b89a8`); with the register hold check added, 10 passed, 0 failed in 1,059 s on 8 cores shared with a list manager route and a slice sign-off run (commit `1298818`); 10 passed, 0 failed in 733 s on 8 cores shared with two partition runs, on a new machine (commit `1ec2e76`); run one after the
other, the same steps had taken about 27 minutes on 14 cores (commit
`f2b79d4`).

Other targets: `make help` lists the flow stages (`LEVEL-synth` to
`LEVEL-place`, then `LEVEL-cts`, `LEVEL-global_route`,
`LEVEL-detail_route`, `LEVEL-eco`, `LEVEL-eco2` and `LEVEL-eco3` (further
ECO passes: the slice and the list manager take three, the top one),
`LEVEL-finish`, `LEVEL-gds` and
`PARTITION-views`;
`LEVEL-final` builds all of them). `make signoff` rebuilds every level to
GDS, the two partitions side by side on their own processors
(`CPUS_SLICE`, `CPUS_MANAGER`) and then the top alone (the list
manager's and the top's detailed routes and ECO passes take 14 threads,
the list manager's then on its eight processors), runs the sign-off command on each and the
project's own checks on the routed design, and prints one summary; it
takes hours and runs outside CI. It resumes after a stop from the
content stamps of the stages that finished.
`make handoff` writes the integration views and files into
`build/handoff` with a manifest and ends with `make handoff-check`, which
times the decoder's views against flat timing (`HANDOFF_DEPS=` takes the
finished databases as they stand).
`make cases` regenerates the test vectors, and `scripts/checks.mk` holds
the project's own checks (`check-slvt`, `check-fourstate`,
`check-scan-shift`, `check-mbist-netlist`, `check-map`, `check-scan-ports`,
`check-register-hold`, `flat-timing`).

## Required tools

- `signoff`, the sign-off command, installed on the machine. Only its
  SIGNOFF PASS signs a level off.
- OpenROAD-flow-scripts (`$FLOW_HOME`, default `/opt/orfs/flow`) with its
  ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus
  Verilog and KLayout.
- Python 3 with NumPy.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file |
| `tb/` | top-level testbench, macro models, benches of the own checks |
| `model/` | reference model, vector generator and its self-test |
| `tests/cases/` | generated test vectors |
| `constraints/` | SDC by clock and interface, one file a level and mode |
| `flow/` | synthesis settings and Tcl stages per level |
| `scripts/` | floorplan check, own checks, file lists, CI steps |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, integration notes, design review, checks |
| `runs/` | run table, run records and layout pictures |
