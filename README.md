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

The picture is the top's placement (run 14 of `runs/table.rst`): the list
manager in the west half of the spine, the top's own logic east of it, and
the four slices above and below it in their planned orientations.

The design is **not signed off**. It is placed at every level at full size;
clock trees, routing, GDS and the full sign-off runs are still open.

## Targets and results

Each figure names the run that made it. Bench figures come from
`signoff run signoff/polar_decoder.toml --only lock,design,bench` on the
committed RTL (`runs/function.rst`); placement figures from the runs listed
in `runs/table.rst`.

| Target | Specification | Result | Run |
|---|---|---|---|
| Codeword time, N = 1,024, A = 512 | at most 4,500 cycles | 4,205 cycles (model 4,201) | bench run `workload` |
| Codeword interval, sustained | at most 4,500 cycles | 4,209 cycles | bench run `workload` |
| Model count at FG_PER_SLICE 16 / 8 | about 4,100 for margin | 3,532 / 4,201 cycles | `model/polar_model.py --budget` |
| MBIST, all 23 macros | at most 8,000 cycles | 2,574 cycles, every pass bit read back | bench run `mbist_idle` |
| FG_PER_SLICE | 8 to 16, nearest 112,000 cells | 8 | first synthesis, spec section 10 |
| Cells, all levels | about 112,000 | 151,965 placed (20,493 per slice, 55,303 list manager, 14,690 top) | runs 10, 13 and 14, `make check-slvt` |
| Placed setup slack, path_slice | within 55 ps of 1,111 ps | +6.6 ps | run 10 |
| Placed setup slack, list_manager | within 55 ps | +33.9 ps | run 13 |
| Placed setup slack, polar_decoder | within 55 ps | +52.1 ps (trial route overflows) | run 14 |
| Slice outline and utilization | 2:1, 52% | 122.4 x 61.3 um, 51.5% | run 10 |
| List manager utilization | 54% | 52.6% (131.6 x 125.3 um) | run 13 |
| Channels | at most 12 um | 11.88 um | runs 10, 13 and 14 |
| Scan chains | at most 500 flops (450 planned) | 8 a slice (at most 348), 20 in the list manager, 8 at the top | floorplan check |
| SLVT share | at most 35% | 0% (LVT and RVT only) | `make check-slvt` on runs 10, 13 and 14 |
| Four-state reset | no control output unknown | none of 7 unknown | `make check-fourstate` |
| Scan shift, every chain | each chain shifts | 60 chains, 21,577 flops | `make check-scan-shift` on runs 10, 13 and 14 |
| MBIST on netlists | all 23 pass, faults alone | 0x7FFFFF, 2,574 cycles | `make check-mbist-netlist` (synthesized netlists) |
| Static IR drop | 3% per rail | not run (no routed grid yet) | |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 17 of 20 | `runs/function.rst` |
| Sign-off | SIGNOFF PASS at every level | not run; lock, design, bench and mutants pass, early runs pass | `runs/function.rst`, `make ci` |

## What is closed and what is open

Closed: the specification and interface description (`doc/`), the
bit-exact reference model and its vectors, the whole RTL at full size, the
top-level testbench (12 runs, all passing), the constraints of every level
and mode, the sign-off configuration, and the flow through placement of all
three levels with their scan chains stitched.

Open, with their figures in `signoff/pending` and the run records:

- The top's trial global route overflows (over 20,000 gcells): the lane and
  list-manager buses do not fit the 12 um channels and M6 bands as placed.
- The list manager is 2.9 times its planned size, so the total is about 36%
  over the planned 112,000 cells.
- No clock tree, routing, GDS, abstracts from routed blocks, flat timing,
  IR drop or full sign-off run yet. Hold is not repaired.

## Use

The test command, which `.ci/run` calls:

    make ci

It runs the model's self-test, the sign-off command's lock, design, bench
and mutant checks, the path slice flow through placement with its design
gates and the floorplan check (and that check's self-test on a bad layout),
synthesis of the other levels, and `signoff run --early` on every level. It
ends with a line `N passed, N failed`. In a fresh clone with an empty build
folder it gave 9 passed, 0 failed in about 24 minutes on 8 cores.

Other targets: `make help` lists the flow stages (`LEVEL-synth` to
`LEVEL-place`, `LEVEL-check`, `PARTITION-views`), `make cases` regenerates
the test vectors, and `scripts/checks.mk` holds the project's own checks
(`check-slvt`, `check-fourstate`, `check-scan-shift`, `check-mbist-netlist`,
`check-map`).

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
