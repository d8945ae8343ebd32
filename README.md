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

![routed top, run T8 (the last routed top)](runs/attn_slice_route.png)

The design is **not signed off**. The RTL, the reference model and the
self-checking bench are complete at full size. The partition is routed to
GDS and rebuilt with its own clock hook (runs P7 and P8). Its full sign-off
run (P8) ends SIGNOFF OPEN with 27 checks passed and mutants (25 of 30) the
only open item, in `signoff/pending`. The top's last routed
database and full sign-off run are those of run T8 (an 838.08 x 209.52 um
strip, routed with 14,270 detailed-route violations, SIGNOFF FAIL). Since
then the top has a clock trunk of its own in place of the tree builder's
tree (review S17), pipe stages fixed in the north band, RTL gates on the
partitions' chain inputs and a synthesis that keeps every register (run L2),
and a denser M8/M9 grid (run I1). With these its global route came to 25
overflowing edges (run T14, T8: 14,764), and with the trunk's own wiring
rule kept and 18% of each layer held back it routes globally with none (run
T16). Detailed routing has not run on it, so no routed top and no sign-off
run come from the current scripts yet.

## Targets and measured results

Each figure names the run that made it and the RTL commit of that run (for T8 also the flow's); `runs/runs.rst` has the table of runs
and `runs/signoff.csv` the figures of the last full sign-off run. Figures that
rest on the SRAMs' typical-only views are estimates.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| throughput, workload run | at most 16.5 cycles per cached token | 16.42 | bench `+test=workload`, RTL of d77e3c6 | d77e3c6 |
| memory BIST, 31 macros | pass within 50,000 cycles | 5,363 cycles on the RTL; all 31 pass in 5,363 cycles on the flat netlist of the final partition and the final (routed) top | P6; T8 | 5fc7a09, flow 3ec00e1 |
| partition cells | about 26,000 planned, at most 78,000 (1.5 x 52,000) | 47,633 synthesized (with 7 macros) | P6 | 5fc7a09 |
| top cells (own) | 64,000 planned at RTL freeze, at most 96,000 (1.5 x 64,000) | 61,508 logic cells (65,719 synthesized, sign-off's size check passes); 65,037 synthesized with every register kept | T8 synthesis; L2 | 5fc7a09; 91ca3be |
| partition setup, placed, SS, 5% OCV, 30 ps | WNS no worse than -0.055 ns | worst slack +0.031 ns | P2 | 4ac5965 |
| partition setup and hold, every mode, SS, TT and FF | no violation | setup +20.8 ps, hold +10.1 ps worst | P8 sign-off | 5fc7a09, flow baf1b54 |
| top setup, placed | WNS no worse than -0.055 ns | -8.8 ps (func), -5.2 ps on one scan input (flow) | T8 | 5fc7a09, flow 3ec00e1 |
| top setup and hold after the clock tree | no violation | setup -167 ps on 31 scan inputs, hold -199 ps on scan hops after 10,010 hold buffers (flow mode); with the clock trunk setup -175 ps on 13 scan inputs, hold -63 ps after 15,949 hold buffers | T8, T14: **missed** | 5fc7a09, flow 3ec00e1; flow 5a8a849 |
| top setup and hold, routed, every mode, SS, TT and FF | no violation | setup -249 ps (func, SS, 559 endpoints), hold -207 ps (func) and -1.04 ns (shift, `ahb_hwdata`) | T8 sign-off: **missed** | 5fc7a09, flow 3ec00e1 |
| SLVT share | at most 28% of cells | 10.6% (partition, placed) | P2 | 4ac5965 |
| partition utilization | 54% | 55.7% routed (53.0% placed) | P6 | 5fc7a09 |
| channels between partitions | at most 10 um | 8.1 um | T8 | 5fc7a09, flow 3ec00e1 |
| routing layers | partition M1 to M6, top M7, M8 and M9 power | partition routed on M2 to M6 | P5 | d77e3c6 |
| static IR drop, partition | 1.0% of the supply at the power virus | 0.788% (5.5 mV of 0.7 V) | P6 | 5fc7a09 |
| static IR drop, top and flat | 1.4% top, 2.4% flat | top 1.88% VDD, 1.70% VSS at the block-table macros: **missed**; flat 1.88% (`make flat-ir`, the top's own peak is the worst); with a second M8/M9 strap set 1.50% VDD and 1.35% VSS (the project's rerun of the analysis, not sign-off) | T8, I1 | 5fc7a09, flow 9b9ff45; 0594179 |
| top routing | M7 and below, no violation | routed on M2 to M7; global route 14,764 overflow, 14,270 violations after six detailed-route passes; with the band pipe stages fixed, global route 25 overflow (T14) and none (T16), no detailed route | T8, T14, T16: **missed** | 5fc7a09, flow 3ec00e1; flow 5a8a849; flow 40694ac |
| mutants | 26 of 30 drawn, 14 of 20 in control logic | slice 27 of 30 and 17 of 20; partition 25 of 30, the five survivors change no port, 25 and 32 proved equivalent: **missed** | M2, M3, M4 | 6efd1f0; 95a3812; 5dd7697 |
| coverage | 90% of lines and branches | passes (ROM tables left out, with reason) | P5, CI | d77e3c6; 9c573c5 |
| scan shift | every chain shifts and loads in order | partition 8 of 8 on its final netlist; slice 16 of 16 on the top's final netlist | P5, T8 | d77e3c6; 5fc7a09, flow 3ec00e1 |

## Use

The tools are the installed `signoff` command (the project's sign-off; only
SIGNOFF PASS counts), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
`read_slang`, Verilator, Icarus Verilog and Python 3 with NumPy.

| command | what it does |
|---|---|
| `make test` | the CI set: lock, design, bench, mutants and coverage through `signoff`, the FP and partition unit benches, the four-state Icarus runs of the top and the partition on the RTL, the partition through placement, `signoff --early` on both levels, the floorplan check and the scan shift simulation of the placed partition |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make partition`, `make slice` | the ORFS flow of each level |
| `make signoff` | both levels to GDS and the full `signoff` run of each |
| `make scan-sim-partition`, `make scan-sim-slice` | scan shift simulation of each level's final netlist (`PARTITION_ODB` and the other inputs can be set); `make scan-sim-selftest` shows it failing on a cut and on a swapped chain |
| `make gate-bist` | the `+test=mbist` bench run on the flat gate-level design, the top's netlist with the partition's under all four instances (`GATE_SLICE`, `GATE_PARTITION`); `make gate-bist-selftest` shows it failing on a stuck macro read bit |
| `make flat-timing` | flat timing of the slice in `sta` from both levels' sign-off output, one corner and mode a session (`make -j3` runs three at once); endpoints that case analysis disables, outputs without a load and clock pins that only clock timing checks are counted apart from the unconstrained ones, and only `verdict PASS` in every report passes |
| `make flat-timing-selftest` | shows flat timing failing on a missing SPEF, on an SDC that leaves `result_valid` unconstrained, on one that ends a path at that port's driver and then cuts it, so that a pin with a load is left unconstrained, and on a report that is missing or has no verdict |
| `make slice-views`, `make handoff` | the top's abstract and Liberty views; each level's GDS, LEF, netlist, Liberty and SPEF at slow, typical and fast and SDC of each mode in `build/handoff/LEVEL`, then `signoff`'s lef check and the project's own hand-off checks (`make partition-handoff` and `make slice-handoff` for one level); `make handoff-selftest` shows those checks failing on bad views |
| `make flat-ir` | flat static IR drop from both levels' sign-off IR runs (`flow/flat_ir.py`), against 2.4% at the power virus |
| `make ir-maps` | a drop map of each rail for the partition, the top and the flat slice from both levels' sign-off IR runs (`PARTITION_SO`, `SLICE_SO`, `IR_LEVELS`), and in `build/ir/ir_peaks.txt` the peak of each with its place, nearest macro and share of the 3% limit at 1.25 times the power virus |
| `make xcheck-partition`, `make xcheck-slice` | the four-state reset check on each level's final netlist in Icarus, the top with the partition's netlist under all four instances (`XCHECK_PARTITION`, `XCHECK_SLICE`); `make xcheck-selftest` shows it failing on flops whose reset was removed, on a missing netlist and on a macro without a model |

`.ci/run` installs what is missing and calls `make test`. The flow reruns a
stage when the content of its inputs changes (`flow/stamps.sh`). The
project's own checks beside `signoff` are the scan shift simulation, the
four-state Icarus run on the RTL and on both levels' netlists, the flat
gate-level BIST run, flat timing, flat IR (`flow/flat_ir.py`, with maps
from `flow/ir_maps.py`) and the hand-off checks, whose abstract check stands
in for `signoff`'s lef check, which does not run on this kit.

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
after placement without an RTL change (run T7). The one change since the freeze gates the
partitions' chain inputs with `scan_en` in `attn_slice` (run L2, 91ca3be), for
the top's equivalence check.

## Open

- Top routing. Run T16's global route has no overflow (T14: 25, T15: 44),
  but detailed routing has not run on it, so the top has no routed database
  from the current scripts. Run T8's routed top (14,270 violations) and its
  sign-off run remain the last ones, and every sign-off row of the top in
  `signoff/pending` still gives T8's figure.
- Top clock. The trunk brings 98% of the top's registers within 100 ps at
  the placement estimate (run T15), but the hold buffer count stays near
  16,000, one for nearly every scan hop against the flow's hold margin, and
  setup after the tree misses by 175 ps on 13 scan inputs of the merge
  unit's adder. Skew at the FF corner and after extraction, and the port
  registers against the clocks check's bar, are not measured yet. Review
  rows S20 to S27 list what a review of the trunk plan found.
- Equivalence and the RTL comparison pass on the placed top (run L2) and
  wait for a routed rebuild. Structure and crossings pass on run T8 (run
  L1). Flat timing (`make flat-timing`) fails on T8's slack alone.
- Static IR at the top is 1.50% on VDD with the second M8/M9 strap set, in
  the project's rerun of the analysis (run I1), against its 1.4%.
- Runs T10 to T16 placed the partition from its P6 timing views; P8's views
  differ (its abstract is the same) and no top run has used them yet.
- The partition's full sign-off run (P8) is open on mutants alone (25 of
  30): the five survivors change no partition output (run M3). Runs P7 and
  P8 cleared slew, port skew (48 ps against 56) and clock pin slew (29 ps
  against 60).
