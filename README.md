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

![routed top, run T8](runs/attn_slice_route.png)

The design is **not signed off**. The RTL, the reference model and the
self-checking bench are complete at full size. The partition is routed to
GDS, rebuilt from the committed files (run P6, views equal to run P5's), and
its full sign-off run ends SIGNOFF OPEN: 25 checks pass, timing in every
mode and corner, IR, LVS, DRC and gate-level simulation among them, and the
three that fail stand in `signoff/pending`: mutants (25 of 30), port skew
(60 ps against 56) and slew on 27 pins (0.341 ns against 0.32). The top
(run T8, an 838.08 x 209.52 um strip) is routed to GDS with its abstract and
timing views, but dirty: detailed routing was stopped after six passes with
14,270 violations, setup misses by 249 ps and hold by up to 1.04 ns, and its
first full sign-off run fails (see Open).

## Targets and measured results

Each figure names the run that made it and the RTL commit of that run (for T8 also the flow's); `runs/runs.rst` has the table of runs
and `runs/signoff.csv` the figures of the last full sign-off run. Figures that
rest on the SRAMs' typical-only views are estimates.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| throughput, workload run | at most 16.5 cycles per cached token | 16.42 | bench `+test=workload`, RTL of d77e3c6 | d77e3c6 |
| memory BIST, 31 macros | pass within 50,000 cycles | 5,363 cycles on the RTL; all 31 pass in 5,363 cycles on the flat netlist of the final partition and the final (routed) top | P6; T8 | 5fc7a09, flow 3ec00e1 |
| partition cells | about 26,000 planned, at most 78,000 (1.5 x 52,000) | 47,633 synthesized (with 7 macros) | P6 | 5fc7a09 |
| top cells (own) | about 16,000 planned, at most 48,000 (1.5 x 32,000) | 65,446 synthesized | T3: **missed** | 71ce587 |
| partition setup, placed, SS, 5% OCV, 30 ps | WNS no worse than -0.055 ns | worst slack +0.031 ns | P2 | 4ac5965 |
| partition setup and hold, every mode, SS, TT and FF | no violation | setup +12.3 ps, hold +7.9 ps worst (72 of 72 items) | P6 | 5fc7a09 |
| top setup, placed | WNS no worse than -0.055 ns | -8.8 ps (func), -5.2 ps on one scan input (flow) | T8 | 5fc7a09, flow 3ec00e1 |
| top setup and hold after the clock tree | no violation | setup -167 ps on 31 scan inputs, hold -199 ps on scan hops after 10,010 hold buffers (flow mode) | T8: **missed** | 5fc7a09, flow 3ec00e1 |
| top setup and hold, routed, every mode, SS, TT and FF | no violation | setup -249 ps (func, SS, 559 endpoints), hold -207 ps (func) and -1.04 ns (shift, `ahb_hwdata`) | T8 sign-off: **missed** | 5fc7a09, flow 3ec00e1 |
| SLVT share | at most 28% of cells | 10.6% (partition, placed) | P2 | 4ac5965 |
| partition utilization | 54% | 55.7% routed (53.0% placed) | P6 | 5fc7a09 |
| channels between partitions | at most 10 um | 8.1 um | T8 | 5fc7a09, flow 3ec00e1 |
| routing layers | partition M1 to M6, top M7, M8 and M9 power | partition routed on M2 to M6 | P5 | d77e3c6 |
| static IR drop, partition | 1.0% of the supply at the power virus | 0.788% (5.5 mV of 0.7 V) | P6 | 5fc7a09 |
| static IR drop, top and flat | 1.4% top, 2.4% flat | top 1.88% VDD, 1.70% VSS at the block-table macros: **missed**; flat 1.88% (`make flat-ir`, the top's own peak is the worst) | T8 | 5fc7a09, flow 9b9ff45 |
| top routing | M7 and below, no violation | routed on M2 to M7; global route 14,764 overflow, 14,270 violations after six detailed-route passes | T8: **missed** | 5fc7a09, flow 3ec00e1 |
| mutants | 26 of 30 drawn, 14 of 20 in control logic | slice 27 of 30 and 17 of 20; partition 25 of 30: **missed** | M2 | 6efd1f0 |
| coverage | 90% of lines and branches | passes (ROM tables left out, with reason) | P5, CI | d77e3c6; 9c573c5 |
| scan shift | every chain shifts and loads in order | partition 8 of 8 on its final netlist; slice 16 of 16 on the top's final netlist | P5, T8 | d77e3c6; 5fc7a09, flow 3ec00e1 |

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
| `make slice-views`, `make handoff` | the top's abstract and Liberty views; GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff` |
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

- The top (run T8) is routed to GDS, but detailed routing was stopped after
  six passes with 14,270 violations (M6, V6 and M7 over the north band above
  partition 0 and in the control end), from a global route with 14,764
  overflow. The next floorplan step is to keep the repair buffers of nets
  between the north band and the control end out of the channels, and to
  open the corner of the north band where it meets the control end.
- Its register tree spreads from 1.0 to 1.4 ns at SS (review S17), so hold
  on scan hops misses by about 200 ps after 10,010 hold buffers. In its
  first full sign-off run setup misses by 249 ps in func at SS, hold by
  1.04 ns in shift and capture from `ahb_hwdata`, `test_mode` reaches the
  partitions with a 1.4 ns slew, and structure, crossings and equivalence
  fail on items that the configuration does not list yet. Every miss has a
  row in `signoff/pending`. Flat timing (`make flat-timing`) fails on the
  same paths. Static IR drop at the top is 1.88% against its 1.4%, at the
  block-table macros; flat IR (`make flat-ir`) passes at 1.88% against 2.4%.
- The partition fails mutants (25 of 30), port skew and slew in its full
  sign-off run (P6). Runs P7 and P8 clear slew, port skew (48 ps against 56)
  and clock pin slew (29 ps against 60) in partial sign-off runs, so only the
  mutants row stays in `signoff/pending`. No full partition run has been made
  since P6.
- The top's own logic is 1.36 times its cell bar (run T3).
- Scan capture is timed as a mode of its own (`capture`), which the locked
  limits do not name. The sign-off configurations give it the shift mode's
  clock, uncertainty and port figures.
