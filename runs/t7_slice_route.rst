T7: top with the partition clock trunk, to routing
==================================================

RTL of 5fc7a09 (frozen), partition views of run P6, the flow of 416ff69,
8 threads. Timing at SS with 5% OCV, hold at FF, as the flow reports it in
its own mode (scan_en free, scan_in and scan_en with the shift allowance).

Choice of pins
--------------

Two placements were made side by side from the same synthesis, with the
door over the store in one of them only:

.. list-table::
   :header-rows: 1

   * - variant
     - query and result pins
     - soft blockage above the store
     - endpoints failing before repair
     - placed WNS, func (ps)
     - overflow, three rounds (same script as T6)
   * - A
     - west of the store
     - no
     - 329 (-316 ps)
     - -80.8
     - 177,247
   * - B
     - whole north edge of the control end
     - yes
     - 1 (-32 ps)
     - no failing endpoint
     - 64,905

Variant B was taken. The control end's overflow fell from 40,181 to 4,278.
What remains is over partition 0 next to the store and over the centre
partitions, where 1,536 of the congested entries are ``axi_rdata`` wires:
the south band is full, and about a tenth of the staging unit's named
registers were placed in the north band.

The placement was made again in the project's build folder from the same
files. Its stage hashes differ from the first from global placement on, and
its figures are the same: worst slack 0 and no failing endpoint after the
setup repair.

Clock tree
----------

::

    [INFO FLW-0966] clock tree: top registers at 956.6 ps, partition pins at 251.3 ps and their registers 378.8 ps later
    [INFO FLW-0967] clock tree: 13 root delay buffers, top registers at 955.8 ps, partition registers at 942.6 ps
    1170.65 source latency g_lane[3].u_kv_lane.u_word.stage[0][175]$_DFF_P_/CLK ^
    [INFO RSZ-0032] Inserted 12552 hold buffers.
        final | ... | -227.007 | -73737.188 | g_lane[3].u_kv_lane.u_word.stage[0][92]$_DFF_P_/SI
        final | ... | -108.817 | -12943.5 | -528.6 | 13 | g_partition\[3\].u_partition/scan_in[5]

The trunk and the root chain left the partitions 13 ps early on the mean,
against 200 to 250 ps between the partitions and the top's registers in T5.
The register tree itself spreads from about 800 to 1,170 ps, so the scan
hops between its branches need hold buffers: 18,660 endpoints failed hold,
12,552 buffers were inserted, and the worst scan hop still misses by 227 ps
(25 ps margin included). Setup after the tree misses on 13 endpoints, all
chain inputs of partitions 1 and 3, where a lockup latch that opens on the
falling edge leaves half a period to reach the partition's first scan flop.

In the sign-off func mode the lockup latch paths into partitions 1 and 3
remain, because the partition's timing model has no case analysis on its
scan enable. An AND with ``scan_en`` on those inputs, as on the chain
heads, would remove them from func and bist. The spread of the register
tree needs the tree itself balanced better, before hold repair.

Global routing
--------------

The first global route ran into the router's own loop: with overflow left
after four rounds it drops the tree's double-spacing rule from one or two
clock nets and starts again::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: delaynet_178_core_clk
    ... 32 restarts in 25 minutes, one more in the last two

It was stopped. ``flow/attn_slice/pre_grt.tcl`` now takes the rule off all
364 nets that had it before routing. The stock script then stopped twice
after the main pass, first on its incremental pass around power recovery
(GRT-0116, the pass has no ``-allow_congestion``), then on the parasitics
estimate after antenna repair (EST-0005, no routes left). Neither pass
changes anything here (no repair at global route, no power recovery, and the
kit has no antenna rules), so the empty incremental pass and antenna repair
are skipped. These settings act on global routing only, so the results of
stages 1 to 4 were kept and their stamps recorded again by hand.

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1602588        547984           34.19%             8 /  1 / 22785
    M3             1986484        609381           30.68%             1 /  7 / 37999
    M4             1568793        495515           31.59%             8 /  1 / 11889
    M5             1466957        257370           17.54%             1 /  6 / 8444
    M6             1041094        268504           25.79%             6 /  0 / 6740
    M7             1036168         73270            7.07%             0 /  6 / 508
    Total          8702084       2252024           25.88%            24 / 21 / 88365

The congestion report lists 28,651 of overflow by region, against 65,200 in
T5's report after ten rounds: 22,930 over the partitions and in the
channels (over partition 0 beside the store, and at the centre, where
``axi_rdata`` climbs to staging registers placed in the north band), 3,069
in the control end (T5: 20,007), 2,351 in the north band and 301 in the
south band.

Detailed routing
----------------

Detailed routing on this global route took 34 minutes for its first pass
and left 358,097 violations, most of them shorts and end-of-line keep-outs
on M6 and M7 and cut spacing on V3 to V6, where the global route had
overflowed::

    [INFO DRT-0199]   Number of violations = 358097.
    Short          M2 9088  M3 13485  M4 19225  M5 17475  M6 38712  M7 15047
    eolKeepOut     M2 10179 M4 15775  M5 17341  M6 50462  M7 40032

The second pass stood at 330,488 after a tenth of its work. At that rate the
20 passes would have needed many hours and would not have converged, so the
run was stopped. The top has no routed database or GDS from this run.

Checks on this run's databases
------------------------------

* ``signoff run signoff/attn_slice.toml --early`` on a copy of
  ``5_1_grt.odb`` (3.3 minutes): SIGNOFF PARTIAL, lock, placement,
  exceptions, constrained and sdc passed (137,030 timed endpoints, 7
  exceptions).
* ``make scan-sim-slice`` on the same database: 16 of 16 chains shift and
  load in order (1,994 or 1,995 flops each, 373 s), SCAN PASS.
* ``make gate-bist`` on the placed database (run G2): GATE BIST PASS.

The layout picture ``runs/attn_slice_place.png`` is this run's placement.

Next
----

* The global route must end without overflow before detailed routing:
  the staging unit needs room in the south band (a taller band or part of
  it in the central channel), so that ``axi_rdata`` does not climb over the
  partitions, and the passage beside the store over partition 0 needs more
  tracks.
* S16 and S17 of the review table: the gate on the partitions' other chain
  inputs, and a register tree balanced before hold repair.
