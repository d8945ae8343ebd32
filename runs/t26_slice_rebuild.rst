T26: the top rebuilt from the clock tree, the clock gate clone stage, and a trial of high-fanout trees
=======================================================================================================

Run T25's sign-off failed six checks on one cause, a read staging clock gate
clone (``clone_1__107573_``) without a clock, and record T25 put the cloning
at the setup repair after the clock tree. This record gives the rebuild
from the clock tree with gate cloning left out there (T26), the finding that
the clone comes from the placement repair, the connection of the clone's
clock before the detailed route (T26b), T26b's sign-off, and a trial of high-fanout
trees at placement and global route (GT1). Logs are kept outside the
repository; the excerpts are from the stage logs.

T26: make slice from the clock tree
-----------------------------------

``make slice NUM_CORES=12`` at commit 89ab554 (flow as 5394693). The stamps
found the clock tree stage's hook changed (``set ::env(SKIP_GATE_CLONING)
1`` in ``flow/attn_slice/post_cts.tcl``), so the run started at 4_1_cts on
T25's placement.

* Clock tree, 935 s: the setup repair after the tree cloned nothing
  (``final | 0 | 572 | 81 | 0 | 41 | ... | -91.938`` with the Cloned column
  at 0, flow mode, worst on a partition's chain input).
* Global route, 3,792 s: no overflow after 17 extra rounds, as T25. The
  clock balance put 738 and then 45 delay buffers on the top registers
  (mean 840.3 ps). The repair then ended at -138.8 ps in the flow mode (a
  partition's chain input, which the sign-off modes hold constant or time at
  10 ns) and its hold repair at -1.385 ps (``u_merge_unit.u_store.macro/
  wd_in[134]``, ``RSZ-0032 Inserted 16 hold buffers``).
* Detailed route, 4,971 s at 12 threads, 35.1 GB: 0 violations after 15
  passes (43,923, 9,361, 7,553, 969, 318, 178, 102, 84, 48, 32, 7, 7, 1, 1
  and 0).

The final netlist still had the clone: ``ICGx1_ASAP7_75t_R clone_1__107573_
(.ENA(net56428), .GCLK(clonenet_1__058755_), .SE(net35532))``, with no CLK.
Its source is the placement stage, not the clock tree: the top's placement
hook (``flow/attn_slice/post_place.tcl``) runs the flow's setup repair, and
3_5's log has ``[INFO RSZ-0049] Cloned 11 instances.`` under ``repair_timing
-repair_tns 100 -setup -verbose``. Record T25 had said the clone was not in
``3_place.odb`` and that none of the 11 placement clones was a clock gate;
both were wrong. Gate cloning could be left out of the placement repair
too, but that reruns the top from placement (about three and a half hours),
which this session could not fit before its sign-off. The change is kept for
the next rebuild (trial GT1 below carries it).

The clone's clock before the detailed route (T26b)
--------------------------------------------------

A first repair worked on the routed database: a stage read T26's 6_final,
connected the clone's CLK to its original's clock net
(``clknet_1_0__leaf_clktap_band_net``), gave that net guides in a global
route increment and called the detailed router. Its first pass stopped
after 60% with ``[ERROR DRT-1231] Pin u_read_staging.kv_addr[7]$_DFFE_PP_/SE
does not have access point`` and the same for
``u_read_staging.g_entry[3].g_half[1].held_data[405]$_DFF_P_/D``, two pins
away from the clone, as in T25's ECO. That stage was dropped.

The connection is now made in the detailed route's hook
(``flow/attn_slice/pre_drt.tcl``, CLOCK GATE CLONES WITHOUT A CLOCK) on the
global route's database, before the detailed router starts: every ICG
whose CLK has no net is connected to its original's clock net (by the
resizer's name ``clone_N_<original>``; a gate without a clock that is not
such a clone stops the stage), and a global route increment gives that net
its guides. The stamps now keep the global route (5) and the detailed
route with the fill (5d) apart, so the change reran the top from 5_2_route
on T26's global route (``make slice NUM_CORES=12``, run T26b). Before that
run, ``flow/stamps.sh --record`` was called once at each level outside make
to write the stamps under the new split for the results that T26's make had
built from unchanged inputs; that is the one place where stamps were written
without a make run behind them::

    [INFO FLW-0945] detailed route: clock gate clone clone_1__107573_ on clknet_1_0__leaf_clktap_band_net
    [INFO FLW-0943] detailed route: 1 clock gate clones given their clock
    Took 7 seconds: source /work/main/flow/attn_slice/pre_drt.tcl

The detailed route ended with 0 violations after 12 passes (43,702, 9,376,
7,662, 786, 168, 43, 25, 25, 1, 1, 1 and 0) in 84 minutes at 12 threads,
with a peak of 35.3 GB. The final netlist has
``ICGx1_ASAP7_75t_R clone_1__107573_ (.ENA(net56428), .GCLK(clonenet_1__058755_),
.SE(net35532), .CLK(clknet_1_0__leaf_clktap_band_net))``.

Trial GT1: high-fanout trees built by gain
------------------------------------------

T25's worst path, read from sign-off's setup report: the intake's
``write_request`` register (QN) drives a buffer tree to 274 loads. Behind
two hold buffers on the common stem (``hold57128``, ``hold57244``, about
70 ps) and the stem's slew buffers, an INVx4 (``_070491_``) drives the store's
write data select through ten BUFx16f in a row, each feeding 12 to 22 loads
and the next (0.47 ns from the inverter to the last one). The placement
repair's ``repair_design`` strings such trees along the loads; the chain
removal (``flow/attn_slice/buffer_chains.tcl``) only takes rebuffer cells
with one load. On T25's clock tree database, with placement estimates, the
same path met by 20.7 ps; routed it missed by 137 ps.

A listing on T25's placement (``3_place.odb``) found 46 nets with at least
64 loads behind six or more buffers in a row, holding 1,399 buffers, among
them the four read staging ``read_sel`` registers (1,028 loads each, 19 to
26 buffers deep), ``pair_pointer[1]`` (767 loads, 22 deep),
``bist_active`` (322, 20 deep), the read staging ``word`` registers (262
loads, 17 to 21 deep) and the four intakes' ``write_request`` (199 to 274
loads, 10 to 14 deep). ``scan_en`` (16,374 loads, 62 deep) is a port and
was left out.

``flow/attn_slice/gain_trees.tcl`` (on the branch ``gain-trees``, not on
main) takes those trees out and builds them again with ``repair_design
-buffer_gain 4.0`` while every other net is held by dont_touch, then the
plain ``repair_design`` runs. Placement-estimate timing, SS, ideal clocks:

* On T25's placement as a separate session: WNS -6.25 ps, TNS -33.3 ps
  before; -222 ps after the gain trees alone (long BUFx24 wires, 31 slew
  misses); 0 and 0 after the flow's own chain removal and setup repair that
  follow. ``repair_design -buffer_gain`` on every net instead gave -440 ps,
  so it is limited to these trees.
* In the flow (``make slice-place`` and then the global route at 12 threads
  in a separate build folder, the hook after the placement's first repair):
  the trees went from 14 to 4 buffers deep (``write_request[0]``), 26 to 6
  (``read_sel[2]``), 22 to 7 (``pair_pointer[1]``). The placement ended at
  -14.9 ps (three read staging ``kv_data`` inputs behind the ``word[0][0]``
  tree, -6.25 ps on T25), while the write request's worst path went from
  -6.25 to +173 ps.
* At the global route (17 rounds to no overflow, as T26), read in the
  functional mode with global route parasitics and propagated clocks by the
  same script for both, the constraints read after the parasitics so that
  the port delays count from the register that ``at_mean_arrival`` picks on
  the propagated clocks: setup -67.9 ps (read staging ``kv_data`` inputs)
  against T26's -130.0 ps (the store's write data), and hold +12.7 ps
  against +3.2 ps. The store's write data pass by 110.9 ps. An earlier read
  that loaded the constraints before the parasitics picked a reference
  register 196 ps early and showed -57.7 ps of hold on port inputs for GT1
  (-1.3 ps for T26); that figure came from the script, not the design.

GT1 did not reach detailed routing. It carries gate cloning off in the
placement repair as well (commit on the same branch). Its next step is a
make rebuild from placement with both changes and a read of sign-off's hold
on the port inputs.

Sign-off
--------

Release 1.0 ran from a clean checkout of commit 3d8ff6f in a folder of its
own, with ``build/`` linked to the kept build folder; the stamps found every
stage of both levels up to date, so the databases are P11's partition and
T26b's top.

``make -j2 signoff SIGNOFF_J=4 NUM_CORES=12`` ran the partition's sign-off
(SIGNOFF OPEN, 28 passed, mutants open: WNS +20.8 ps, hold +10.1 ps, IR
0.788%, as P11) and the top's beside it, together with both levels'
``signoff run --release``. The kernel killed the top's run when memory ran
out (``Out of memory: Killed process ... (python3) ... anon-rss:14649888kB``),
and the top's release run, started four minutes later, stopped its power
and IR checks with ``macro.report: there is no file
build/so/attn_partition/report.json``: the top's power check reads the
partition's sign-off report, which the partition's run had emptied while it
ran. Both top runs were therefore made again after the partition's run had
ended: ``make signoff-slice SIGNOFF_J=5 NUM_CORES=12`` alone, and ten
minutes later ``signoff run signoff/attn_slice.toml --release -j 5`` beside
it. A top run needs up to about 15 GB in one process, so no more than two
run at once, and the top's run waits for the partition's.

The partition's release run: SIGNOFF FAIL, 28 passed, failed: mutants.

The top's run (``make signoff-slice``)::

    PASS  lock, size, design, structure, placement, crossings, bench, coverage,
          grid, equiv, gatesim, lvs, parasitics, corners, power, macros, rtl,
          exceptions, constrained, sdc, routing, mutants, goals, drc (6362 s)
    OPEN  slack, electrical, clocks, ir, levels, record
    SIGNOFF OPEN attn_slice (not signed off): 24 passed; open: ir, slack, clocks,
    electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults

It took 106 minutes beside the release run, 76 of them from the start to
the end of DRC's 353 windows.

The clone's connection cleared the six checks that it had failed in T25
(structure, crossings, equiv, rtl, constrained, gatesim), and power now
runs; the workload passes on the final netlist. What is left:

* Setup -181.65 ps at SS in func, ``u_merge_unit.g_intake[0].u_intake.
  write_request`` to ``u_merge_unit.u_store.macro/wd_in[126]``, 156 of
  33,837 endpoints, TNS -8.962 ns (T25: -137 ps, 126 endpoints). Its
  cause is the buffer chain that trial GT1 addresses.
* Hold in func -61.9 ps at SS (-51.1 at TT, -47.0 at FF) from
  ``u_read_staging.drain_beat[3][4]`` to ``u_read_staging.kv_data[432]``
  SI, 13 to 38 endpoints. These are the scan hops out of the seven
  registers behind the clone: they had no clock in every repair, so no
  hold buffer went in.
* Shift and capture hold -86.3 ps at SS at the core synchronizers' first
  stages (as T25) and -2.9 ps at ``tdo``'s output hold.
* Slew over 0.32 ns on 468 pins at SS (worst ``_073196_/A`` 0.519 ns) and
  the read staging clock gates' SE at up to 0.425 ns at TT and FF.
* IR: VDD 3.0074% (21.1 mV at ``g_partition[3].u_partition``, 753.582,
  105.657) against 1.4%, each partition counted at its own run's 63.5 mW;
  VSS stopped with ``power.sources: ['M9', 11.58, 73.76] lies on no wire of
  VSS``. The bump list (``signoff/attn_slice.bumps.toml``) no longer
  matches the straps of the four-set grid. Neither was looked into further
  in this session.

The top's release run (``signoff run signoff/attn_slice.toml --release -j
5``, beside the top's own run) passed lock, size, design, placement,
structure, bench, coverage, crossings, grid, gatesim, equiv, power, lvs,
macros, parasitics, corners, rtl, exceptions, constrained and sdc, failed
slack, electrical, clocks and ir with the figures above, and stopped its
routing check with ``error rules: openroad exited with -9``: the kernel
took its route check's process when memory ran out (``Killed process ...
(openroad.bin) ... anon-rss:10956216kB ... oom_score_adj:500``; its score
had been raised so that it, not the top's own run, would go first). It was
stopped by hand in its DRC check, 186 of 353 windows in, so that the top's
own run could end in the session's time; it wrote no verdict. At the
release bars it cannot end better than SIGNOFF FAIL.

Other checks on T26b from the same checkout (``make -j3 scan-sim-slice
xcheck-slice gate-bist scan-sim-partition xcheck-partition NUM_CORES=4``
and, after the top's sign-off, ``make -j3 flat-timing flat-ir ir-maps``):

* ``make scan-sim-slice``: SCAN PASS, 16 of 16 chains (31,908 flops,
  longest 1,995), 509 s. ``make scan-sim-partition``: 8 of 8.
* ``make xcheck-slice`` and ``make xcheck-partition``: XCHECK PASS.
* ``make gate-bist`` (307,884 cells flat): ``FIGURE mbist_cycles 5363``,
  GATE BIST PASS, 914 s.
* ``make -j3 flat-timing flat-ir ir-maps`` after the top's run: the four slow
  flat timing sessions end ``verdict FAIL`` on slack alone with
  ``unconstrained_endpoints 0``: func setup -0.1816 ns (TNS -9.013 ns) and
  hold -0.0619 ns, bist setup -0.0565 ns and hold -0.0619 ns, shift hold
  -0.0863 ns, capture hold as shift. The fast sessions, flat IR and the IR
  maps had not ended when this record was written.

Correction (record T27): the own reads at the global route in this record
(T26 and GT1) loaded the database from disk and estimated the parasitics
from global routes that such a database does not carry, so they left out
the wires. They compare with each other only.
