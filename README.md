# Markdorf-ATTN

Markdorf-ATTN is the split-KV decode attention slice of an LLM inference
accelerator. It takes one BF16 query row of 128 dimensions, walks the query's
paged KV cache in splits of 16-token blocks, runs an online softmax over each
split in one of four identical partitions and merges the partial outputs into
one BF16 result row. It is built in ASAP7 for 900 MHz at the SS corner
(0.63 V, 100 C) with OpenROAD-flow-scripts and the project's own floorplan,
power grid, scan and clock scripts. The partition (`attn_partition`) is
hardened once and placed four times in the top (`attn_slice`).

![routed partition, run P12](runs/attn_partition_route.png)

![routed top, run E1 (make slice-eco on T27, flow d61aaca, RTL before the repairs)](runs/attn_slice_route.png)

The design is **not signed off**. The RTL, the reference model and the
self-checking bench are complete at full size. Directed runs against the
interface note found four faults of the RTL, now repaired (record P12): a
memory BIST start closes the query port and never meets a descriptor beat at
one edge, a BIST start from the TAP is no longer refused by a table access,
`trst_n` clears `tdo` with `tck` stopped, and a partition returns a K/V set's
credit at the block's last K read, while the top reads a split's first block
ahead of that credit, so the workload run meets 16.5 cycles a token on every
draw tried. The BIST select is now timed in func and bist, and SLVT is
counted on each level's final database. A split is read ahead of its
K/V credit only when the splits before it in its partition have their
tags and their query rows, so an earlier query's result no longer waits
for a later query's data beats (record T30); that change is in the top's
scheduler alone and is not yet laid out.

The partition was laid out again on the repaired RTL from an empty build
folder (run P12, and again as runs P13 and P14 with the same result). Its final
database is the threshold ECO's, which swaps 16 cells of the routed
database to a faster flavour (`make partition-vt`), and its sign-off run
ends SIGNOFF OPEN with mutants (25 of 30) the only open item: setup +10.9
ps at SS, hold +7.3 ps at FF, routing, DRC and LVS pass. The top has not
been signed off on the repaired RTL. Its rebuild from an empty build folder
(`make slice-eco NUM_CORES=12`, run T29, record T29) passed the timing ECO
(setup 0.0 ps and hold +24.7 ps in the ECO's own functional view on the
global route) and ended in its detailed route; run T30 (record T30) builds
the top of the current RTL again and was in its timing ECO, before the
detailed route, when this was written. The
top's figures below are therefore those of run E1 (the timing ECO at run
T27's global route), whose RTL is the one before the repairs, and E1's
databases are not on this machine. Figures come from the runs and commits
named below.

## Targets and measured results

Each figure names the run that made it and its commit. `runs/runs.rst` has
the table of runs with the earlier figures, and `runs/signoff.csv` the
figures of each level's last full sign-off run. Top figures are of run E1,
whose RTL is the one before the repairs (5fc7a09 with the chain gates of run
L2). Figures that rest on the SRAMs' typical-only views are estimates.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| throughput, workload run | at most 16.5 cycles per cached token | 15.99 on the workload case and 16.18, 16.24 and 16.15 on three further draws; at most 16.28 over 124 random draws (own runs), and 15.63 to 16.31 over 128 other draws, the same before and after the scheduler's guard (own runs, record T30) | bench `+test=workload`; records P12 and T30 | b0f9a50; ae8c648 |
| full-rate stream at fixed latency | 16 cycles a token up to the latency that the design spec gives | 15.870, 15.919 and 15.928 at L = 360 (splits of 1, 2 and 4 blocks), 15.928 at L = 460 (one-block splits) | bench `+test=stream` | 1babaec; the same at ae8c648 |
| memory BIST, 31 macros | pass within 50,000 cycles | 5,363 cycles on the RTL; all 31 pass in 5,363 cycles on the flat netlist of E1 with P11 (`make gate-bist`) | bench `+test=mbist`; E1 with P11 | b0f9a50; d61aaca |
| partition cells | about 26,000 planned, at most 78,000 (1.5 x 52,000) | 47,484 synthesized (with 7 macros) | P12 sign-off | ff463fa |
| top cells (own) | 64,000 planned at RTL freeze, at most 96,000 (1.5 x 64,000) | 60,963 logic cells in the routed top (65,030 synthesized with every register kept) | T16 sign-off | 27408db |
| partition setup and hold, every mode, SS, TT and FF | no violation | setup +10.9 ps (func and bist, SS), hold +7.3 ps (FF) | P12 sign-off, threshold ECO | ff463fa, flow ca7cf4d |
| top setup and hold, routed, every mode, SS, TT and FF | no violation | setup -90.6 ps (func and bist, SS, 54 endpoints from the read staging's word select into the staged K/V words, TNS -1.39 ns); hold passes in func and bist, -11.1 ps at FF in shift and capture on 6 endpoints from the BIST select into the partial store: **missed** | E1 sign-off | d61aaca |
| SLVT share | at most 28% of cells | partition 10.4% of logic cells on its final database (5,448 of 52,324, `make vt-partition`; the threshold ECO's 16 swaps are RVT to LVT); top not counted, since no top of the repaired RTL is routed | P12 | ff463fa |
| partition utilization | 54% | 53.0% placed (`make floorplan-check`) | P12 | ff463fa |
| channels between partitions | at most 10 um | 8.1 um | T8 | 5fc7a09, flow 3ec00e1 |
| routing layers | partition M1 to M6, top M7, M8 and M9 power | partition routed on M2 to M6, top on M2 to M7 | P12, E1 | ff463fa; d61aaca |
| static IR drop, partition | 1.0% of the supply at the power virus | 0.788% (5.5 mV of 0.7 V) | P12 sign-off | ff463fa |
| static IR drop, top and flat | 1.4% top, 2.4% flat | top VDD 3.02% and VSS 2.88%, each at one partition's node, where sign-off puts that partition's power; the top's own cells at most 1.19% and 1.06% (T27); flat 3.80% VDD and 3.67% VSS (`make flat-ir`): **missed** | E1 sign-off with P11 | d61aaca |
| top routing | M7 and below, no violation | the timing ECO's two global routes without overflow, 0 violations after nine detailed-route passes; sign-off routing, DRC and LVS pass | E1 | d61aaca |
| partition routing | M6 and below, no violation | 0 violations after seven passes; sign-off routing, DRC and LVS pass | P12 | ff463fa |
| mutants | 26 of 30 drawn, 14 of 20 in control logic | slice 28 of 30 and 19 of 20 (the survivors 8, 21 and 111 change no port, record P12; the scheduler's guard moved the draw, and the edges case now catches its replacement 30, record T30); partition 25 of 30 and 18 of 20, the five survivors of the whole draw change no port, 25 and 32 proved equivalent: **missed** | bench; P12 sign-off | f7cfdf4; ff463fa |
| top port skew and clock slew | 55.6 ps at core_clk's port registers, 60 ps clock slew | port skew passes; clock slew 66.5 ps at TT on two read staging register clock pins: **missed** | E1 sign-off | d61aaca |
| flat timing, every corner and mode | no violation | slow func and bist fail setup (-90.6 ps), slow shift and capture and fast func and bist pass, fast shift and capture fail hold (-11.1 ps); no endpoint unconstrained: **missed** | E1 with P11 (`make flat-timing`) | d61aaca |
| four-state run, no unknown control output after reset | pass | pass on the RTL, on P12's final partition netlist and on E1 with P11 | CI; P12 (`make xcheck-partition`); E1 | b0f9a50; ff463fa; d61aaca |
| coverage | 90% of lines and branches | passes (ROM tables left out, with reason) | bench, CI | b0f9a50 |
| scan shift | every chain shifts and loads in order | partition 8 of 8 on P12's final netlist; slice 16 of 16 (31,908 flops, longest 1,995) on E1 | P12 (`make scan-sim-partition`); E1 | ff463fa; d61aaca |

## Use

The tools are the installed `signoff` command (the project's sign-off; only
SIGNOFF PASS counts), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
`read_slang`, Verilator, Icarus Verilog and Python 3 with NumPy.

| command | what it does |
|---|---|
| `make test` | the CI set: lock, design, bench, mutants and coverage through `signoff`, the FP and partition unit benches, the four-state Icarus runs of the top and the partition on the RTL, the partition through placement, `signoff --early` on both levels, the floorplan check, the scan shift simulation and the SLVT count of the placed partition |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make partition`, `make slice` | the ORFS flow of each level |
| `make partition-vt` | the threshold ECO (`flow/vt_eco.sh`) on the routed partition, timed on sign-off's extraction of it, into the flow's `vt` variant: the partition's final database (record P12) |
| `make slice-eco` | the timing ECO stage (`flow/eco.sh`) on the top's global route database (`make slice-grt`), then the stock detailed route, fill, report and GDS, into the flow's `eco` variant: the top's final database (record E1) |
| `make signoff` | both levels to GDS (the partition through `make partition-vt`, the top through `make slice-eco`), the full `signoff` run of each (`-D variant=vt` and `-D variant=eco`) and the project's own checks |
| `make vt-partition`, `make vt-slice` | the SLVT share of each level's final database against 28% (`flow/check_vt.tcl`); `make vt-selftest` shows it failing on a database swapped to SLVT |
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
from `flow/ir_maps.py`), the SLVT count (`flow/check_vt.tcl`, which
`signoff` does not measure) and the hand-off checks, whose abstract check
stands in for `signoff`'s lef check, which does not run on this kit.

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
report, a review or a failing test, recorded in `runs/`. Since the freeze the
partitions' chain inputs are gated with `scan_en` in `attn_slice` (run L2,
91ca3be), for the top's equivalence check, and four faults found by directed
runs are repaired, with the read-ahead that the workload's draws need
(record P12: ff463fa, b0f9a50 and 80fdb07), and the read-ahead no longer
waits on a later query's beats (record T30: ae8c648).

## Release 1.0

Release 1.0 is commit 3d8ff6f. From a clean checkout of it in a folder of
its own, with `build/` linked to the kept build folder (the stamps found
every stage of both levels up to date, so the databases are P11's and
T26b's), `make -j2 signoff SIGNOFF_J=4 NUM_CORES=12` ran the partition's
sign-off run: SIGNOFF OPEN, 28 passed, mutants open. Its top run beside it
was killed by the kernel when memory ran out (two top and two partition
runs at once), and it had started before the partition's run had written
the report that the top's power check reads; `make signoff-slice
SIGNOFF_J=5 NUM_CORES=12` then ran it alone in the same checkout:
SIGNOFF OPEN, 24 passed, open: ir, slack, clocks, electrical, levels and record (65 minutes after the partition's had ended). The project's own checks ran from the same checkout:
scan shift 16 of 16 chains on the top and 8 of 8 on the partition, the
four-state run passes on both, the gate-level BIST passes all 31 macros in
5,363 cycles. Flat timing, started after the top's run, fails in its four slow sessions on slack alone; its fast sessions, flat IR and the IR maps had not ended when this was written.

`signoff run --release` at each level, from the same checkout:

| level | verdict | failed or open |
|---|---|---|
| partition | SIGNOFF FAIL, 28 passed | mutants (25 of 30) |
| top | no verdict line: stopped in its DRC check to leave the machine to the top's own run | failed slack, electrical, clocks and ir; routing ERROR (its route check was killed when memory ran out beside the other top run); 22 other checks passed, DRC, mutants, levels, goals and record not reached |

The top's release run cannot end better than SIGNOFF FAIL, since the release
bars allow no open item. Neither level is signed off. The release goes ahead from the best routed
databases, P11's partition and T26b's top. The top was rebuilt after the
release (run T27) and given the timing ECO (run E1, below); no release has
been cut from them, and the open items below are E1's.

## Open

- The top is not routed or signed off on the repaired RTL. Run T29
  (record T29) finished the timing ECO on the RTL before the scheduler's
  deal guard (setup 0.0 ps, hold +24.7 ps and 27 slew misses in the ECO's
  own view on the global route; E1: 0.0, +25.0 and 19) and ended in its
  detailed route. Run T30 (record T30) builds the top of the current RTL
  from an empty build folder again and was in its timing ECO, before the
  detailed route, when this was written. Every top figure in the table is run E1's, on the
  RTL before the repairs, and the items below stay open until the top of
  the current RTL is signed off.
- From an empty build folder the whole build and sign-off take longer than
  a working session: partition with its threshold ECO 57 minutes, top
  floorplan and placement 27, clock tree 16, global route 102, timing ECO 82, and from
  earlier runs the top's detailed route about 90 to 98 minutes, its fill,
  report and GDS and its sign-off run about 67 to 71 minutes (records P13,
  T29, T27 and E1). The ECO stage now keeps a stamp of its repair session,
  so with the build folder kept a rerun of `make slice-eco` starts at the
  detailed route (tried on a stub flow only; T29's stamp was written by
  hand from its unchanged inputs). The two hold repairs (43 minutes at the global route and
  40 in the ECO) are the largest single steps.
- The clock tree step puts in about 16,500 hold buffers (T30: 16,465),
  13,444 of them on scan chain links. With ideal clocks a direct chain
  link has 13.4 to about 40 ps of hold slack at FF, so the flow's 25 ps
  hold margin calls for a buffer on 73% of the links with no skew at all;
  a trial with a 10 ps margin still put in 9,686 (record T30). Chains
  ordered by clock leaf, or a smaller margin on the links, have not been
  tried through sign-off.
- Top setup (E1) misses by 90.6 ps at SS in func and bist on 54 endpoints,
  from the read staging's word select (`word[0][0]`) through the gate
  `_060741_`, whose old chain of buffers the ECO leaves as it is, into the
  staged K/V words. The read-ahead adds logic beside that select: on the
  first placement of the repaired RTL the drain clock gates' enable came
  out 676 ps short through the select's tree, which the read staging now
  avoids with a register of its own. T29's ECO rebuilt the word select
  trees (`word[0][0]` from 11 buffers 6 deep to 3 levels) and ended at
  0.0 ps in its own view on the global route, where E1 had ended alike
  and then missed by 90.6 ps in sign-off's extraction.
- Top hold (E1) passes in func and bist and misses by 11.1 ps at FF in
  shift and capture on 6 endpoints, from the BIST select into the partial
  store's write data. The BIST select is no longer held constant in func,
  so the ECO now repairs its paths too (in T29 it rebuilt the select's
  tree of 317 loads); the ECO times the functional mode only, so whether
  that covers the test modes is open until the top of the repaired RTL is
  signed off.
- Top slew (E1): 43 pins over 0.32 ns at SS (worst 0.547 ns), 6 at TT and 2
  at FF. Clock slew 66.5 ps at TT on two read staging register clock pins
  against 60 ps, from an 89 um leaf wire to a far BUFx4. Port skew passes.
- Top IR (E1): VDD 3.02% and VSS 2.88% against 1.4%, each at the node
  where sign-off puts a partition's own power into the top's grid, along
  the partition's centre column. The top's own cells see at most 1.19% and
  1.06% (T27). Flat IR 3.80% and 3.67% against 2.4%.
- Top SLVT share: not counted on a final database (`make vt-slice` waits
  for the top's detailed route).
- The partition is open on mutants alone (25 of 30 in its sign-off runs on
  P12, P13 and P14): no port sees the five survivors, 25 and 32 are proved equivalent by
  the project's own proofs and 11, 18 and 24 stay undecided (run M4). At
  the release bars its run fails on that item, so the top's levels check
  stays open too.
- Flat timing and flat IR were last run on E1 with P11 and have not been
  run with P12, P13 or P14.
- signoff's lef check stops on this kit (a `tool:` row); the project's own
  abstract check stands in. On P11 and T27 it passed size and metal cover
  and failed pins on 19 partition ports and 154 top ports, because the GDS
  label sits at the port's centre, 18 nm short of where the router's wire
  begins. The hand-offs of P12, P13 and P14 (`make partition-handoff`)
  fail the same 19 partition ports; the top's waits for its routed
  database. signoff 1.6d stopped the lef check with the same error again
  on P14's hand-off.
- Queries that mix split lengths of 1, 2 and 4 blocks in one stream run
  slower than one split length. On the repaired RTL, streams of 40 queries
  of 128 tokens (own probe: a scratch case built with the case generator's
  classes, run on the sign-off bench binary of P13, not part of the bench)
  measured 15.948 at L = 300 and 15.996 at L = 360 with the lengths in turn
  (1, 2, 4, 1, ...), and 16.023, 15.998 and 16.280 at L = 300 (16.065,
  16.054 and 16.321 at L = 370) with three random orders. The design
  spec's rate analysis takes one split length per stream; the cause of the
  random orders' loss (at most four queries in flight, with results in
  order) is not traced.
- A timing ECO on the routed top did not converge in detailed routing
  (record T25), and a clock connection on the routed database stopped the
  router with DRT-1231 (record T26), because the detailed router has no
  incremental mode. The timing ECO therefore takes the global route
  database and pays for one full detailed route (record E1). The
  partition's threshold ECO moves no wire and needs no routing.
