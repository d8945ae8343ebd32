E1: a timing ECO at the global route of run T27
===============================================

Run T27's sign-off (record T27) missed setup by 156 ps at SS on 359
endpoints, hold by 4.8 ps at FF on 7 endpoints, slew on 278 pins at SS
(193 at TT, 213 at FF), and clock slew by 7.1 ps on one pin. This record
gives what the routed database showed about those misses, the ECO stage that
answers them (``make slice-eco``: ``flow/eco.sh``, ``flow/eco_sdc.tcl`` and
``flow/eco.tcl``), its trials, and the run of that stage on T27 (E1).
Logs are kept outside the repository; the excerpts are from the stage logs
and from the project's own timing sessions on sign-off's database and
extraction.

What T27's routed database showed
---------------------------------

Setup. An own timing session on sign-off's database and SS extraction, in the
functional mode, found 368 endpoints under 0 (sign-off counts 359). By
startpoint: ``u_read_staging.read_sel[0]`` 125 and ``read_sel[1]`` 113,
the merge intakes' ``write_request`` 51, ``word[1][0]``, ``word[3][0]``
and ``word[0][0]`` 44, ``axi_arready`` 20, ``read_sel[2]`` 6, partition 3's
outputs 8 and partition 1's 1. The worst path in sign-off's report reaches
``kv_data[37]`` from ``read_sel[0]``'s QN through twelve buffers in a row
(a BUFx12f, then ten BUFx24 of 17 to 41 loads each, the next buffer among
them), 0.91 ns of the 1.111 ns period before the word mux. The placement's
gain step builds such trees again (record T26); the repairs after it strung
this one out. The staged words' own outputs have +290 ps of setup.

Slew. Of the 278 pins over 0.32 ns at SS, 206 are on nets driven by a
BUFx24 (115 pins) or a BUFx16f (91 pins), buffers of the gain and repair
steps, on nets that span 90 to 235 um (for example ``gain39677``, 24 pins
at up to 0.367 ns on one 147 um net of 41 loads), 34 on scan flops' QN
(SDFHx1) into nets of 55 to 98 um, 11 on the clock tree step's HB4xp67 hold
buffers, and 26 on other gates. The same pins
miss at TT and FF by nearly the same amount (``_090347_/A1`` 0.423, 0.421
and 0.426 ns at SS, TT and FF), so these slews come from the wire's
resistance, not from the driver.

Clock slew. ``u_read_staging.kv_data[484]``'s leaf BUFx8
(``clknet_4_2__leaf__058836_``) drives six registers beside it and, 89 um
away, the BUFx4 that the global route's step for far clock pins had put in;
its pins see 80.7 ps at SS.

Hold at FF. The path from ``u_scheduler.u_chain.stage_data[2][12]`` into
partition 2's ``split_blocks[3]`` has three cells (arrival 464 ps) against
the partition's clock at 309 ps and the view's hold time of 153 ps.

IR. Sign-off's current file for VDD shows where each partition's power
enters the top's grid: for partition 0, 58 M6 segments at x = 261.102 um,
the partition's centre column, one pair on each of its 29 M6 pin straps,
carry 0.0907 A together, which is the partition's 63.5 mW at 0.7 V, each
2.1 um east to the M7 strap at 263.176 um and 8.7 um west to the one at
252.376 um. The drop that sign-off reports for the partition (its VDD
terminal at 261.102, 105.657 um) is at the end of that column. The
partition's own cells draw that current over its whole 156 um width, through
every M6 to M7 via above it. This was read from the file and not changed
here; the ir row stays open.

The stage and its trials
------------------------

``flow/eco.sh`` runs two OpenROAD sessions in the flow's environment
(``flow/orfs.sh ... run``), then the stock steps 5_2_route, 5_3_fillcell,
5_route, the finish steps and the GDS merge in the ``eco`` variant. The
specification (Timing ECO at the global route) gives the steps. The trials
below ran the session on T27's 5_1_grt.odb at 12 threads; each was stopped
or failed before the detailed route, so none left a database.

1. Roots chosen by slack: trees on paths under the setup margin in the
   placement estimate. That estimate gave -41.1 ps where sign-off had
   -156 ps, and only four trees qualified (``read_sel[1]``,
   ``word[0][0]``, ``word[3][0]`` and one gate), not ``read_sel[0]``.
   Stopped; the roots are now chosen by structure.
2. Every register or gate output with at least 64 loads behind at least 4
   buffers: 58 trees, 14,143 loads, 803 buffers out and 1,091 in. After
   the trees and the global route the ECO's view had setup -569.8 ps: one
   path ran through four rebuilt trees in a row (``pair_pointer[0]``, then
   the gates ``_059105_``, ``_064552_`` and ``_064553_``), and the
   OAI21x1 ``_064552_`` drove five BUFx12f over 39 fF at 637 ps of slew.
   Repair brought setup to 0 in the resizer's view, and the hold repair
   found 1,810 endpoints under its margin, 744 of them port inputs
   (``query_data``, ``axi_rdata``). Those came from the port budgets'
   reference pin: the constraints were read before any estimate, and
   ``at_mean_arrival`` chose ``u_read_staging.read_sel[3]``'s clock pin at
   364 ps at FF, where the registers' mean is about 585 ps. Stopped. Gate
   outputs are no longer roots, and a buffer beside the register drives the
   tree's top.
3. Register roots (32 trees, 765 buffers), constraints read after the
   global route's estimate: setup -70.1 ps, hold -28.9 ps, 44 slew misses
   after the trees, then ``repair_design`` stopped with EST-0104
   (inconsistent parasitics state).
4. The estimate made again after the clock leaf sizing: EST-0104 again.
5. The constraints read in a session of their own on the placement
   estimate and written out with the chosen pins (core_clk from
   ``u_merge_unit.g_intake[0].u_intake.pair_tag[1]``, fabric_clk and tck
   as in the flow's own constraints), the clock leaf step before the trees:
   EST-0104 at the trees' first ``remove_buffers``.
6. The clock leaf step after the trees. The session ran to its end: after
   the trees and the global route setup -58.7 ps, hold -18.7 ps, 54 slew
   misses; ``repair_design`` 4 slew misses left (setup -87.2 ps, hold
   -32.7 ps); ``repair_timing`` setup 0.0 ps in its view (296 endpoints,
   108 cells resized, 39 buffers) and hold +19.7 ps with 27 buffers;
   the partition input step put 4 BUFx2 at 6 inputs, two of them before
   partitions 0 and 2's ``core_clk``; the last full global route then
   gave setup -78.6 ps (TNS -277 ps), hold -12.1 ps and 15 slew misses.
   The session stopped before writing its database, because the script
   was edited while it ran and OpenROAD reads a script as it goes
   (``invalid command name "iterations"``). The step now leaves clock pins
   alone, and timing is repaired once more after the last global route.

The run (E1)
------------

``NUM_CORES=14 flow/eco.sh attn_slice`` at flow d61aaca on T27's databases
(``make slice`` found the base variant up to date). After the run, two
comments in ``flow/eco.tcl`` that had called the sixth trial "run E1" were
corrected; no command changed, but the stage's stamp follows the file's
content, so ``make slice-eco`` runs the stage again. The first session chose
the port budgets' reference pins on the placement estimate:
``u_merge_unit.g_intake[0].u_intake.pair_tag[1]`` for core_clk, and for
fabric_clk and tck the same pins as the flow's constraints
(``u_ahb_slave.ahb_hrdata[11]``, ``u_tap_ctrl.ir_shift[3]``). Then, in the
ECO's view (SS for setup, FF for hold, in ps; ``report_worst_slack``
printed a setup of 0.0 with a TNS of 0, and the resizer's last worst
endpoints were scan lockup latches' D inputs such as
``scan_lockup_tail_8``)::

    before, placement estimate        setup    0.0   hold -17.1   4 slew misses
    32 register trees: 586 buffers out, 765 in; 1 clock leaf BUFx8 to BUFx12
    after the trees, global route     setup  -58.7   hold -18.7   TNS -1,145.8   54 slew misses
    repair_design (65% of the limit)  668 slew misses, 157 cells resized, 888 buffers in 524 nets
                                      setup  -87.2   hold -32.7   TNS -2,668.3    4 slew misses
    repair_timing                     setup 296 endpoints: 108 resized, 39 buffers, 3 removed
                                      hold 867 endpoints: 27 buffers
                                      setup    0.0   hold +19.7                   3 slew misses
    partition inputs                  none under 45 ps
    last full global route            setup  -68.1   hold  -2.6   TNS -400.7    19 slew misses
    repair_timing again               setup 52 endpoints: 30 resized, 8 buffers; hold 266 endpoints: 290 buffers
    after the ECO                     setup    0.0   hold +25.0                  19 slew misses

The global routes had no overflow (4 min 36 s and 4 min 56 s). The trees
of the four ``read_sel`` registers went from 6, 7, 12 and 14 buffers in a
row to 4 levels, the ``word`` registers' from 5 to 9 to 3, and the merge
intakes' ``write_request`` from 4 to 9 to 3.

The partition input step found no input under 45 ps, so partition 2's
``split_blocks[3]``, where T27's sign-off had -4.8 ps at FF, had at least
45 ps in this view: the estimate and sign-off's extraction differ there by
50 ps or more. An own session on T27's sign-off database at FF compared
that path under sign-off's extraction and under the placement estimate
(the global route's estimate was not compared): -4.8 ps against +34.6 ps.
The partition's clock branch differs little (``core_clk`` at the partition
pin 309 ps extracted, 336 ps estimated). The launching register's clock
differs by 67 ps (409 against 476 ps): each stage of the top's clock trunk
(``clktrunk_riser``, ``clktrunk_north``, ``clktrunk_north_east_1``) takes
28 to 33 ps extracted and 52 to 57 ps estimated. The placement estimate
gives clock wires the platform's 51 ohm per um, where the trunk runs on
upper layers.

The stock steps then ran in the ``eco`` variant. The detailed route ended
with no violation after nine passes (45,644 after the first, then 10,078,
7,710, 605, 123, 7, 3, 3 and 0) in 90.6 minutes at 14 threads with a peak
of 37.0 GB; T27's full route had taken ten passes (51,369 after the first)
and 98 minutes at 12 threads. Fill placed 234,247 filler cells, and the
final report and the GDS merge followed (``EXIT 0`` at 04:17 after a start
at 01:30). The layout picture ``runs/attn_slice_route.png`` is E1's
(``final_routing.webp.png``, shrunk four times by ``flow/shrink_png.py``).

Sign-off
--------

``signoff run signoff/attn_slice.toml -D variant=eco -j 14 --out
build/so/attn_slice --record`` on E1's final database (``make
signoff-slice``'s command at this commit; make itself was not called),
4,036 s::

    PASS  lock, size, design, structure, bench, placement, crossings, coverage,
          equiv, gatesim, grid, mutants, power, macros, rtl, parasitics, corners,
          lvs, exceptions, constrained, sdc, drc, routing, goals
    OPEN  slack        setup/func/SS: -0.090591 ns, u_read_staging.word[0][0] to
                       u_read_staging.kv_data[56]; 54 of 33837 endpoints miss, by 1.39 ns in all
                       setup/bist/SS: -0.090591 ns, 36 endpoints, 1.059 ns in all
                       hold/shift and capture/FF: -0.011115 ns, u_bist_ctrl.bist_active to
                       u_merge_unit.u_store.macro/wd_in[66]; 6 endpoints
                       hold/shift and capture/TT: -0.002244 ns, 1 endpoint
    OPEN  electrical   slew/func/SS: 43 pins over, worst _072707_/B 0.547 ns; TT 6 pins
                       (0.3572 ns), FF 2 pins (0.3213 ns)
    OPEN  clocks       slew/TT: 66.453 ps, u_read_staging.kv_data[484] CLK; 2 of 16214 pins
    OPEN  ir           VDD 3.0151 % at g_partition[3]; VSS 2.8811 % at g_partition[2]
    OPEN  levels
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN attn_slice (not signed off): 24 passed; open: ir, slack, clocks,
    electrical, levels

Every failed item is on the pending list, so the verdict is OPEN (T27's was
FAIL on its stale record row alone). Hold passes in func and bist at every
corner (worst +4.5 ps at FF in func, the merge element's write data into the
partial store), partition 2's ``split_blocks`` port included; the FF miss that T27
had there is gone, though the ECO's partition input step added nothing
(above): the path's own cells did not change, so the difference lies in the
clocks of the rerouted top, which this record did not trace. Against T27:

.. list-table::
   :header-rows: 1

   * - item
     - T27
     - E1
   * - setup, func, SS
     - -156.1 ps, 359 endpoints, TNS -26.05 ns
     - -90.6 ps, 54 endpoints, TNS -1.39 ns
   * - hold, FF
     - -4.8 ps on 7 endpoints, every mode
     - passes in func and bist; -11.1 ps on 6 endpoints in shift and capture
   * - slew over 0.32 ns, SS / TT / FF
     - 278 / 193 / 213 pins
     - 43 / 6 / 2 pins
   * - clock slew, TT
     - 67.1 ps, 1 pin
     - 66.5 ps, 2 pins
   * - IR, VDD / VSS
     - 3.02% / 2.88%
     - 3.02% / 2.88%
   * - cell area
     - 14,765.4 um2
     - 15,000.8 um2
   * - signal wire length
     - 1,268,530 um
     - 1,217,063 um
   * - power (sign-off's workload)
     - 301.6 mW
     - 301.3 mW

What the misses show:

* Setup: the worst path now leaves ``word[0][0]`` through its new tree
  (3 levels, one repair buffer on its longest wire) and then through the
  gate ``_060741_`` (an INVx13 with 258 loads), whose old chain of two
  BUFx24 and a BUFx16f the ECO left as it was: gate outputs have not been
  roots since the second trial. Gate trees with the buffer beside the root,
  which the second trial did not yet have, are the next step. After the
  word mux the path also passes three wire buffers (190 ps) to a staged
  word register far from its mux.
* Hold in shift and capture: ``bist_active``'s tree was built again and now
  reaches the store's write data mux through three buffers, 13 to 31 ps
  each at FF. The functional
  and BIST modes hold ``bist_active`` constant, and the ECO repairs the
  functional mode only. The test modes need a hold step of their own in
  the ECO, as the global route has one (``test_mode_hold``).
* Clock slew: sizing the leaf up did not help, since the slew comes from the
  leaf's 89 um wire to the far BUFx4. That BUFx4 needs a branch of its own.

Own checks on E1 with P11's partition: the four-state run passes (``make
xcheck-slice``), scan shift passes on all 16 chains (31,908 flops, longest
1,995, ``make scan-sim-slice``, 616 s), and gate-level BIST passes all 31
macros in 5,363 cycles (``make gate-bist``). Flat timing and flat IR are in
the README and the pending list.
