T25: the top rebuilt without gate cloning, and a timing ECO stage
=================================================================

Run T24c's sign-off (record T23) failed on one cause in six checks: the
timing repair at global routing had cloned clock gate ``_107573_`` and left
the clone's clock pin unconnected, so seven read staging registers had no
clock. It also missed setup (-77 ps), functional hold (-6 ps), shift and
capture hold (-85 ps), slew (403 pins at SS), one capacitance limit and the
clock slew bar (116 ps at TT against 60). This record gives the rebuild
with gate cloning left out of that repair (T25), a timing ECO stage on the
routed top with its trials on T24c's database and its one run on T25, which
did not converge in detailed routing, and T25's sign-off. Logs are kept outside the repository; the
excerpts are from the stage logs.

T25: make slice from the global route
-------------------------------------

``make slice NUM_CORES=12`` at flow ece324c. The stamps found only the
global route's hook changed (``set ::env(SKIP_GATE_CLONING) 1`` in
``flow/attn_slice/pre_grt.tcl``), so the run started at 5_1_grt on T24c's
clock tree database. Its global route took the same 17 rounds to no
overflow as T24c's. The repair at the global route then ended::

    final |  3 |  398 |  144 |  0 |  51 | +0.0% | -138.031 | -13135.6 | -824.8 | 23 | g_partition\[3\].u_partition/scan_in[4
    [INFO RSZ-0046] Found 1593 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 497 hold buffers.

with no gate cloned (column 5). The -138 ps is the flow mode's, on the
partitions' chain inputs, which every sign-off mode holds constant or times
at 10 ns.

The cloned clock gate was still there. T25's final netlist has
``clone_1__107573_`` with ENA, SE and GCLK but no CLK, driving
``u_read_staging.drain_beat[3][0]`` to ``[6]`` on ``clonenet_1__058755_``,
and ``make scan-sim-slice`` on T25 fails chain 7 at those registers
(``position 1231 u_read_staging.drain_beat[3][4]$_SDFFCE_PN0P_ holds unknown
bits``; 15 of 16 chains pass). The clone is in T25's (and T24c's)
``4_1_cts.odb`` and not in ``3_place.odb``, and the clock tree stage's log
has ``[INFO RSZ-0049] Cloned 3 instances.`` in the setup repair of the
project's hook after the tree. Record T23 had put the cloning at the
global route, so T25's change could not remove it. Gate cloning is now left
out of every repair from the tree on (``flow/attn_slice/post_cts.tcl``);
no run has used that change yet. The placement repair also cloned 11 cells
(3_5), none of them a clock gate in the final netlist.

Correction (record T26): both statements about the placement are wrong. Run
T26, with gate cloning left out after the tree, still had the clone, and
its source is the placement repair's ``Cloned 11 instances`` in 3_5; the
tree stage's ``Cloned 3 instances`` did not make it.

The global route stage took 63 minutes. The detailed route ended with no
violation after 14 passes (44,264 after the first, then 9,324, 6,992, 489,
67, 30, 16, 14, 14, 8, 1, 1, 1 and 0), in 88.5 minutes at 12 threads with
a peak of 35.6 GB. T24c's had ended after nine passes; T25's repair at the
global route differed from T24c's only where gate cloning had acted.

The timing ECO stage
--------------------

``flow/eco.sh`` runs ``flow/eco.tcl`` on the base variant's 6_final
database with the flow's own extraction (6_final.spef) for every corner, and
then the stock final report and GDS steps, as the flow's ``eco`` variant.
At ed89f00 ``make slice`` ran it and sign-off read that variant; since its
run on T25 did not converge it is ``make slice-eco``, outside the rebuild,
and the top's final database is the base variant's. The specification gave its steps (in the section Timing ECO on the routed top, since replaced by Timing ECO at the global route, record E1);
below are the trials on T24c's database that shaped them, with sign-off's
own SPEF and 3 threads.

* One session for every mode failed: after the shift and capture repairs,
  reading the functional constraints stopped with ``ahb_hresetn already has
  an input delay with a reference pin, which OpenSTA can't replace or
  unset``. The AHB and TAP port delays count from core_clk's registers in
  the test modes and from fabric_clk's and tck's otherwise. The stage now
  runs the shift repair in a session of its own and hands its database and
  the names of its buffers to the functional session.
* The shift repair took T24c's -84.9 ps at
  ``u_core_regs.tap_req_sync.meta`` to +13.1 ps with 10 hold buffers. A
  capture repair after it found 18 endpoints, the worst the partial store's
  write data at -6.0 ps, which are the functional setup's worst endpoints;
  a repair blind to the functional clock would load them, so capture is
  left to the functional hold repair.
* The functional repair, first try: 309 slew and 1 capacitance misses
  repaired with 308 buffers, setup from -104 ps (134 endpoints) to 0, hold
  from -26.8 ps to +10.4 ps with 9 buffers. The resizer warned
  ``EST-0027 no estimated parasitics. Using wire load models`` for the nets
  it changed, so those figures see the new nets without wires. A placement
  estimate made before reading the SPEF stopped ``insert_buffer`` with
  ``EST-0104 inconsistent parasitics state``; the stage aims at 270 ps of
  slew instead of the flow's 300 to leave room.
* Routing only the changed cells' 653 nets stopped the detailed router at
  once: ``[ERROR DRT-1231] Pin u_merge_unit.u_element.collect_data\[44\]$_DFFE_PP_/SE
  does not have access point``. The nets of every cell that touches a
  changed cell are now routed again too, and a pin that the router still
  names sends its cell's and neighbours' nets back, up to four times.
* Second try with the clock leaf step: 12 leaves had a register clock pin
  more than 60 um from the driver, up to 130.7 um (``clknet_4_0__leaf__058836_``,
  T24c's 116 ps clock slew, 116.5 um); each got a BUFx4 at its far pins.
  Repair then found 609 slew misses (641 buffers), setup -133 ps on 132
  endpoints to 0 in its own view, and 95 hold endpoints (83 buffers).
  ``eco: 1162 cells changed, 4114 with their neighbours, 7493 nets to route
  again``. The detailed router passed its pin access and started its first
  pass; the trial was then stopped, because T25's detailed route beside it
  had taken the machine's memory to its last gigabyte. Whether the neighbour
  rule prevents DRT-1231 was not seen in a trial.

The ECO on T25
--------------

``make slice NUM_CORES=12`` again after T25, at flow ed89f00: the base
stages were up to date and ``flow/eco.sh`` ran. Figures are the ECO's own
view, on the flow's extraction (6_final.spef), at SS for setup and FF for
hold, in ps.

Shift session (``6_0_eco_test.log``)::

    [INFO FLW-0972] eco: before, shift
    worst slack min -84.7
        0 |  0 |  0 | 0 | +0.0% | -84.741 | -168.455 | u_core_regs.tap_req_sync.meta$_DFF_P_/D
    final |  0 | 10 | 0 | +0.0% |  13.289 |    0.000 | u_merge_unit.u_result.beat[2]$_SDFFE_PP0P_/D
    [INFO FLW-0973] eco: 10 hold buffers in the test modes

Functional session (``6_0_eco_func.log``): before repair setup -137.0 ps
(TNS -7,334 ps) and hold -6.8 ps. The flow's extraction gives no via
resistance of its own, unlike sign-off's, and T24c's sign-off had -77 ps
on the same paths; the two extractions were not compared further. Then:

* 12 clock leaf buffers, the same 12 leaves as in the trial (farthest pin
  130.7 um from its driver).
* ``repair_design``: 618 slew and 1 capacitance misses, 296 cells resized
  and 647 buffers in 607 nets.
* Setup: 139 endpoints from -166.8 ps (after the leaf buffers) to 0.000 in
  the resizer's view, with 78 cells resized, 2 buffers and 9 pin swaps;
  ``RSZ-0062 Unable to repair all setup violations`` (9 endpoints left at
  its margin).
* Hold: 117 endpoints from -45.8 ps to +10.0 ps with 90 buffers.
* After repair the ECO's own slew report still lists the AXI read address
  outputs that tie cells drive (``axi_arlen[6]`` 675 ps against its 270)
  and the read staging clock gates' SE pins (407 ps). The SE nets carry
  ``scan_en``, which the functional constraints hold at 0; repair_design
  left them as they were. Not looked into further in this run.
* ``eco: 1163 cells changed, 4167 with their neighbours, 7558 nets to route
  again``.

Routing. The first detailed route stopped at the start of its first pass::

    [ERROR DRT-1231] Pin u_read_staging.drain_beat\[1\]\[5\]$_SDFFCE_PN0P_/SE does not have access point
    [ERROR DRT-1231] Pin u_read_staging.g_entry\[3\].g_half\[1\].held_data\[405\]$_DFF_P_/D does not have access point
    [WARNING FLW-0974] eco: detailed route stopped (DRT-1231) at 2 pins without access point
    [INFO FLW-0976] eco: 47 more nets to route again

so the neighbour rule did not prevent DRT-1231 here. The second detailed
route, in the same session, took up the whole top from its first pass, kept
wires included, and converged far more slowly than T25's full route:

.. list-table::
   :header-rows: 1

   * - pass
     - T25 (full route), violations
     - T25's ECO, violations
     - T25's ECO, minutes
   * - 1
     - 44,264
     - 69,740
     - 24.7
   * - 2
     - 9,324
     - 32,748
     - 28.1
   * - 3
     - 6,992
     - 30,496
     - 16.2
   * - 4
     - 489
     - 23,459
     - 11.0

It was stopped in its fifth pass (peak 38.6 GB), so that sign-off could
judge T25 in the time left. No ECO database exists, and sign-off has judged
none. The stage stays in the repository as ``make slice-eco``, outside the
rebuild, and the top's final database is T25's own 6_final. Whether the
second route's slow start came from the failed first route in the same
session or from the kept wires was not found out. Next steps for it: route
the ECO's placement in a fresh session, with all signal wires destroyed
and the global route redone, which costs about a full detailed route (88
minutes at 12 threads) but starts from the state that converged in T25.



Sign-off
--------

``signoff run signoff/attn_slice.toml -D variant=base -j 12 --out
build/so/attn_slice`` on T25's own 6_final (``make signoff-slice``'s
command; make itself was not called, since at 5394693 it would rebuild the
top from the clock tree)::

    PASS  lock, size, placement, design, bench, coverage, grid, macros, mutants,
          parasitics, corners, lvs, exceptions, sdc, goals
    FAIL  structure    undriven: clone_1__107573_.CLK
    FAIL  crossings    clocked/func, capture, bist: 7 registers whose clock pin can switch
                       and takes no clock of the SDC: u_read_staging.drain_beat[3][0] ...
    FAIL  gatesim      10 of 18 items passed (every final-netlist test fails)
    FAIL  equiv        clocks: 7 of 16188 registers' clocks and edges differ
    FAIL  rtl          clocks: 7 of 16186 registers' clocks and edges differ from the RTL
    FAIL  constrained  7 register clock pins have no clock; 28 endpoints unconstrained
    ERROR power        the workload test=workload fails on the final netlist
    OPEN  ir           (the same)
    OPEN  slack        setup/func/SS: -0.137 ns ... u_merge_unit.g_intake[0].u_intake.write_request
                       to u_merge_unit.u_store.macro/wd_in[161]; 126 of 33809 endpoints miss,
                       by 7.228 ns in all
                       hold/func/FF: -0.006776 ns, 3 endpoints (write data into the store)
                       hold/shift and capture/SS: -0.084741 ns, u_tap_ctrl.cross_req to
                       u_core_regs.tap_req_sync.meta, 3 endpoints
                       setup/bist/SS: -0.044218 ns, 31 endpoints (read staging words into kv_data)
    OPEN  electrical   slew/func/SS: 378 pins over, worst 0.5464 ns; TT 13 and FF 10 pins
                       (read staging clock gates' SE, 0.40 ns); capacitance 23.76 fF (_073338_/Y)
    OPEN  clocks       slew/TT: 119.2 ps, u_read_staging.kv_data[390] CLK; 12 of 16207 pins

    PASS  drc          3 of 3 items passed, 3694 s
    PASS  routing      6 of 6 items passed, 3858 s
    OPEN  levels, record
    SIGNOFF FAIL attn_slice (not signed off): 17 passed; failed: gatesim, equiv, rtl,
    structure, crossings, power, constrained; open: ir, slack, clocks, electrical, levels, record

The run took 64 minutes, of it 62 in drc and routing; the CI run beside it
slowed those two.

The setup miss is nearly twice T24c's (-77 ps) on the same paths, from
a placement and clock tree that were T24c's own; only the repair at the
global route and the detailed route differed. The flow's own extraction
gave the same -137.0 ps (the ECO's "before"), so the difference between
T24c and T25 is in the design, not in the extraction. The path is the
intake's ``write_request`` register driving 56 loads through an INVx8 and
three BUFx16f wire buffers of 24 to 74 loads each into the store's write
data select (read on T24c's report; T25's has the same start and end).

Other checks on T25's final database:

* ``make scan-sim-slice``: 15 of 16 chains pass; chain 7 fails (``no stream
  out, stream 0/2060, loads 39392/63840``) at the seven registers without a
  clock (556 s).
* ``make xcheck-slice``: XCHECK PASS (104 s).
* ``make -j4 flat-timing`` (T25's and P11's sign-off output): FAIL in all
  eight sessions. Each has 28 unconstrained endpoints (``clone_1__107573_/ENA``
  and the seven ``drain_beat`` registers' D and SI, and their other inputs);
  slow.func setup -0.1370 ns, TNS -7.2286 ns; fast.func hold -0.0068 ns;
  slow.shift and slow.capture hold -0.0847 ns; fast.bist slack met. The
  slack equals sign-off's.
* ``make gate-bist`` (T25's top with P11's partition in all four
  instances, 307,444 cells flat): ``FIGURE mbist_cycles 5363``, ``BENCH
  PASS``, ``GATE BIST PASS`` (665 s, 577 of them in the build). The memory
  BIST does not use the seven unclocked registers.
* Flat IR and the IR maps did not run: they need sign-off's IR output,
  which the failing workload stopped.
