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

![Routed decoder top](runs/polar_decoder_final.png)

The picture is the routed top (run 43 of `runs/table.rst`): the four
path slices above and below the spine, the list manager in the spine's
west half, and the top's own cells and fill in its east half and in the
channels between the slices. The routed path slice is in
`runs/path_slice_final.png`.

The design is **not signed off**. Both partitions are routed with no
violation, repaired on their routed databases (ECO), filled and streamed
to GDS at full size. The path slice's full sign-off run on its run-34
layout passes 25 groups, the GDS rule deck and LVS among them, and misses
setup by 18.1 ps on 5 endpoints and the slew limit on one pin
(`runs/fifth_pass.rst`). The list manager's full sign-off run on its
run-35 layout passes LVS, DRC, routing, IR, clocks and gate-level
simulation among 24 groups, with every port buffered, and misses setup by
32.5 ps on 65 endpoints and the slew limit on two pins
(`runs/fourth_pass.rst`). The top (run 43) is routed with no violation,
with the 342 broadcast repeaters in place, repaired by its ECO and
streamed to GDS with the partitions. Its full sign-off run passes 24
groups, LVS, DRC, routing, crossings and gate-level simulation among
them, and misses setup by 6.2 ps on one port path, hold by 9.6 ps on 13
crossbar scan data pins, port clock skew at the output buffer, the slew
limit on 23 pins, a buffer at 230 ports that reach the
partitions' pins directly, and static IR drop at 4.2% and 4.4% against
2%. Flat timing on the routed netlists reads -86.95 ps (run 42:
-744.1 ps), on a survivor decision net of about 150 um into `u_slice1`,
whose slope at the slice pin the top's own timing on the partition views
does not count (`runs/sixth_pass.rst`). The RTL is frozen at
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
| Setup slack after global route | 0 at sign-off | slice +1.9 ps, list manager -6.4 ps, top +12.6 ps (run 42: +70.9 ps) | runs 34, 35, 43 |
| Routed slice, extracted (SS / FF) | 0 at sign-off | setup -14.5 ps (TNS -33.2 ps), hold -1.5 ps, 24,031 cells, 56.9%; sign-off reads -18.1 ps and +3.4 ps | run 34 (two ECO passes), `final_report.txt` and sign-off |
| Hold slack after global route (FF) | 0 at sign-off | slice -13.1 ps, list manager -7.5 ps, top -24.4 ps (run 42: -10.0 ps) | runs 34, 35, 43 |
| Routed list manager, extracted (SS / FF) | 0 at sign-off | setup -32.5 ps (TNS -914.3 ps), hold +2.6 ps, 0 router violations, 64,167 cells, 59.55%; run 29 without port buffers read -12.0 ps | run 35 (ECO), `final_report.txt` |
| Routed top, extracted (SS / FF) | 0 at sign-off | setup -7.1 ps (one endpoint), hold -9.6 ps (TNS -59.7 ps), 0 router violations, 16,238 cells, 58.0%; sign-off reads -6.2 ps and -9.6 ps; run 42 read +62.5 ps and -18.8 ps | run 43 (ECO), `final_report.txt` and sign-off |
| Top global route | no overflow | 0 after 9 or 10 extra iterations with 0.10 of each layer held back (runs 41 to 43); at 0.25 the 18 extra iterations sent the upper slices' clock net round the die (-306 ps of hold); 51,565 with port buffers placed east of the list manager | runs 41 to 43, 39 and 40, 36 |
| Detailed route | no violation | slice 0 (run 34, and 0 after each ECO pass); list manager 0 (after the ECO's partial route of 355 nets, run 35); top 0 in 5,846 s, and 0 after the ECO's partial route of 278 nets, which met DRT-1231 and settled in six passes when routed again from the ECO's snapshot (run 43) | runs 34, 35, 43 |
| Slice outline and utilization | 2:1, 52% | 124.5 x 63.5 um, 51.7% placed | run 15 |
| List manager utilization | 54% | 100.6 x 169.6 um at 54% | run 16 |
| Die | fixed at RTL freeze | 271.728 x 331.020 um, fixed with the RTL at `ca5356c` | outlines of runs 26 and 29, spec section 8 |
| Channels | at most 12 um | 11.86 to 11.88 um | run 17 |
| Scan chains | at most 500 flops (450 planned) | 8 a slice, 20 in the list manager, 8 at the top, at most 399 | floorplan check |
| SLVT share | at most 35% | 0% of 176,529 cells (LVT and RVT only) | `make check-slvt` on the routed netlists, run 43 |
| Four-state reset | no control output unknown | none of 7 unknown in 3,174 samples | `make check-fourstate` on the routed netlists, run 43 |
| Scan shift, every chain | each chain shifts | 60 chains, 21,577 flops through the top's ports, and each partition alone (slice 8 chains, 2,703 flops; list manager 20 chains, 7,970 flops) | `make check-scan-shift` on the routed netlists, run 43 |
| MBIST on netlists | all 23 pass, faults alone | 0x7FFFFF from ones and random starts, each of 23 injected faults found alone, 2,574 cycles | `make check-mbist-netlist` on the routed netlists, run 43 |
| Coverage | 90% of lines and branches | 100% and 100% | `runs/function.rst` |
| Mutants | 26 of 30 and 14 of 20 | top 29 of 30 and 19 of 20; slice 27 of 30 and 14 of 20; list manager 28 of 30 and 20 of 20 | CI function run, runs 34 and 35 sign-off, `runs/function.rst` |
| Static IR drop, slice | 1% per rail in a partition | VDD 0.51%, VSS 0.88% | run 34, slice sign-off |
| Static IR drop, top | 2% per rail at the top, fed at bumps | VDD 4.21%, VSS 4.45% with three M8 and M9 straps per rail and bump pitch (run 42 with one: 7.13% and 7.38%), worst inside the slices, where the check draws each partition's current at the middle of its supply pins | run 43, top sign-off |
| Flat timing | every mode, slow and fast | func at SS: setup -86.95 ps (TNS -988.4 ps, most of it the list manager's own paths), hold -4.0 ps, every net annotated; func at FF: setup met, hold -10.25 ps inside the slices; shift met; capture and mbist as func; run 42 read -744.1 ps | `make flat-timing` on the routed netlists, run 43 |
| Sign-off | SIGNOFF PASS at every level | not reached. Slice (run 34): 25 groups pass; setup -18.1 ps on 5 endpoints and one pin 3.2 ps over the slew limit stay open. List manager (run 35): 24 groups pass; setup -32.5 ps on 65 endpoints and two pins over the slew limit stay open. Top (run 43): SIGNOFF FAIL with 24 groups passing, LVS, DRC, routing, crossings and gate-level simulation among them; clocks fails on port skew at the output buffer (125.1 ps against 55.6 ps) and 25 clock pins at 66 ps against 60 ps, and open are setup -6.2 ps on one port path, hold -9.6 ps on 13 crossbar scan data pins, 23 slew pins, 230 ports without a buffer, static IR drop at 4.2% on VDD and 4.4% on VSS against the top's 2%, and the partitions' own sign-off | `runs/sixth_pass.rst` section 9, `runs/fifth_pass.rst` section 5, `runs/fourth_pass.rst` section 6 |

## What is closed and what is open

Closed: the specification and interface description (`doc/`), the
bit-exact reference model and its vectors, the whole RTL at full size, the
top-level testbench (12 runs, 100% line and branch coverage, mutants in
CI), the constraints of every level and mode, the sign-off configuration,
the flow of every level to a routed database and GDS, the partitions'
views, and the project's own checks, flat timing and `make signoff`. The
RTL is frozen at `ca5356c`, with the die outline fixed at
271.728 x 331.020 um (specification section 8).

Open, with their figures in `signoff/pending` and the run records:

- The routed slice misses setup by 18.1 ps on 5 endpoints and the slew
  limit on one pin at sign-off (run 34).
- The routed list manager misses setup by 32.5 ps on 65 endpoints on its
  extracted layout (run 35), after the ECO's port buffers, 56 slew
  drivers sized after the timing repair and 355 rerouted nets; run 29
  without them had read -12.0 ps. Sizing those drivers ahead of the
  repair stopped on EST-0104 in a trial of this pass.
- Flat timing reads -86.95 ps in func at SS on run 43, so the sort and
  prune loop does not yet hold across the top. The nets between the east
  slices and the list manager run 140 um to 200 um, and 1,128 of the
  slices' 2,484 input pins see a slope over 200 ps, which the views do not
  limit, so neither the top's repair nor its sign-off sees them. The
  slices' hold reads about 14 ps worse in flat timing than alone (-10.25 ps
  against +3.4 ps at FF).
- The top (run 43) misses setup by 6.2 ps on `dec_ready` through four
  hold buffers, hold by 9.6 ps on 13 crossbar scan data pins after the
  ECO's partial route, port clock skew by 70 ps on 47 of the output
  buffer's registers (run 42 met it), the slew limit on 23 pins of the
  broadcast nets ahead of their repeaters, and static IR drop at 4.2%
  and 4.4% against 2%.
- The 230 ports that reach partition pins directly have no top buffer.
  The list manager's west pins face the die margin, which holds no row,
  and a trial put their buffers 109 um east of the ports (run 43). Rows
  in that margin are a floorplan change for the next top run.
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
empty build folder and an empty home it gave 9 passed, 0 failed in about
27 minutes on 14 cores (commit `f2b79d4`), and in about 38 minutes on 7
cores while the top's sign-off shared the machine (commit `bcbe128`).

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
