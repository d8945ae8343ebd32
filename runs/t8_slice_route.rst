T8: top with a taller south band and routed hops, to GDS
========================================================

RTL of 5fc7a09 (frozen), partition views of run P6, the flow of 3e24a2d,
8 threads. Timing at SS with 5% OCV, hold at FF, in the flow's own mode
(scan_en free) unless a mode is named.

Cause
-----

Run T7 overflowed global routing by 88,365, and its first detailed-route
pass left 358,097 violations. The congestion report of T7 put most of the
overflow over the partitions, where no horizontal layer is open, and by
tracing the nets in the worst places two causes were found:

* The read staging unit (5,783 cells, 2,107 um2) and the fetch unit did not
  fit the 18.09 um south band beside the lanes, and about 40% of the staging
  unit's area was placed outside it, in the centre channel and the north
  band. Its 512-bit read data then climbed over partitions 1 and 2.
* Every partition has its scan pins on its west edge. The hops from
  partition 0 to 1 and from 2 to 3, and the chain inputs of partition 2,
  run from one west edge to the next, with nothing but M7 (north to south)
  over the partition between them. The repair buffers of those nets stood in
  the channels at mid-height, and global routing left each hop straight
  across the partition as overflow.

Variants
--------

Three floorplans were placed from the same synthesis and judged by the
same three-round global-route replay (``global_route -congestion_iterations 3
-allow_congestion``) on the placed database:

.. list-table::
   :header-rows: 1

   * - variant
     - floorplan
     - setup after placement
     - overflow
   * - T8a
     - south band 27.0 um, north band 29.7 um, die 859.68 x 214.92 um
     - -137.5 ps, 423 endpoints after repair (the wider control end spread
       the merge unit)
     - not replayed, stopped
   * - T8b
     - south band 27.0 um, north band 24.3 um, die 838.08 x 209.52 um, staging
       and fetch units fenced into 320 um of the south band
     - -2.2 ps (func)
     - 19,582
   * - T8
     - as T8b, with the scan hop cells fixed in the north band, the centre
       channel kept free during global placement and the store standing on
       the block-table banks
     - -8.8 ps (func), -5.2 ps on one scan input (flow)
     - 14,647

In T8b the centre hot spot was gone. What remained were lines of overflow
across partitions 0 to 2 at the height of the scan pins (the hops above),
staging gates in the centre channel, and the corner of the north band above
partition 0, where the band meets the control end::

    net19296: scan_lockup_head_3(343,119) *place19313(181,119)
    net18326: place18342(343,98) *place18343(506,104)
    net15696: u_read_staging.in_data[347]$_DFF_P_(530,26) _085678_(509,79) ...

A fourth placement (T9) also fenced the query broadcast into the control
end and kept the channel beside the store free. Its setup after placement
repair stood at -582 ps with 2,448 failing endpoints, and it was stopped.

Clock tree
----------

::

    [INFO FLW-0966] clock tree: top registers at 868.5 ps, partition pins at 262.5 ps and their registers 378.8 ps later
    [INFO FLW-0967] clock tree: 9 root delay buffers, top registers at 867.7 ps, partition registers at 858.1 ps
    [INFO RSZ-0046] Found 22646 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 10010 hold buffers.
        final |     295 |   10010 |  0 | +1.7% | -199.254 | -30244.361 | u_query_intake.order_valid$_SDFF_PN0_/SI
        final | ... | -166.877 | -14754.8 | -1451.2 | 31 | g_lane\[2\].u_kv_lane.u_word.stage\[0\]\[30\]$_DFF_P_/SI

The register tree has the cause found in T7 (review S17): the tree builder
balances the gated branches against the free tree with about 12 delay
buffers at each root, and the free tree's sinks at the strip's ends get two
more wire buffers. Setup after the tree misses on 31 scan inputs in the
flow's mode, and hold on scan hops misses by 199 ps after 10,010 hold
buffers.

Global routing
--------------

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2003435        563159           28.11%             8 /  1 / 8696
    M3             2478134        489747           19.76%             1 / 10 / 1687
    M4             1951821        515594           26.42%             6 /  0 / 2917
    M5             1824262        210327           11.53%             0 /  8 / 354
    M6             1279885        276519           21.60%             5 /  0 / 1028
    M7             1281278         27835            2.17%             0 /  4 / 82
    Total         10818815       2083181           19.26%            20 / 23 / 14764

Against T7's 88,365, the overflow fell by a factor of six. In the replay on
the placed database, what is left sits in the corner of the north band
above partition 0 and in lines across partition 0 at 70 to 160 um, where
repair buffers of nets between the north band and the control end's south
part (BIST result and partial pipes of partitions 2 and 3) were placed in
the channels at mid-height::

    place20276 back: place20277(342,108) place20278(343,132) place20279(453,186) ...
        g_partition\[2\].u_bist_result_pipe.stage\[0\]\[16\]$_DFF_P_(558,187)

Checks on the global-route database
-----------------------------------

* ``signoff run signoff/attn_slice.toml --early`` on a copy of
  ``5_1_grt.odb``: SIGNOFF PARTIAL, lock, placement, exceptions,
  constrained and sdc passed (about 137,000 timed endpoints, 7 exceptions).
* ``make scan-sim-slice`` on the same database: 16 of 16 chains shift and
  load in order (1,994 or 1,995 flops each), SCAN PASS.

Detailed routing
----------------

The first detailed route ran with the flow's limit of 20 iterations on 8
threads::

    [INFO DRT-0199]   Number of violations = 92209.    (iteration 0, 27.6 minutes)
    [INFO DRT-0199]   Number of violations = 29067.    (iteration 1, 31.2 minutes)
    [INFO DRT-0199]   Number of violations = 23670.    (iteration 2, 17.6 minutes)
    [INFO DRT-0199]   Number of violations = 17027.    (iteration 3, 21.0 minutes)
    [INFO DRT-0199]   Number of violations = 14761.    (iteration 4, 12.8 minutes)

T7's first pass had left 358,097. The count fell by 13 to 28% an iteration
from the third on, so the fifteen iterations left would have run past the
time that this run had. It was stopped at the fifth, and the route was run
again from the same global route with five iterations on 14 threads, so that
the top reaches GDS and a full sign-off run with what five iterations leave.

The second route ran the same global route with ``DETAILED_ROUTE_END_ITERATION
= 5`` on 14 threads. It gave the same counts as the first at every iteration
and ended after its iteration 5 (87.6 minutes)::

    [INFO DRT-0199]   Number of violations = 14270.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    172      0    239      0    159      0    792      0
    Short                0    826     98    509     55    611     63    334     70   3366    328    573
    eolKeepOut           0    273      0    318      0   1092      0    900      0   1764      0    984

Most of what is left is on M6 and V6, in the north band above partition 0
and in the rows of the control end where the global route had overflowed.
The database was then filled and reported, and the GDS was merged with the
partition's GDS (the first merge stopped because ``ADDITIONAL_GDS`` did not
name it). The wire length is 1,206,826 um (M7: 20,009 um) with 1,054,824
vias, and the design holds 340,637 instances with fill.

The flow settings that changed after the clock tree (the iteration limit,
``ADDITIONAL_GDS`` and a comment) act on routing and the GDS only, so the
results of stages 1 to 5.1 were kept and the stamps recorded again by hand.

Sign-off
--------

``signoff run signoff/attn_slice.toml -j 11 --out build/so/attn_slice`` on
the routed database and GDS, the first full run at the top (62 minutes)::

    SIGNOFF FAIL attn_slice (not signed off): 16 passed; failed: equiv, rtl, structure, crossings, ir, drc, lvs, clocks, electrical, levels, record; open: size, routing, slack

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, coverage, mutants, gatesim, placement, grid,
       power, parasitics, corners, macros, sdc, constrained, exceptions
     - pass
   * - size
     - open: 61,508 cells against 48,000 (pending since run T3)
   * - slack
     - open: setup -249 ps in func at SS (559 endpoints), hold -207 ps in
       func, -1.04 ns in shift and capture from ``ahb_hwdata``
   * - structure
     - fail: 28 constant AXI outputs and 8 unread AHB inputs not listed
   * - crossings
     - fail: 1,043 crossings in func with no entry
   * - equiv
     - fail: 32 partition ``scan_in`` pins differ (the AND with ``scan_en``)
   * - rtl
     - fail: 10,321 registers and 141 macro inputs differ from the RTL, 211
       RTL registers without a partner; not yet analysed
   * - electrical
     - fail: ``test_mode`` net at 1.42 ns slew, 8 hold buffers over their
       capacitance limit
   * - clocks
     - fail: port skew up to 177 ps (func), clock slew 102 ps at TT
   * - lvs
     - fail: 71 shorts, from the detailed-route violations
   * - drc
     - fail: 18 of 21 rule items (M4 bends and spacing, M5 and M6
       spacing), around the north band above partition 0
   * - routing
     - open: 35 of 39 items fail, the detailed-route violations
   * - ir
     - error: no bump feed point lay on a strap of its net (see below)
   * - levels
     - fail: the partition's own run is OPEN, not PASS
   * - record
     - error: ``runs/signoff.csv`` has no row for the top
   * - goals
     - pass: 16.42 cycles a token, 5,363 BIST cycles

The IR check stopped because ``flow/bumps.py`` put the feed points on the
wrong straps: the routed top's DEF has the first M9 strap at 6.08 um (the
offset from the core edge, not the die edge) and on VSS, with VDD 2.4 um
east of it. The script now follows the DEF, and the IR check was run again
alone (``--only ir --out build/so/attn_slice_ir``).

Every miss has a row in ``signoff/pending``. The structure and crossings
items need entries in the configuration that were never written, since the
top had not reached a full run before.

Flat timing
-----------

``flow/flat_sta.tcl`` had never run on real data. In OpenROAD it stopped on
``link_design`` without a technology (ORD-2010), and its count of
unconstrained endpoints called a command that ``sta`` 3.1 does not have.
It now runs in ``sta`` and counts every endpoint without a finite setup or
hold slack. The eight sessions (both netlists, the sign-off SPEF of each,
one corner and mode each) all give FAIL:

.. list-table::
   :header-rows: 1

   * - corner and mode
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - hold TNS (ns)
     - endpoints without slack
   * - slow func
     - -0.249
     - -38.5
     - -0.207
     - -15.9
     - 3,259
   * - slow shift
     - +0.090
     - 0
     - -1.010
     - -23.6
     - 58,719
   * - slow capture
     - +0.090
     - 0
     - -1.073
     - -174.4
     - 3,339
   * - slow bist
     - -0.210
     - -16.1
     - -0.207
     - -15.9
     - 3,639
   * - fast func
     - -0.038
     - -0.04
     - -0.212
     - -58.6
     - 3,259
   * - fast shift
     - +0.304
     - 0
     - -0.586
     - -16.0
     - 58,719
   * - fast capture
     - +0.304
     - 0
     - -0.648
     - -150.8
     - 3,339
   * - fast bist
     - -0.038
     - -0.04
     - -0.212
     - -58.5
     - 3,639

The setup and hold figures of the slow func session equal sign-off's own at
SS. The count of endpoints without a finite slack also takes endpoints that
case analysis cuts off (in shift, every functional D input), so it
overstates the unconstrained endpoints; sign-off's own ``constrained``
check passed. That count needs to leave out endpoints disabled by case
analysis before it can judge anything.

IR drop
-------

``signoff run signoff/attn_slice.toml --only ir`` with the corrected feed
points (12.8 minutes)::

    FAIL  ir           0 of 2 items passed, 766 s
            fail drop/VSS: 1.7007 % (at most 1.4), 11.9 mV at u_block_table.g_bank[1].u_sram.macro (168.88, 65.904)
            fail drop/VDD: 1.8811 % (at most 1.4), 13.2 mV at u_block_table.g_bank[0].u_sram.macro (168.88, 22.272)

The maps (``runs/attn_slice_ir_vdd.png``, ``runs/attn_slice_ir_vss.png``,
made by ``flow/ir_map.py``) show the peaks at the block-table macros and
along the store, where only the macro grid's M5 straps reach the macros'
M4 supply; over the bands and the partitions the top's drop stays near
1 mV. The macro grids need more M5 and M6 straps over and beside the
macros.

``make flat-ir SLICE_SO=build/so/attn_slice_ir`` (its first run on real
data)::

    VDD: flat 13.17 mV (1.88%, limit 2.4%) PASS; worst in g_partition\[1\].u_partition: top 1.27 mV over it, partition 5.49 mV at 498.0 168.9 um; top alone 13.17 mV
    VSS: flat 11.91 mV (1.70%, limit 2.4%) PASS; worst in g_partition\[1\].u_partition: top 0.98 mV over it, partition 5.52 mV at 498.0 168.9 um; top alone 11.91 mV
    FLAT IR PASS

With ``FLAT_IR_LIMIT=1.0`` the same data gives ``FLAT IR FAIL`` and make
stops, so the script was seen to fail. Over the partitions the flat drop is
6.8 mV (0.97%); the worst flat node is the top's own peak.

Checks on the final database
----------------------------

* ``make scan-sim-slice`` on ``6_final.odb``: 16 of 16 chains shift and load
  in order, SCAN PASS (396 s).
* ``make gate-bist GATE_DIR=build/gates_t8`` on the final top and the final
  partition (304,160 flat cells): GATE BIST PASS, all 31 macros in 5,363
  cycles (595 s).

Not done
--------

* Detailed routing did not converge; the next floorplan step is the north
  band's corner above partition 0 and the repair buffers that stand in the
  channels at mid-height.
* The register tree (review S17) was not rebuilt.
* The configuration entries for structure and crossings were not written,
  and the RTL check's mismatch was not analysed.
