# Markdorf-ATTN

Markdorf-ATTN is the split-KV decode attention slice of an LLM inference
accelerator. It takes one BF16 query row of 128 dimensions, walks the query's
paged KV cache in splits of 16-token blocks, runs an online softmax over each
split in one of four identical partitions and merges the partial outputs into
one BF16 result row. It is built in ASAP7 for 900 MHz at the SS corner
(0.63 V, 100 C) with OpenROAD-flow-scripts and the project's own floorplan,
power grid, scan and clock scripts. The partition (`attn_partition`) is
hardened once and placed four times in the top (`attn_slice`).

![routed partition, run P4](runs/attn_partition_route.png)

![placed top, run T7](runs/attn_slice_place.png)

The design is **not signed off**. The RTL, the reference model and the
self-checking bench are complete at full size. The partition is routed to
GDS, rebuilt from the committed files (run P6, views equal to run P5's), and
its full sign-off run ends SIGNOFF OPEN: 25 checks pass, timing in every
mode and corner, IR, LVS, DRC and gate-level simulation among them, and the
three that fail stand in `signoff/pending`: mutants (25 of 30), port skew
(60 ps against 56) and slew on 27 pins (0.341 ns against 0.32). The top
meets setup after placement (run T7) with the partial store moved off the
north edge, fences by unit and the fetch unit at the AXI pins. After its
clock tree it misses setup on 13 partition chain inputs and hold on scan
hops, and it does not route yet: the first detailed-route pass left
358,097 violations where global routing had overflowed (see Open).

## Targets and measured results

Each figure names the run that made it; `runs/runs.rst` has the table of runs
and `runs/signoff.csv` the figures of the last full sign-off run. Figures that
rest on the SRAMs' typical-only views are estimates.

| target | limit | measured | run |
|---|---|---|---|
| throughput, workload run | at most 16.5 cycles per cached token | 16.42 | bench `+test=workload`, RTL of d77e3c6 |
| memory BIST, 31 macros | pass within 50,000 cycles | 5,363 cycles on the RTL; the partition's 28 macros also pass on its final netlist (sign-off gate-level runs); all 31 pass in 5,363 cycles on the flat netlist of the final partition and the placed top | P6; G2 |
| partition cells | about 26,000 planned, at most 78,000 (1.5 x 52,000) | 47,633 synthesized (with 7 macros) | P6 |
| top cells (own) | about 16,000 planned, at most 48,000 (1.5 x 32,000) | 65,446 synthesized | T3: **missed** |
| partition setup, placed, SS, 5% OCV, 30 ps | WNS no worse than -0.055 ns | worst slack +0.031 ns | P2 |
| partition setup and hold, every mode, SS, TT and FF | no violation | setup +12.3 ps, hold +7.9 ps worst (72 of 72 items) | P6 |
| top setup, placed | WNS no worse than -0.055 ns | no failing endpoint (func and flow modes) | T7 |
| top setup and hold after the clock tree | no violation | setup -109 ps on 13 partition chain inputs, hold -227 ps on scan hops after 12,552 hold buffers (flow mode) | T7: **missed** |
| SLVT share | at most 28% of cells | 10.6% (partition, placed) | P2 |
| partition utilization | 54% | 55.7% routed (53.0% placed) | P6 |
| channels between partitions | at most 10 um | 8.1 um | T7 |
| routing layers | partition M1 to M6, top M7, M8 and M9 power | partition routed on M2 to M6 | P5 |
| static IR drop, partition | 1.0% of the supply at the power virus | 0.788% (5.5 mV of 0.7 V) | P6 |
| static IR drop, top and flat | 1.4% top, 2.4% flat | not run (top not routed) | |
| top routing | M7 and below, no violation | global route 88,365 overflow, 358,097 violations after the first detailed pass; stopped | T7: **missed** |
| mutants | 26 of 30 drawn, 14 of 20 in control logic | slice 27 of 30 and 17 of 20; partition 25 of 30: **missed** | M2 |
| coverage | 90% of lines and branches | passes (ROM tables left out, with reason) | P5, CI |
| scan shift | every chain shifts and loads in order | partition 8 of 8 on its final netlist; slice 16 of 16 on the top's global-route database | P5, T7 |

## Use

The tools are the installed `signoff` command (the project's sign-off; only
SIGNOFF PASS counts), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
`read_slang`, Verilator, Icarus Verilog and Python 3 with NumPy.

| command | what it does |
|---|---|
| `make test` | the CI set: lock, design, bench, mutants and coverage through `signoff`, the FP and partition unit benches, the four-state Icarus run, the partition through placement, `signoff --early` on both levels, the floorplan check and the scan shift simulation of the placed partition |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make partition`, `make slice` | the ORFS flow of each level |
| `make signoff` | both levels to GDS and the full `signoff` run of each |
| `make scan-sim-partition`, `make scan-sim-slice` | scan shift simulation of each level's final netlist (`PARTITION_ODB` and the other inputs can be set); `make scan-sim-selftest` shows it failing on a cut and on a swapped chain |
| `make gate-bist` | the `+test=mbist` bench run on the flat gate-level design, the top's netlist with the partition's under all four instances (`GATE_SLICE`, `GATE_PARTITION`); `make gate-bist-selftest` shows it failing on a stuck macro read bit |
| `make flat-timing` | flat timing of the slice in `sta` from both levels' sign-off output, one corner and mode a session |
| `make flat-ir` | flat static IR drop from both levels' sign-off IR runs (`flow/flat_ir.py`), against 2.4% at the power virus |

`.ci/run` installs what is missing and calls `make test`. The flow reruns a
stage when the content of its inputs changes (`flow/stamps.sh`). The
project's own checks beside `signoff` are the scan shift simulation, the
four-state Icarus run, the flat gate-level BIST run, flat timing and flat IR
(`flow/flat_ir.py`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `attn_pkg` holds the sizes (`LANES` = 2) |
| `models/` | simulation models of the five SRAM macros and the kit clock gate |
| `model/` | the bit-exact reference model (`fp.py`, `attn_model.py`) and generators of the ROM tables and test cases |
| `tb/`, `tests/` | the top-level bench, unit benches and generated cases |
| `constraints/` | SDC for each level, by mode (func, shift, capture, bist) |
| `flow/` | ORFS configuration and hooks: synthesis, floorplan, pins, power grid, scan, clock tree |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, integration notes and review table |
| `runs/` | run table, run records, layout pictures |

## RTL freeze

The RTL is frozen at 5fc7a09. From here on an RTL change needs a reason from a
report, a review or a failing test, recorded in `runs/`. The top met setup
after placement without an RTL change (run T7).

## Open

- The top (run T7) meets setup after placement, but after its clock tree it
  misses setup by 109 ps on 13 chain inputs of partitions 1 and 3, whose
  lockup latches leave half a period, and hold by 227 ps on scan hops after
  12,552 hold buffers, because its register tree spreads from 800 to 1,170 ps
  at SS. Global routing ends with 88,365 overflow over partition 0 beside
  the store and over the centre partitions, where the staging unit spills
  into the north band, and the first detailed-route pass left 358,097
  violations, so the run was stopped. The top has no routed database, GDS,
  abstract, timing views or full `signoff` run yet, and flat timing (`make flat-timing`) and flat IR (`make flat-ir`)
  have not run, since they need the top's sign-off output.
- The partition fails mutants (25 of 30), port skew and slew in its sign-off
  run (P6); the rows in `signoff/pending` give the figures and causes.
- The top's own logic is 1.36 times its cell bar (run T3).
- Scan capture is timed as a mode of its own (`capture`), which the locked
  limits do not name. The sign-off configurations give it the shift mode's
  clock, uncertainty and port figures.
