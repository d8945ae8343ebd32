# Markdorf-ATTN

Markdorf-ATTN is the split-KV decode attention slice of an LLM inference
accelerator. It takes one BF16 query row of 128 dimensions, walks the query's
paged KV cache in splits of 16-token blocks, runs an online softmax over each
split in one of four identical partitions and merges the partial outputs into
one BF16 result row. It is built in ASAP7 for 900 MHz at the SS corner
(0.63 V, 100 C) with OpenROAD-flow-scripts and the project's own floorplan,
power grid, scan and clock scripts. The partition (`attn_partition`) is
hardened once and placed four times in the top (`attn_slice`).

![partition after placement, run P2](runs/attn_partition_place.png)

The design is **not signed off**. The RTL, the reference model and the
self-checking bench are complete at full size. The partition has been placed
(run P2), and the top has been placed once (run T2), far from timing and with
its global route congested in the bands. Routing, GDS and the
full sign-off run of either level have not been done yet, and RTL freeze has
not been declared. Open items stand in `signoff/pending`.

## Targets and measured results

Each figure names the run that made it; `runs/runs.rst` has the table of runs.

| target | limit | measured | run |
|---|---|---|---|
| throughput, workload run | at most 16.5 cycles per cached token | 16.42 | B1, bench `+test=workload` on the RTL of 47609a9 |
| memory BIST, 31 macros | pass within 50,000 cycles | all pass in 5,363 cycles on the RTL; two planted faults shown in the map. On the flat netlist (final partition, top at the clock tree) all pass in 5,363 cycles, but the run fails the bench's `scan_out` check | bench `+test=mbist`, 47609a9; G1 |
| partition cells | about 26,000 planned, at most 78,000 (1.5 x 52,000) | 47,360 synthesized (with 7 macros) | P2 |
| top cells (own) | about 16,000 planned, at most 48,000 (1.5 x 32,000) | 65,446 synthesized | T3: **missed** |
| partition setup, placed, SS, 5% OCV, 30 ps | WNS no worse than -0.055 ns | worst slack +0.031 ns, no failing endpoint | P2, 4ac5965 |
| SLVT share | at most 28% of cells | 10.6% (partition, placed) | P2 |
| partition utilization | 54% | 53.0% (core 153.9 um square) | P2 |
| channels between partitions | at most 10 um | 8.1 um | T2 |
| routing layers | partition M1 to M6, top M7, M8 and M9 power | partition: every pin at or below M6 | P2 |
| mutants | 26 of 30 drawn, 14 of 20 in control logic | 27 of 30, 17 of 20 | `signoff` mutants on the RTL of 71ce587 |
| static IR drop | 1.0% partition, 1.4% top, 2.4% flat | not run | |
| setup and hold, every mode, SS and FF | no violation | not run (no routed database) | |

## Use

The tools are the installed `signoff` command (the project's sign-off; only
SIGNOFF PASS counts), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
`read_slang`, Verilator, Icarus Verilog and Python 3 with NumPy.

| command | what it does |
|---|---|
| `make test` | the CI set: lock, design, bench and mutants through `signoff`, the FP and partition unit benches, the four-state Icarus run, the partition through global placement, `signoff --early` on both levels and the floorplan check |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make partition`, `make slice` | the ORFS flow of each level |
| `make signoff` | both levels to GDS and the full `signoff` run of each |
| `make scan-sim-partition`, `make scan-sim-slice` | scan shift simulation of each level's final netlist (`PARTITION_ODB` and the other inputs can be set); `make scan-sim-selftest` shows it failing on a cut and on a swapped chain |
| `make gate-bist` | the `+test=mbist` bench run on the flat gate-level design, the top's netlist with the partition's under all four instances (`GATE_SLICE`, `GATE_PARTITION`); `make gate-bist-selftest` shows it failing on a stuck macro read bit |

`.ci/run` installs what is missing and calls `make test`.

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

## Open

- The top's first placement (T2) misses setup by 235 ps and its global
  route did not converge. Neither level is routed, so there is no GDS, no
  IR map, no abstract or timing view from a routed partition (T2 used views
  of an earlier clock-tree database) and no full `signoff` run yet. Coverage,
  gate-level simulation, the scan shift simulation and BIST on the final
  netlist have not been run. `make signoff` stops where the flow stops.
- The top's own logic is 1.36 times its cell bar (run T3).
- Scan capture is timed as a mode of its own (`capture`), which the locked
  limits do not name. The sign-off configurations give it the shift mode's
  clock, uncertainty and port figures.
- RTL freeze has not been declared.
