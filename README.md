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

The picture is the assembled decoder of run 78 (`runs/table.rst`; slice of
run 76, list manager of run 77, on the current RTL), drawn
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
(run 76), the list manager (run 77) and the top on their views (run 78),
all built at full size from the committed files. One requirement stays a
listed miss, the M6 reserve over the slice's macro row (targets table),
and `make handoff` and a release have not been run on these layouts. Three faults changed the RTL after its freeze at
`ca5356c` (Design Review Findings, A14 to A16): a write of MBIST_CTRL
during a test no longer changes the test's planted fault, `desc_ready` now
stays low for a header while 255 refused descriptors wait for their LLR
codewords, and the list manager clears at reset the registers whose
unknown start values the four-state netlist simulation carried to the
output controls. Each has a test that fails on the earlier RTL. The list
manager and the top therefore needed new layouts and sign-off runs, and the
list manager and top results of runs 62 and 66 below belong to the RTL
before these changes. Both partitions were built again from the committed
files in the fifteenth pass (`runs/fifteenth_pass.rst`), whose ECO and
finish stages read the constraints again once the extracted parasitics
are in, so that the port budgets count from the register that the routed
clock tree puts nearest its mean arrival, as sign-off does. The slice's
run 76 gives SIGNOFF PASS (28 groups, setup +6.9 ps at SS, hold +3.9 ps
at FF), and the list manager's run 77 on the current RTL gives SIGNOFF
PASS (28 groups, setup +1.1 ps at SS, hold +7.2 ps at FF, IR 0.44% and
0.54%). The top's run 78 on their final views routes globally with
0 overflow (+15.0 ps setup, +3.0 ps hold after repair) and ends its
detailed route with 0 violations; after one ECO pass its finish stage
reads setup +33.7 ps and hold +8.0 ps, 19,715 cells, 58.44%; its sign-off
gives SIGNOFF PASS (29 groups, setup +33.5 ps at SS, hold +8.0 ps at FF,
IR drop VDD 1.83% and VSS 1.22% fed at the bumps, port skew 45.6 ps,
worst slew 318.2 ps against 320 ps). The top's register inputs are timed on `reg_clk`,
and the sign-off command's crossing check verifies them as qualified (14
of 14 items on the routed top of run 78, 41 crossings from the held
register inputs; 16 of 16 on the synthesized top). A
partition's views include a minimum view, which the top reads for hold.
Earlier results: the path slice of run 59 and the list manager of run 62
gave SIGNOFF PASS (28 groups each), and the top of run 66, on their views,
passed its layout groups but for one pin at 322.1 ps, port skew 96.6 ps
and IR VDD 2.54%, with flat hold missing by 35.6 ps on the crossbar's
source lanes; flat timing on runs 76 to 78 passes in all 8 mode and
corner sessions (worst setup +9.71 ps, worst hold +7.94 ps).
The items still open stand in `signoff/pending`.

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
| Setup slack after global route | 0 at sign-off | slice +3.0 ps (runs 76, 74 and 59; run 51: -3.3 ps), list manager -21.7 ps on the current RTL (runs 77, 75 and 72; run 62: -50.8 ps); top +15.0 ps on the final views of runs 76 and 77 (run 78); top trial +11.1 ps on the list manager's clock tree views (run 73), +24.6 ps on the final views of runs 59 and 62 (run 66), +21.7 ps on the trial route of run 63, +0.2 ps (run 44) | runs 76, 77, 78, 74, 75, 59, 62, 66, 63, 44 |
| Routed slice, extracted (SS / FF) | 0 at sign-off | sign-off: setup +6.9 ps at SS, hold +3.9 ps at FF; finish stage +9.7 ps and +4.3 ps, 24,198 cells, 57.12% (run 76, three ECO passes, constraints read again on the extracted parasitics); run 74 read +7.4 ps and +8.0 ps at sign-off (finish stage +10.8 ps and +2.1 ps); run 67 read +8.2 ps and +8.0 ps at sign-off; run 59 read +6.8 ps and +8.0 ps at sign-off; run 51 read -0.9 ps | run 76, sign-off |
| Hold slack after global route (FF) | 0 at sign-off | slice +3.0 ps (runs 76 and 59), list manager -1.8 ps (runs 77 and 72; run 62: -4.5 ps), top +3.0 ps (run 78), top trial +3.1 ps (run 73), top +3.1 ps (run 66; +3.0 ps on run 63, +3.1 ps on run 44) | runs 76, 77, 78, 59, 62, 66, 63, 44 |
| Routed list manager, extracted (SS / FF) | 0 at sign-off | current RTL, run 77 (three ECO passes, constraints read again on the extracted parasitics): sign-off setup +1.1 ps at SS, hold +7.2 ps at FF; finish stage setup +1.8 ps, hold +7.4 ps, 0 router violations, 64,546 cells, 59.62%; run 75 read setup +10.9 ps and hold -0.038 ps on one endpoint at sign-off (finish stage +9.7 ps and +7.6 ps); RTL before A14 to A16: sign-off on run 62 (fixed outline, three ECO passes): setup +11.4 ps, hold +3.1 ps; finish stage +9.9 ps and +7.6 ps, 0 router violations, 63,725 cells, 59.19%; run 57 (sized outline) read +11.5 ps and +1.5 ps at sign-off; run 35 read -32.5 ps | run 77, sign-off; run 62, sign-off |
| Routed top, extracted (SS / FF) | 0 at sign-off | run 78 on the final views of runs 76 and 77 (current RTL, one ECO pass): finish stage setup +33.7 ps, hold +8.0 ps, 0 router violations, 19,715 cells, 58.44%; sign-off setup +33.5 ps at SS, hold +8.0 ps at FF; run 66 on the final views of runs 59 and 62: finish stage setup +38.3 ps, hold +2.8 ps, 0 router violations, 19,565 cells, 58.43%, sign-off not run; run 44: setup +14.2 ps, hold +2.4 ps, 18,105 cells, 58.2%, sign-off meets setup and hold in every mode and corner | run 78, sign-off; run 66 `final_report.txt`; run 44 (ECO) and sign-off |
| Top global route | no overflow | trials on the slice's final views of run 67 and the list manager's clock tree views (runs 71 and 73): 0 after 13 extra iterations, about 1,220 s at 4 threads; final views of runs 59 and 62 (run 66): 0 after 11 extra iterations, 390 s with the repair, one broadcast repeater for each slice and a buffer at each partition input that another partition drives over 170 ps (117); trial run 63: 0 after 7 extra iterations, 425 s (run 61 with one repeater for each row of slices: 19, 806 s, its repair buffers legalized up to 68.8 um away); trial run 60: 0 after 11 extra iterations, 685 s with the repair, with the slice's M6 closed over its macro row; trial runs 54 to 56: 0 after 18 or 19 extra iterations, 964 to 1,230 s with the repair, once the spine channels take soft blockages (run 53, hard: the route after the repair did not end); 0 after 12 extra iterations with 0.10 of each layer held back (run 44; 9 or 10 in runs 41 to 43); at 0.25 the 18 extra iterations sent the upper slices' clock net round the die (-306 ps of hold); 51,565 with port buffers placed east of the list manager | runs 41 to 43, 39 and 40, 36 |
| Detailed route | no violation | slice 0 at the 21st iteration in 2,671 s at 8 threads and list manager 0 at the 7th iteration in 4,296 s at 14 threads, 0 after each ECO pass of both, one retry each for DRT-1231 (runs 76 and 77); top 0 at the 7th iteration in 2,824 s at 14 threads on the final views of runs 76 and 77 (run 78); slice 0 at the 21st iteration in 2,966 s at 8 threads, list manager on the current RTL 0 at the 7th iteration in 3,828 s at 14 threads, and 0 after each ECO pass of both, one retry each for DRT-1231 (runs 74 and 75); list manager 0 at the 7th iteration in 6,541 s at 14 threads on the machine before (run 72); top 0 at the 8th iteration in 1,813 s at 14 threads, and 0 after its ECO pass (run 66); list manager 0 at the 6th iteration in 3,765 s, and 0 after each of its three ECO passes with no retry (run 62); slice 0 at the 21st iteration in 2,491 s once its M6 bands stop at the macro row, and 0 after each of its three ECO passes (run 59); list manager 0 in 3,615 s (run 57); slice 4 in 4,176 s and 7 after its mended ECO, all on M6 beside one bank's macro pins (run 51; run 34 routed clean); list manager 0 in 4,630 s (run 52); slice 0 (run 34, and 0 after each ECO pass); list manager 0 (after the ECO's partial route of 355 nets, run 35); top 0 in 5,118 s, and 0 after the ECO's partial route of 153 nets in four passes (run 44); run 43's ECO met DRT-1231 and settled when routed again from its snapshot | runs 76, 77, 78, 74, 75, 72, 66, 62, 59, 57, 34, 35, 44, 43 |
| Slice outline and utilization | 2:1, 52% on the scan-stitched placement | 124.5 x 63.5 um, 51.55% placed, 56.92% routed (run 34); 57.19% routed (run 59) | run 34, floorplan check; run 59, finish stage |
| List manager utilization | 54% on the scan-stitched placement | 100.602 x 169.560 um (fixed since run 62), 53.10% placed, 59.19% routed; run 57 (sized from its area, 100.98 x 170.37 um) 58.84% routed; run 35 53.03% placed | run 62, floorplan check and finish stage |
| M6 for the top over each partition | a third of the M6 tracks over each partition | list manager: 1.8 um bands every 5.4 um over its whole area; slice: the same over its logic, and **none over its macro row and keep-out** (79.56 x 30.10 um, 30.3% of its 124.524 x 63.450 um), which its abstract obstructs on M6, a miss kept since run 59, because with bands there run 58's detailed route kept 4 violations on M6 over a bank macro whose pins' wires cross it on M5 and M6 | `flow/path_slice/settings.tcl` (`m6_bands_over_macros 0`), `runs/tenth_pass.rst` section 3 |
| Clock-domain crossings, top | every crossing and asynchronous input listed, with its structure | 14 of 14 items on the routed top of run 78: request and done synchronizers, read data (32 crossings) and the held register inputs (41) qualified, resets through `reset_sync` (8); the reset pins in test mode (292), `scan_in` (52) and `test_mode` are listed with their reasons and not verified (schemes other and static); 16 of 16 on the synthesized top with the partitions' placed views | run 78 sign-off; `signoff run --only crossings` on `4392825` and later, `runs/twelfth_pass.rst` section 4 |
| Register port capture interval | at least the 6 clk periods that its constraints assume | at least 9.71 clk periods (12.1 ns) over 14,000 accesses, seven seeds and clk periods of 1.0 to 1.3 ns; the fault mode fails | `make check-register-hold` (RTL) |
| Die | fixed at RTL freeze | 271.728 x 331.020 um, fixed with the RTL at `ca5356c` | outlines of runs 26 and 29, spec section 8 |
| Channels | at most 12 um | 11.86 to 11.88 um | run 17 |
| Scan chains | at most 500 flops (450 planned) | 8 a slice, 20 in the list manager, 8 at the top, at most 399 | floorplan check |
| SLVT share | at most 35% | 0% of 181,053 cells (LVT and RVT only) on runs 76 to 78; 0% of 178,396 on run 44 | `make check-slvt CHECK_STAGE=final` on the routed netlists of runs 76 to 78; run 44 |
| Four-state reset | no control output unknown | none of 7 unknown in 6,945 samples, 9 output beats of 3 codewords known and correct, on the routed netlists of runs 76 to 78 and on the synthesized netlists of the current RTL (it failed before review finding A16, and fails in its fault mode); none of 7 in 3,174 samples on run 44's routed netlists | `make check-fourstate CHECK_STAGE=final`, `runs/fifteenth_pass.rst` section 6; `runs/thirteenth_pass.rst` section 1; run 44 |
| Scan shift, every chain | each chain shifts | 60 chains, 21,609 flops through the top's ports, and each partition alone (slice 8 chains, 2,703 flops; list manager 20 chains, 8,002 flops), on the routed netlists of runs 76 to 78; run 44: 60 chains, 21,577 flops | `make check-scan-shift CHECK_STAGE=final`, `runs/fifteenth_pass.rst` section 6; run 44 |
| MBIST on netlists | all 23 pass, faults alone | 0x7FFFFF from ones and random starts, each of 23 injected faults found alone, at most 2,574 cycles, on the routed netlists of runs 76 to 78, on the synthesized netlists of the current RTL and on run 44's routed netlists | `make check-mbist-netlist CHECK_STAGE=final`, `runs/fifteenth_pass.rst` section 6; thirteenth pass and run 44 |
| Coverage | 90% of lines and branches | 100% and 100% | `runs/function.rst` |
| Mutants | 26 of 30 and 14 of 20 | top 30 of 30 and 19 of 20 on the current RTL (thirteenth pass) and in CI on `5749a53` and `d2fc982` ( the survivor is shown equivalent in `runs/eighth_pass.rst`); slice 27 of 30 and 14 of 20; list manager 28 of 30 and 20 of 20 | CI function run, runs 34 and 35 sign-off, `runs/function.rst` |
| Static IR drop, slice | 1% per rail in a partition | VDD 0.50%, VSS 0.88% with 0.544 um M6 pins (runs 76, 74, 67, 59 and 51); VDD 0.51%, VSS 0.88% (run 34) | runs 76, 74, 67, 59, 51 and 34, slice sign-off |
| Static IR drop, top | 2% per rail at the top, fed at bumps | VDD 1.83% at (168.0, 261.1) um, VSS 1.22%, each bump fed as a 16 um pad at seven points (run 78, Integration Notes, section 4.2); VDD 2.54%, VSS 1.72% with one feed point a bump (run 66, layout groups); earlier VDD 4.21%, VSS 4.45% with three M8 and M9 straps per rail and bump pitch (run 42 with one: 7.13% and 7.38%), worst inside the slices; 1.80% and 1.71% on the power grid stage of run 44 with the partitions' currents alone | run 78 sign-off; run 66 (`runs/eleventh_pass.rst` section 2), runs 43 and 44, top sign-off; `runs/eighth_pass.rst` section 3 |
| Flat timing | every mode, slow and fast | runs 76 to 78 (current RTL): 8 of 8 mode and corner sessions pass, func, capture and mbist setup +9.71 ps at SS and hold +7.94 ps at FF, shift hold +23.81 ps at SS and +8.04 ps at FF, every net annotated, no loop. Runs 66, 59 and 62 read hold -35.61 ps at SS on the crossbar's source lanes; runs 44, 34 and 35 read setup -32.52 ps and hold -7.13 ps at SS | `make flat-timing` on the routed netlists, `runs/fifteenth_pass.rst` section 6; `runs/eleventh_pass.rst` section 2; `runs/eighth_pass.rst` section 9 |
| Hand-off views | decoder LEF and Liberty agree with flat timing | black box within 41 ps of setup at SS and 34 ps of hold at FF of flat timing at every port group, never more optimistic | `make handoff-check` on runs 44, 34 and 35, `runs/handoff_views.rst` |
| Sign-off | SIGNOFF PASS at every level | met on the current RTL. Top (run 78, on the views of runs 76 and 77): SIGNOFF PASS, 29 groups passing, setup +33.5 ps at SS, hold +8.0 ps at FF, IR 1.83% and 1.22%, port skew 45.6 ps at SS, worst slew 318.2 ps, DRC, LVS, routing, crossings and gate-level simulation among them, its last group ending at 2,333 s at 12 jobs; its first run failed only on four pending rows from run 66 that no longer held a miss (removed). Slice (run 76, on the current RTL and testbench): SIGNOFF PASS, 28 groups passing, slack, routing, LVS, IR, clocks, electrical, DRC, bench, gate-level simulation and mutants among them, its last group ending at 894 s at 6 jobs; runs 74, 67 and 59 gave the same verdict. List manager (run 77, current RTL): SIGNOFF PASS, 28 groups passing, setup +1.1 ps at SS, hold +7.2 ps at FF, IR 0.44% and 0.54%, port skew 23.1 ps, its last group ending at 2,590 s at 8 jobs; run 75 gave SIGNOFF FAIL on one hold endpoint at FF by 0.038 ps. On the RTL before review findings A14 and A15: List manager (run 62, fixed outline, three ECO passes): SIGNOFF PASS with 28 groups passing, setup +11.4 ps at SS, hold +3.1 ps at FF, die 17,058 um2 against 17,059 um2, IR 0.63% and 0.52%; its first run failed only on the die goal's pending row, which held no miss (removed). List manager (run 57): 26 groups passing, the die goal open at 17,204 um2. List manager (run 35): 24 groups pass; setup -32.5 ps on 65 endpoints and two pins over the slew limit stay open. Top (run 66, layout groups alone, so no sign-off): slack, routing, LVS, crossings, grid, placement, power pass; open are one pin at 322.1 ps against 320 ps, port skew 96.6 ps against 55.6 ps, IR VDD 2.54% against 2% (VSS 1.72%). Top (run 44): SIGNOFF FAIL with 24 groups passing, LVS, DRC, routing, crossings and gate-level simulation among them, and every timing item met (setup +29.2 ps, hold +2.4 ps); its slack group failed only on a pending row that no longer held a miss, and passed 72 of 72 items when run again without it; open are 611 partition input pins over the 200 ps slew limit, 214 ports without a buffer, port skew at the output buffer (56.3 ps against 55.6 ps on 7 of 273 registers) and 37 clock pins at 82.8 ps against 60 ps at TT, static IR drop at 4.2% on VDD and 4.4% on VSS against the top's 2%, and the partitions' own sign-off | `runs/fifteenth_pass.rst` sections 2, 4 and 7, `runs/fourteenth_pass.rst` sections 2 and 4, `runs/eleventh_pass.rst` section 1, `runs/tenth_pass.rst` section 4, `runs/seventh_pass.rst` section 6, `runs/fourth_pass.rst` section 6 |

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

Open items and thin margins, with their figures in the run records (the
M6 miss also in `signoff/pending`):

- The list manager's setup at sign-off is +1.1 ps at SS (run 77): its
  ECO passes chose three different reference registers for the port
  budgets on their own extractions, and sign-off a fourth, so its port
  paths keep little margin.
- The top's worst slew at sign-off is 318.2 ps against the kit's 320 ps
  limit (place13076/A at SS), and its port skew 45.6 ps against 55.6 ps
  (run 78): both pass with little margin.
- The slice reserves no M6 band for the top over its macro row (targets
  table).
- The list manager's outputs are driven from a median 58 um and up to
  212 um inside it by cells sized for the 4 fF port load (run 62); the
  top buffers the slice inputs that they feed.
- `make handoff` has not been run on the current RTL, and no release has
  been built. The four-state, scan shift, MBIST and SLVT checks pass on
  the routed netlists of runs 76 to 78.
- No full `make signoff` pass has run. From an empty build folder the
  two partitions took under 4 hours side by side to their views (runs 76
  and 77, 15 cores), before the top's own flow and the sign-off runs.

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
