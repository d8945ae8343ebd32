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

![routed top, run E2 (make slice-eco on T30's global route, the current RTL)](runs/attn_slice_route.png)

The design is **not signed off**. The RTL, the reference model and the
self-checking bench are complete at full size. Directed runs against the
interface note found four faults of the RTL, now repaired (record P12): a
memory BIST start closes the query port and never meets a descriptor beat at
one edge, a BIST start from the TAP is no longer refused by a table access,
`trst_n` clears `tdo` with `tck` stopped, and a partition returns a K/V set's
credit at the block's last K read, while the top reads a split's first block
ahead of that credit, so the workload run meets 16.5 cycles a token on every
draw tried. The BIST select is timed in func and bist, and SLVT is
counted on each level's final database. A split is read ahead of its
K/V credit only when the splits before it in its partition have their
tags and their query rows, so an earlier query's result no longer waits
for a later query's data beats (record T30).

Both levels are laid out on the current RTL. The partition's final
database is the threshold ECO's, which swaps 16 cells of the routed
database to a faster flavour (`make partition-vt`, run P14, which gives
run P12's figures again), and its sign-off run ends SIGNOFF OPEN with
mutants (25 of 30) the only open item: setup +10.9 ps at SS, hold +7.3 ps
at FF, routing, DRC and LVS pass. The top's final database is the timing
ECO's at run T30's global route, detailed-routed without violation (`make
slice-eco NUM_CORES=12`, run E2, record E2). Its sign-off run ends
SIGNOFF FAIL with 24 items passed, routing, DRC and LVS among them. Open
are setup (-71.2 ps at SS on 51 endpoints of the read staging's word
select), hold (-0.1 ps at FF in shift and capture on one AHB input), slew
and capacitance (38 and one pins), the IR drop of run E1 and the
partition's verdict. The one failed item, clocks, failed only because
its pending row had nothing left to excuse: every clock check passes, the
row is removed, and a run of the clocks item alone then passed it (32 of
32). The figures below come from the
runs and commits named in each row.

## Targets and measured results

Each figure names the run that made it and its commit. `runs/runs.rst` has
the table of runs with the earlier figures, and `runs/signoff.csv` the
figures of each level's last full sign-off run. Top figures are of run E2,
made at 436a3fd, whose RTL, constraints and flow are those of f7cfdf4.
Figures that rest on the SRAMs' typical-only views are estimates.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| throughput, workload run | at most 16.5 cycles per cached token | 15.99 on the workload case and 16.18, 16.24 and 16.15 on three further draws; at most 16.28 over 124 random draws (own runs), and 15.63 to 16.31 over 128 other draws, the same before and after the scheduler's guard (own runs, record T30) | bench `+test=workload`; records P12 and T30 | b0f9a50; ae8c648 |
| full-rate stream at fixed latency | 16 cycles a token up to the latency that the design spec gives | 15.870, 15.919 and 15.928 at L = 360 (splits of 1, 2 and 4 blocks), 15.928 at L = 460 (one-block splits) | bench `+test=stream` | 1babaec; the same at ae8c648 |
| memory BIST, 31 macros | pass within 50,000 cycles | 5,363 cycles on the RTL; all 31 pass in 5,363 cycles on the flat netlist of E2 with P14 (`make gate-bist`) | bench `+test=mbist`; E2 with P14 | b0f9a50; 436a3fd |
| partition cells | about 26,000 planned, at most 78,000 (1.5 x 52,000) | 47,484 synthesized (with 7 macros) | P12 sign-off | ff463fa |
| top cells (own) | 64,000 planned at RTL freeze, at most 96,000 (1.5 x 64,000) | 66,134 synthesized with every register kept (sign-off's size item passes); the routed top holds 103,068 cells without tap, fill and decap cells, with its clock tree, about 17,000 hold buffers and the repairs' buffers (`make vt-slice`'s count) | E2 sign-off | 436a3fd |
| partition setup and hold, every mode, SS, TT and FF | no violation | setup +10.9 ps (func and bist, SS), hold +7.3 ps (FF) | P12 sign-off, threshold ECO | ff463fa, flow ca7cf4d |
| top setup and hold, routed, every mode, SS, TT and FF | no violation | setup -71.2 ps (func and bist, SS, 51 endpoints from the read staging's word select into the staged K/V words, TNS -1.07 ns); hold passes in func and bist, -0.1 ps at FF in shift and capture on one endpoint, from the port `ahb_hwdata[29]`: **missed**. Every path from the BIST select meets in all four modes (hold +43.5 ps at FF, setup +144.0 ps at SS, `flow/report_bist_select.tcl` on the flat slice) | E2 sign-off | 436a3fd |
| SLVT share | at most 28% of cells | partition 10.4% of logic cells on its final database (5,448 of 52,324, `make vt-partition`; the threshold ECO's 16 swaps are RVT to LVT); top 4.1% on its final routed database (4,197 of 103,068, `make vt-slice`) | P14; E2 | ff463fa; 436a3fd |
| partition utilization | 54% | 53.0% placed (`make floorplan-check`) | P12 | ff463fa |
| channels between partitions | at most 10 um | 8.1 um | T8 | 5fc7a09, flow 3ec00e1 |
| routing layers | partition M1 to M6, top M7, M8 and M9 power | partition routed on M2 to M6, top on M2 to M7 | P12, E2 | ff463fa; 436a3fd |
| static IR drop, partition | 1.0% of the supply at the power virus | 0.788% (5.5 mV of 0.7 V) | P12 sign-off | ff463fa |
| static IR drop, top and flat | 1.4% top, 2.4% flat | top VDD 3.02% and VSS 2.88%, each at one partition's node, where sign-off puts that partition's power; the top's own cells at most 1.19% and 1.06% (T27); flat 3.80% VDD and 3.67% VSS (`make flat-ir`): **missed** | E2 sign-off with P14 | 436a3fd |
| top routing | M7 and below, no violation | the timing ECO's two global routes without overflow, 0 violations after nine detailed-route passes; sign-off routing, DRC and LVS pass | E2 | 436a3fd |
| partition routing | M6 and below, no violation | 0 violations after seven passes; sign-off routing, DRC and LVS pass | P12 | ff463fa |
| mutants | 26 of 30 drawn, 14 of 20 in control logic | slice 28 of 30 and 19 of 20 (the survivors 8, 21 and 111 change no port, record P12; the scheduler's guard moved the draw, and the edges case now catches its replacement 30, record T30); partition 25 of 30 and 18 of 20, the five survivors of the whole draw change no port, 25 and 32 proved equivalent: **missed** | bench; P12 sign-off | f7cfdf4; ff463fa |
| top port skew and clock slew | 55.6 ps at core_clk's port registers, 60 ps clock slew | port skew and clock slew pass | E2 sign-off | 436a3fd |
| top slew and capacitance | the kit's limits, 0.32 ns slew | 38 pins over at SS (worst 0.573 ns), 6 at TT, none at FF; one pin over its capacitance limit at every corner (23.58 fF against 23.04 at SS): **missed** | E2 sign-off | 436a3fd |
| flat timing, every corner and mode | no violation | slow func and bist fail setup (-71.2 ps), slow shift and capture and all four fast sessions pass (worst hold +0.6 ps); no endpoint unconstrained: **missed** | E2 with P14 (`make flat-timing`) | 436a3fd |
| four-state run, no unknown control output after reset | pass | pass on the RTL, on P14's final partition netlist and on E2 with P14 | CI; P14 (`make xcheck-partition`); E2 (`make xcheck-slice`) | b0f9a50; ff463fa; 436a3fd |
| coverage | 90% of lines and branches | passes (ROM tables left out, with reason) | bench, CI | b0f9a50 |
| scan shift | every chain shifts and loads in order | partition 8 of 8 on P14's final netlist; slice 16 of 16 (32,085 flops, longest 2,007) on E2 with P14 | P14 (`make scan-sim-partition`); E2 (`make scan-sim-slice`) | ff463fa; 436a3fd |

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
release (runs T27 and E1), and the top of the current RTL was laid out as
run E2; no release has been cut from them, and the open items below are
E2's and P14's.

## Open

- The top's sign-off run on E2 (record E2) is not a pass. Setup misses by
  71.2 ps at SS in func and bist on 51 endpoints (TNS -1.07 ns), from the
  read staging's word select (`word[2][0]`) through its rebuilt tree and
  then the gate `_060420_` (an INVx13), whose old chain of six wire and
  gain buffers the ECO leaves as it is, since gate outputs are not tree
  roots, into the staged K/V words; the timing ECO ended at -0.9 ps in its
  own view on the global route. Gate trees with the buffer beside the root
  are the next step (E1 missed by 90.6 ps on the same kind of path).
- Top hold misses by 0.1 ps at FF in shift and capture on one endpoint,
  from the port `ahb_hwdata[29]` into `u_ahb_slave.cross_wdata[29]`, whose
  clock in the test modes comes through the fabric clock's mux and the AHB
  payload clock gates. The timing ECO times the functional mode alone, so
  test mode hold at the ports is left to the global route stage's step. The
  flat fast sessions pass hold in every mode (worst +0.6 ps). The BIST
  select's paths meet in every mode (E1 had missed by 11.1 ps there).
- Top slew (E2): 38 pins over 0.32 ns at SS (worst 0.573 ns) and 6 at TT,
  and one pin over its capacitance limit. 22 of the 38 SS pins sit on nets
  that the clock tree step's hold buffers (HB4xp67) drive, each with a
  scan link's SI and a functional load on a long wire.
- Top IR (E2, the grid of E1): VDD 3.02% and VSS 2.88% against 1.4%, each at
  the node where sign-off puts a partition's own power into the top's grid,
  along the partition's centre column. The top's own cells see at most
  1.19% and 1.06% (T27). Flat IR 3.80% and 3.67% against 2.4%.
- From an empty build folder the whole build and sign-off take longer than
  a working session: partition with its threshold ECO 57 minutes, top
  floorplan and placement 27, clock tree 16, global route 102 to 141,
  timing ECO 67, detailed route 99, fill, final report and GDS 17, and the
  top's sign-off run about an hour (records P13, T29, T30 and E2). E2 ran
  on a kept build folder, where the stamps found the partition and the
  top's stages up to the global route current. The two hold repairs (43
  minutes at the global route and about 40 in the ECO) are the largest
  single steps.
- The clock tree step puts in about 16,500 hold buffers (T30: 16,465),
  13,444 of them on scan chain links. With ideal clocks a direct chain
  link has 13.4 to about 40 ps of hold slack at FF, so the flow's 25 ps
  hold margin calls for a buffer on 73% of the links with no skew at all;
  a trial with a 10 ps margin still put in 9,686 (record T30). Chains
  ordered by clock leaf, or a smaller margin on the links, have not been
  tried through sign-off.
- The partition is open on mutants alone (25 of 30 in its sign-off runs on
  P12, P13 and P14): no port sees the five survivors, 25 and 32 are proved equivalent by
  the project's own proofs and 11, 18 and 24 stay undecided (run M4). At
  the release bars its run fails on that item, so the top's levels check
  stays open too.
- signoff's lef check stops on this kit (a `tool:` row); the project's own
  abstract check stands in. It passes size and metal cover and fails pins
  on 19 partition ports (P11 to P14) and on 154 top ports (T27 and E2,
  with the partition merge passing), because the GDS label sits at the
  port's centre, 18 nm short of where the router's wire begins. signoff
  1.6d stopped the lef check with the same error again on P14's and E2's
  hand-offs.
- The timing ECO (`flow/eco.tcl`) and the threshold ECO (`flow/vt_eco.tcl`)
  are stages of the build; no ECO script or metal patch of an earlier
  layout is left outside it.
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
