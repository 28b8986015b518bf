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

![Placed top level](runs/polar_decoder_place.png)

The picture is the top's placement (run 17 of `runs/table.rst`): the list
manager at the spine's west end, the top's own logic east of it under the
lane ends of all four slices, and the slices above and below in their
planned orientations.

The design is **not signed off**. Every level is placed, has its clock tree
and is globally routed at full size. The list manager is routed with no
violation, repaired on its routed database (ECO), filled and streamed to
GDS, at -12.0 ps of setup and +2.6 ps of hold on its extracted layout
(run 29, `runs/third_pass.rst`). The path slice's earlier routed layout
passed 21 sign-off groups and the GDS rule deck
(`runs/path_slice_signoff.rst`); its third pass, with port buffers and a
clock buffer for each SRAM, is detail-routed with 239 violations left
under its lane pins (run 30). The top's detailed route passes pin access
on every block pin (`runs/second_pass.rst`). The RTL is frozen at
`ca5356c`. The items still open stand in `signoff/pending`.

## Targets and results

Each figure names the run that made it. Bench figures come from
`signoff run signoff/polar_decoder.toml --only lock,design,bench,coverage,mutants`
on the committed RTL (`runs/function.rst`); layout figures from the runs
listed in `runs/table.rst` and their records.

| Target | Specification | Result | Run |
|---|---|---|---|
| Codeword time, N = 1,024, A = 512 | at most 4,500 cycles | 4,205 cycles (model 4,201) | bench run `workload` |
| Codeword interval, sustained | at most 4,500 cycles | 4,209 cycles | bench run `workload` |
| Model count at FG_PER_SLICE 16 / 8 | about 4,100 for margin | 3,532 / 4,201 cycles | `model/polar_model.py --budget` |
| MBIST, all 23 macros | at most 8,000 cycles | 2,574 cycles, every pass bit read back | bench run `mbist_idle` |
| FG_PER_SLICE | 8 to 16, nearest 112,000 cells | 8 | first synthesis, spec section 10 |
| Cells, synthesized | about 112,000 | 153,210 (20,345 per slice, 57,941 list manager, 13,889 top) | synthesis of this pass |
| Placed setup slack (SS, ideal clocks) | within 55 ps of 1,111 ps | slice +28.2 ps, list manager +16.9 ps, top +15.1 ps | runs 15, 16, 17 |
| Setup slack after global route | 0 at sign-off | slice -10.0 ps, list manager -6.4 ps, top -103.9 ps | runs 26, 29, 25 |
| Routed slice, extracted (SS / FF) | 0 at sign-off | setup -33.2 ps (TNS -114.3 ps), hold +2.2 ps, 23,222 cells, 56.3% | run 22 (ECO), `final_report.txt` |
| Hold slack after global route (FF) | 0 at sign-off | slice -3.4 ps, list manager -7.5 ps, top +2.7 ps | runs 26, 29, 25 |
| Routed list manager, extracted (SS / FF) | 0 at sign-off | setup -12.0 ps (TNS -13.9 ps), hold +2.6 ps, 0 router violations, 64,163 cells, 59.5% | run 29 (ECO), `final_report.txt` |
| Top trial route | no overflow | 306 gcells (was more than 20,000) | run 17 |
| Detailed route | no violation | slice 239 after 20 iterations, under the lane pins; list manager 0 after 9 iterations (71 min at 8 threads) and 0 after the ECO's partial reroute (33 min); top 0 after six iterations (39 min) | runs 30, 29, 25 |
| Slice outline and utilization | 2:1, 52% | 124.5 x 63.5 um, 51.7% placed | run 15 |
| List manager utilization | 54% | 100.6 x 169.6 um at 54% | run 16 |
| Die | fixed at RTL freeze | 271.728 x 331.020 um, fixed with the RTL at `ca5356c` | outlines of runs 26 and 29, spec section 8 |
| Channels | at most 12 um | 11.86 to 11.88 um | run 17 |
| Scan chains | at most 500 flops (450 planned) | 8 a slice, 20 in the list manager, 8 at the top, at most 399 | floorplan check |
| SLVT share | at most 35% | 0% (LVT and RVT only) | `make check-slvt` |
| Four-state reset | no control output unknown | none of 7 unknown | `make check-fourstate` (synthesized netlists) |
| Scan shift, every chain | each chain shifts | 60 chains, 21,577 flops | `make check-scan-shift` (placed databases) |
| MBIST on netlists | all 23 pass, faults alone | 0x7FFFFF, 2,574 cycles | `make check-mbist-netlist` (synthesized netlists) |
| Coverage | 90% of lines and branches | 100% and 100% | `runs/function.rst` |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 | `runs/function.rst` |
| Static IR drop, slice | 1% per rail in a partition | VDD 0.36%, VSS 0.93% | run 22, slice sign-off |
| Flat timing | every mode, slow and fast | not run on routed netlists | |
| Sign-off | SIGNOFF PASS at every level | not reached. Slice: SIGNOFF FAIL on its run-22 layout (21 groups and the GDS deck pass; setup -42.8 ps, 3 shorts and 8 routing violations in one square, clock-pin slew, port buffers). List manager, first full run: SIGNOFF FAIL with 23 groups passing (routing, DRC, LVS, IR, clocks and gate-level simulation among them); setup -7.5 ps on 3 endpoints, 98 slew misses at unbuffered output ports, 4 unread inputs, mutants 25 of 30. Top: no finished layout | `runs/path_slice_signoff.rst` section 5, `runs/third_pass.rst` section 4 |

## What is closed and what is open

Closed: the specification and interface description (`doc/`), the
bit-exact reference model and its vectors, the whole RTL at full size, the
top-level testbench (12 runs, 100% line and branch coverage, mutants in
CI), the constraints of every level and mode, the sign-off configuration,
the flow of every level through the clock tree and global route, and the
project's own checks, flat timing and `make signoff`. The RTL is frozen at
`ca5356c`, with the die outline fixed at 271.728 x 331.020 um
(specification section 8).

Open, with their figures in `signoff/pending` and the run records:

- The routed slice: its last finished layout (run 22) misses setup by
  42.8 ps at sign-off. The third pass (run 30) clears the square under the
  `clk` pin and the clock-pin slew on the placement estimate, but with a
  buffer on every port the router leaves 239 violations under the lane
  pins, and that layout has no ECO, GDS or sign-off run yet.
- The list manager's ports have no buffers, since with them its global
  route stalled (run 27).
- The top has no ECO, finish or GDS, and the slice has no final views of
  the third pass, so flat timing has not run on routed netlists.
- The list manager is 2.9 times its planned size, so the total is about 37%
  over the planned 112,000 cells.

## Use

The test command, which `.ci/run` calls:

    make ci

It runs the model's self-test, the sign-off command's lock, design, bench,
coverage and mutant checks, the path slice flow through placement with its
design gates and the floorplan check (and that check's self-test on a bad
layout), synthesis of the other levels, and `signoff run --early` on every
level. It ends with a line `N passed, N failed`. In a fresh clone with an
empty build folder it gave 9 passed, 0 failed in about 24 minutes on 4 to 8
cores.

Other targets: `make help` lists the flow stages (`LEVEL-synth` to
`LEVEL-place`, then `LEVEL-cts`, `LEVEL-global_route`,
`LEVEL-detail_route`, `LEVEL-eco`, `LEVEL-finish`, `LEVEL-gds` and
`PARTITION-views`;
`LEVEL-final` builds all of them). `make signoff` rebuilds every level to
GDS, runs the sign-off command on each and the project's own checks on the
routed design, and prints one summary; it takes hours and runs outside CI.
`make cases` regenerates the test vectors, and `scripts/checks.mk` holds
the project's own checks (`check-slvt`, `check-fourstate`,
`check-scan-shift`, `check-mbist-netlist`, `check-map`, `flat-timing`).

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
