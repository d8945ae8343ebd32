# Markdorf-ATTN

Markdorf-ATTN is the split-KV decode attention slice of an LLM inference
accelerator. It takes one BF16 query row of 128 dimensions, walks the query's
paged KV cache in splits of 16-token blocks, runs an online softmax over each
split in one of four identical partitions and merges the partial outputs into
one BF16 result row. It is built in ASAP7 for 900 MHz at the SS corner
(0.63 V, 100 C) with OpenROAD-flow-scripts and the project's own floorplan,
power grid, scan and clock scripts. The partition (`attn_partition`) is
hardened once and placed four times in the top (`attn_slice`).

![routed partition, run P8](runs/attn_partition_route.png)

![routed top, run E1 (make slice-eco on T27, flow d61aaca)](runs/attn_slice_route.png)

The design is **not signed off**. The RTL, the reference model and the
self-checking bench are complete at full size. The partition is routed to
GDS by `make` and repeats itself: rebuilt from an empty build folder on a
new machine (run P11, flow 16a90c6) its abstract and Liberty views came
out byte-equal to the earlier machine's. Its full sign-off run ends
SIGNOFF OPEN with 28 checks passed and mutants (25 of 30) the only open
item, and `signoff run --release` on it ends SIGNOFF FAIL on that item
alone (release 1.0, below). The top's latest make rebuild (run T27, record
T27, after release 1.0) has both straps of every M8 and M9 set, the
high-fanout trees built by gain, no gate cloning, and the test modes'
crossings repaired at the global route; its sign-off missed setup by 156 ps
at SS. The top's final database is now the timing ECO's at T27's global
route (run E1, record E1, flow d61aaca, `make slice-eco`): it builds the
high-fanout register trees again from their loads' places, repairs on the
global route and routes the whole top again, with no overflow and no
detailed-route violation. Its sign-off run (`--record`) ends SIGNOFF OPEN
with 24 checks passed, routing, DRC and LVS among them. Setup misses by
91 ps at SS on 54 endpoints (T27: 156 ps on 359), hold passes in func and
bist and misses by 11 ps at FF in shift and capture, and slew is over on 43
pins at SS (T27: 278). Open are slack, slew, clock slew (66 ps against 60),
IR and the levels check. Figures come from the runs and commits named
below.

## Targets and measured results

Each figure names the run that made it and the RTL commit of that run (for T8 also the flow's); `runs/runs.rst` has the table of runs
and `runs/signoff.csv` the figures of the last full sign-off run. Figures that
rest on the SRAMs' typical-only views are estimates.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| throughput, workload run | at most 16.5 cycles per cached token | 16.42 | bench `+test=workload`, RTL of d77e3c6 | d77e3c6 |
| memory BIST, 31 macros | pass within 50,000 cycles | 5,363 cycles on the RTL; all 31 pass in 5,363 cycles on the flat netlist of the routed top with the routed partition in all four instances (T16 with P8, and again T25 with P11), and again on T26b, on T27 and on E1 with P11 | P6; T16 with P8, T25 with P11 (`make gate-bist`); T26b with P11; T27 with P11; E1 with P11 | 5fc7a09; 27408db; ece324c; 3d8ff6f; 7d09a26; d61aaca |
| partition cells | about 26,000 planned, at most 78,000 (1.5 x 52,000) | 47,633 synthesized (with 7 macros) | P6 | 5fc7a09 |
| top cells (own) | 64,000 planned at RTL freeze, at most 96,000 (1.5 x 64,000) | 60,963 logic cells in the routed top (65,030 synthesized with every register kept, sign-off's size check passes) | T16 sign-off | 27408db |
| partition setup, placed, SS, 5% OCV, 30 ps | WNS no worse than -0.055 ns | worst slack +0.031 ns | P2 | 4ac5965 |
| partition setup and hold, every mode, SS, TT and FF | no violation | setup +20.8 ps, hold +10.1 ps worst | P8, P9 sign-off; the same in P11's | 5fc7a09, flow baf1b54; 5dd7697; 16a90c6 |
| top setup, placed | WNS no worse than -0.055 ns | -8.8 ps (func), -5.2 ps on one scan input (flow); -6.8 ps (flow); -6.25 ps (flow) | T8; T22; T24c | 5fc7a09, flow 3ec00e1; 16a90c6; aa20fa6 |
| top setup and hold after the clock tree | no violation | setup -167 ps on 31 scan inputs, hold -199 ps on scan hops after 10,010 hold buffers (flow mode); with the clock trunk setup -175 ps on 13 scan inputs, hold -63 ps after 15,949 hold buffers | T8, T14: **missed** | 5fc7a09, flow 3ec00e1; flow 5a8a849 |
| top setup and hold, routed, every mode, SS, TT and FF | no violation | setup -362 ps (func, SS, 16 scan inputs behind the tail lockup latches), hold -171 ps (FF, every mode, 1,163 endpoints from the partition data pipes to the merge intake); capture setup +17 ps (T16). Setup -77 ps, hold -6 ps (func) and -85 ps (shift and capture) (T24c). Setup -137 ps (func, SS, 126 endpoints into the partial store's write data, TNS -7.23 ns) and -44 ps (bist, 31 endpoints); hold -6.8 ps (func, FF, 3 endpoints) and -85 ps (shift and capture, SS, 3 endpoints at the core synchronizers' first stages) (T25). Setup -182 ps (func, SS, 156 endpoints into the partial store's write data, TNS -8.96 ns); hold -62 ps (func, SS, 13 scan hops behind the cloned gate's registers), -86 ps (shift and capture, SS, core synchronizers) and -2.9 ps at tdo (T26b). Setup -156 ps (func and bist, SS, 359 endpoints from the read staging's word select into the staged K/V words, TNS -26.05 ns); hold passes at SS and TT in every mode, -4.8 ps at FF on 7 endpoints (T27). Setup -90.6 ps (func and bist, SS, 54 endpoints from the read staging's word select into the staged K/V words, TNS -1.39 ns); hold passes in func and bist at every corner, -11.1 ps at FF in shift and capture on 6 endpoints from the BIST select into the partial store (E1) | T16 sign-off; T24c sign-off; T25 sign-off: **missed**; T26b sign-off (release 1.0); T27 sign-off: **missed**; E1 sign-off: **missed** | 27408db; aa20fa6; ece324c; 3d8ff6f; 7d09a26; d61aaca |
| SLVT share | at most 28% of cells | 10.6% (partition, placed) | P2 | 4ac5965 |
| partition utilization | 54% | 55.7% routed (53.0% placed) | P6 | 5fc7a09 |
| channels between partitions | at most 10 um | 8.1 um | T8 | 5fc7a09, flow 3ec00e1 |
| routing layers | partition M1 to M6, top M7, M8 and M9 power | partition routed on M2 to M6, top on M2 to M7 | P5, T16 | d77e3c6; 27408db |
| static IR drop, partition | 1.0% of the supply at the power virus | 0.785% VDD, 0.788% VSS (5.5 mV of 0.7 V) at the PV accumulator macro | P8, P9; I2 | 5fc7a09; 5dd7697 |
| static IR drop, top and flat | 1.4% top, 2.4% flat | top 1.51% VDD at the block-table macros: **missed**; 1.36% VSS; flat 1.51% VDD and 1.36% VSS, pass (`make flat-ir`, maps from `make ir-maps`). On the four-set grid (T26b): top VDD 3.01% at partition 3: **missed**; VSS not measured (the bump list has a VSS source on no VSS wire); flat IR not measured on T26b (it needs both rails). With both straps of every set (T27): top VDD 3.02% and VSS 2.88%, each at one partition's node, where sign-off puts that partition's power; the top's own cells at most 1.19% and 1.06%; flat 3.80% VDD and 3.67% VSS (`make flat-ir`): **missed**. The same on E1 (top 3.02% and 2.88%, flat 3.80% and 3.67%): **missed** | T16 sign-off with P9; T26b sign-off (release 1.0); T27 sign-off with P11; E1 sign-off with P11 | 27408db; 3d8ff6f; 7d09a26; d61aaca |
| top routing | M7 and below, no violation | 0 violations after 8 detailed-route passes (44,136 after the first), on M2 to M7; global route without overflow (T16). The make rebuild's global route: 16,430 tracks of overflow after 15 rounds (T22), none after 17 rounds and 0 detailed-route violations after nine passes (T24c) and after 14 passes (T25); sign-off routing, DRC and LVS pass (T24c, T25); 0 violations after 12 passes, the clone's clock connected before the detailed route, sign-off routing, DRC and LVS pass (T26b); global route without overflow after 17 rounds, 0 violations after ten passes, sign-off routing, DRC and LVS pass (T27); the timing ECO's two global routes without overflow, 0 violations after nine passes (45,644 after the first), sign-off routing, DRC and LVS pass (E1) | T16; T22; T24c; T25; T26b; T27; E1 | flow b07f507; 16a90c6; aa20fa6; ece324c; 7ebaeec; 7d09a26; d61aaca |
| mutants | 26 of 30 drawn, 14 of 20 in control logic | slice 27 of 30 and 17 of 20; partition 25 of 30, the five survivors change no port, 25 and 32 proved equivalent: **missed** | M2, M3, M4 | 6efd1f0; 95a3812; 5dd7697 |
| top port skew and clock slew | 55.6 ps at core_clk's port registers, 60 ps clock slew | 63 ps at SS (153 of 1,302 over), 66 ps at FF; clock slew 125 ps at TT on 10 pins (T16). Port skew passes; clock slew 116.3 ps (T24c) and 119.2 ps (T25) at TT on 12 read staging register clock pins, the worst 116.5 um from its leaf buffer: **missed**. Port skew passes; clock slew 110.0 ps at TT on 16 read staging register clock pins (T26b): **missed**. Port skew passes; clock slew 67.1 ps at TT on one pin (T27): **missed**. Port skew passes; clock slew 66.5 ps at TT on two pins (E1): **missed** | T16 sign-off; T24c and T25 sign-off; T26b sign-off; T27 sign-off; E1 sign-off | 27408db; aa20fa6; ece324c; 3d8ff6f; 7d09a26; d61aaca |
| flat timing, every corner and mode | no violation | setup -362 ps and hold -171 ps as in sign-off; shift hold -33 ps at the core synchronizers; no endpoint unconstrained (T16). Setup -137 ps and hold -6.8 ps (func) and -84.7 ps (shift, capture), equal to sign-off's, and 28 endpoints unconstrained behind the clone without a clock in every session (T25): **missed**. On T26b the slow sessions fail on slack alone (func setup -181.6 ps, hold -61.9 ps; bist setup -56.5 ps; shift and capture hold -86.3 ps) with no endpoint unconstrained; the fast sessions had not ended when this was written. On T27: slow func and bist fail setup (-156.1 ps), slow shift and capture and fast shift pass, fast func, capture and bist fail hold (-16.2 ps inside partition 2), no endpoint unconstrained. On E1: slow func and bist fail setup (-90.6 ps), slow shift and capture and fast func and bist pass, fast shift and capture fail hold (-11.1 ps at the partial store), no endpoint unconstrained | T16 with P9; T25 with P11 (`make flat-timing`); T26b with P11; T27 with P11; E1 with P11 | 6025a85; ece324c; 3d8ff6f; 7d09a26; d61aaca |
| four-state run, no unknown control output after reset | pass | pass on the RTL, the partition's final netlist and the routed top with the partition (T16, and T25 again); T26b, T27 and E1 again | CI; P9; T16, T25 (`make xcheck-partition`, `xcheck-slice`); T26b; T27; E1 | 5dd7697; 27408db; ece324c; 3d8ff6f; 7d09a26; d61aaca |
| coverage | 90% of lines and branches | passes (ROM tables left out, with reason) | P5, CI | d77e3c6; 9c573c5 |
| scan shift | every chain shifts and loads in order | partition 8 of 8 on its final netlist; slice 16 of 16 (31,908 flops, longest 1,995) on the routed top (T16); 15 of 16 on T25, chain 7 failing at the seven registers behind the clone without a clock (`make scan-sim-slice`); 16 of 16 on T26b, the clone now clocked, and the partition 8 of 8 again; 16 of 16 on T27 and on E1 | P9, T16, T25; T26b; T27; E1 | 5dd7697; 27408db; ece324c; 3d8ff6f; 7d09a26; d61aaca |

## Use

The tools are the installed `signoff` command (the project's sign-off; only
SIGNOFF PASS counts), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
`read_slang`, Verilator, Icarus Verilog and Python 3 with NumPy.

| command | what it does |
|---|---|
| `make test` | the CI set: lock, design, bench, mutants and coverage through `signoff`, the FP and partition unit benches, the four-state Icarus runs of the top and the partition on the RTL, the partition through placement, `signoff --early` on both levels, the floorplan check and the scan shift simulation of the placed partition |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make partition`, `make slice` | the ORFS flow of each level |
| `make slice-eco` | the timing ECO stage (`flow/eco.sh`) on the top's global route database (`make slice-grt`), then the stock detailed route, fill, report and GDS, into the flow's `eco` variant: the top's final database (record E1) |
| `make signoff` | both levels to GDS (the top through `make slice-eco`) and the full `signoff` run of each, the top's with `-D variant=eco` |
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

Figures are run E1's sign-off (the timing ECO at run T27's global route,
flow commit d61aaca) with P11's partition unless named otherwise.

- Top setup misses by 90.6 ps at SS in func and bist on 54 endpoints (TNS
  -1.39 ns; T27: 156 ps on 359, TNS -26.05 ns), from the read staging's
  word select (`word[0][0]`) through the gate `_060741_`, whose old chain
  of buffers the ECO leaves as it is because it rebuilds only register
  trees, into the staged K/V words (record E1).
- Top hold passes in func and bist at every corner and misses by 11.1 ps at
  FF (2.2 ps at TT) in shift and capture on 6 endpoints, from the BIST
  select `bist_active`, whose tree the ECO built again, into the partial
  store's write data. The ECO repairs the functional mode alone, where that
  register is held constant.
- Top slew: 43 pins over 0.32 ns at SS (worst 0.547 ns), 6 at TT and 2 at
  FF (T27: 278, 193 and 213, most of them on the wires of strung-out
  high-fanout trees).
- Clock slew is 66.5 ps at TT on two read staging register clock pins
  against 60 ps; sizing their leaf buffer up did not help, since the slew
  comes from its 89 um wire to a far BUFx4. Port skew passes.
- Top IR: VDD 3.02% and VSS 2.88% against 1.4%, as on T27, each at the
  node where sign-off puts a partition's own power into the top's grid:
  sign-off's current file shows each partition's whole current entering
  along the partition's centre column, one node on each M6 pin strap. The
  top's own cells and SRAMs see at most 1.19% (VDD) and 1.06% (VSS) on
  T27. Flat IR is 3.80% (VDD) and 3.67% (VSS) against 2.4% (`make flat-ir`
  on E1), because it adds the partition's own drop to the top's at that
  node; the maps in `runs/` are E1's.
- The partition is open on mutants alone (25 of 30): no port sees the five
  survivors, 25 and 32 are proved equivalent by the project's own proofs
  and 11, 18 and 24 stay undecided (run M4). At the release bars its run
  fails on that item, so the top's levels check stays open too.
- Flat timing on E1: the slow sessions fail func and bist on setup
  (-90.6 ps) and pass shift and capture; the fast sessions pass func and
  bist and fail shift and capture on hold (-11.1 ps, above). The hold miss
  inside partition 2 that T27 had (-16.2 ps) is gone. No endpoint is
  unconstrained.
- signoff's lef check stops on this kit (a `tool:` row); the project's own
  abstract check stands in. It passes size and metal cover at both levels
  and fails pins on 19 partition ports and on 154 top ports (T27), the
  top's being its AHB, scan and TAP ports. On the partition the GDS label sits at the port's
  centre, on the pin purpose, 18 nm short of where the router's wire
  begins, so the label lies on no drawn metal; the top's report reads the
  same way, but it was not traced further. On T27 the top's views were
  written by running the commands of `make slice-handoff` one by one,
  because the target first rewrites the partition's views, which the top's
  sign-off run was reading; E1's views have not been written, and `make
  handoff` from a clean checkout has not been run.
- A timing ECO on the routed top did not converge in detailed routing
  (record T25), and a clock connection on the routed database stopped the
  router with DRT-1231 (record T26), because the detailed router has no
  incremental mode. The timing ECO therefore takes the global route
  database and pays for one full detailed route (run E1, record E1).
