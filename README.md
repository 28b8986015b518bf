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

![Routed path slice](runs/path_slice_final.png)

The picture is the routed and filled path slice (run 33 of
`runs/table.rst`): its five SRAMs stand along the south edge in mirrored
pairs, and the lane pins take the east 42% of the north (spine) edge.
The top's placement is in `runs/polar_decoder_place.png`.

The design is **not signed off**. Both partitions are routed with no
violation, repaired on their routed databases (ECO), filled and streamed
to GDS at full size. The path slice's full sign-off run on its run-33
layout passes 22 groups, the GDS rule deck and LVS among them, and misses
setup by 15.2 ps on 3 endpoints and the slew limit on one pin
(`runs/fourth_pass.rst`). The list manager's full sign-off run on its
run-35 layout passes LVS, DRC, routing, IR, clocks and gate-level
simulation among 24 groups, with every port buffered, and misses setup by
32.5 ps on 65 endpoints and the slew limit on two pins. The top is
globally routed with no overflow (run 37) but misses setup by 190 ps on
its scan inputs and has no detailed route, GDS or sign-off run yet. The
RTL is frozen at `ca5356c`. The items still open stand in
`signoff/pending`.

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
| Setup slack after global route | 0 at sign-off | slice +1.9 ps, list manager -6.4 ps, top -190.0 ps | runs 33, 35, 37 |
| Routed slice, extracted (SS / FF) | 0 at sign-off | setup -13.4 ps (TNS -27.1 ps), hold -1.6 ps, 24,031 cells, 56.9%; sign-off reads -15.2 ps and +3.0 ps | run 33 (two ECO passes), `final_report.txt` and sign-off |
| Hold slack after global route (FF) | 0 at sign-off | slice -13.1 ps, list manager -7.5 ps, top +3.2 ps | runs 33, 35, 37 |
| Routed list manager, extracted (SS / FF) | 0 at sign-off | setup -32.5 ps (TNS -914.3 ps), hold +2.6 ps, 0 router violations, 64,167 cells, 59.55%; run 29 without port buffers read -12.0 ps | run 35 (ECO), `final_report.txt` |
| Top global route | no overflow | 0 after 20 extra iterations; 51,565 with port buffers placed east of the list manager | runs 37, 36 |
| Detailed route | no violation | slice 0 (run 33, and 0 after each ECO pass); list manager 0 (after the ECO's partial route of 355 nets, run 35); top not run | runs 33, 35 |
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
| Mutants | 26 of 30 and 14 of 20 | top 29 of 30 and 19 of 20; slice 27 of 30 and 14 of 20; list manager 28 of 30 and 20 of 20 | CI function run, runs 33 and 35 sign-off, `runs/function.rst` |
| Static IR drop, slice | 1% per rail in a partition | VDD 0.51%, VSS 0.88% | run 33, slice sign-off |
| Flat timing | every mode, slow and fast | not run on routed netlists | |
| Sign-off | SIGNOFF PASS at every level | not reached. Slice (run 33): 22 groups pass; setup -15.2 ps on 3 endpoints and one pin 3.7 ps over the slew limit stay open. List manager (run 35): 24 groups pass, the mutant bar among them; setup -32.5 ps on 65 endpoints and two pins over the slew limit stay open. Top: no finished layout | `runs/fourth_pass.rst` sections 5 and 6 |

## What is closed and what is open

Closed: the specification and interface description (`doc/`), the
bit-exact reference model and its vectors, the whole RTL at full size, the
top-level testbench (12 runs, 100% line and branch coverage, mutants in
CI), the constraints of every level and mode, the sign-off configuration,
the flow of both partitions to GDS and their views, the top's flow through
the global route, and the project's own checks, flat timing and
`make signoff`. The RTL is frozen at
`ca5356c`, with the die outline fixed at 271.728 x 331.020 um
(specification section 8).

Open, with their figures in `signoff/pending` and the run records:

- The routed slice misses setup by 15.2 ps on 3 endpoints and the slew
  limit on one pin at sign-off (run 33). With the ECO keeping threshold
  voltage swaps in place and making no pin swaps, two passes end at
  -14.5 ps on the flow's extraction (run 34), as before.
- The routed list manager misses setup by 32.5 ps on 65 endpoints on its
  extracted layout (run 35), after the ECO's port buffers, 56 slew
  drivers sized after the timing repair and 355 rerouted nets; run 29
  without them had read -12.0 ps.
- The top reaches the global route with no overflow (run 37) but misses
  setup by 190 ps on the scan inputs from the north edge to the
  partitions' scan pins, in modes where `scan_en` is 0. It has no
  detailed route, ECO, finish or GDS, so it has no sign-off run, and flat
  timing and the own checks have not run on routed netlists.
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
cores, and again 9 passed, 0 failed in 61 minutes at low priority while
four flow runs shared the machine.

Other targets: `make help` lists the flow stages (`LEVEL-synth` to
`LEVEL-place`, then `LEVEL-cts`, `LEVEL-global_route`,
`LEVEL-detail_route`, `LEVEL-eco`, `LEVEL-eco2` (a second ECO pass, which the
slice takes), `LEVEL-finish`, `LEVEL-gds` and
`PARTITION-views`;
`LEVEL-final` builds all of them). `make signoff` rebuilds every level to
GDS, runs the sign-off command on each and the project's own checks on the
routed design, and prints one summary; it takes hours and runs outside CI.
`make cases` regenerates the test vectors, and `scripts/checks.mk` holds
the project's own checks (`check-slvt`, `check-fourstate`,
`check-scan-shift`, `check-mbist-netlist`, `check-map`, `check-scan-ports`,
`flat-timing`).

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
