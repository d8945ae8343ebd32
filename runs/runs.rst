Runs
====

Every figure below comes from the run named in its row. Timing is at the SS
corner with 5% OCV derates and 30 ps of setup uncertainty, with ideal clocks
before the clock tree and propagated clocks after it. Hold is at the FF
corner with 8 ps of uncertainty and the flow's 15 ps margin.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - RTL
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area
   * - P1
     - partition
     - 1098c76, FP units before c2d6127
     - placement and repair (3_6)
     - -0.084
     - -18.7
     - not run
     - not run
     - not run
     - 12,130 um2 design, core 153.9 x 153.9 um, 53.9%
   * - P1-CTS
     - partition
     - as P1
     - clock tree and repair
     - -0.216
     - -70.0
     - not run
     - not run
     - not run
     - as P1
   * - P2
     - partition
     - 4ac5965
     - placement and setup repair
     - +0.031 (worst slack)
     - 0
     - not run
     - not run
     - not run
     - core 153.9 x 153.9 um, 53.0%, 47,360 cells synthesized
   * - T1
     - top
     - 9011421
     - synthesis
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 13,653 um2 with 3 macros, 73,228 cells
   * - T2
     - top
     - working tree after 7eab438, T1 netlist
     - placement and setup repair
     - -0.235
     - -12.9
     - -0.085 (not repaired)
     - global route stopped in overflow
     - not run
     - die 761.94 x 188.46 um, 78,934 cells
   * - T3
     - top
     - 71ce587
     - synthesis, timed without wire load
     - +0.182 (merge paths)
     - 
     - not run
     - not run
     - not run
     - 12,696 um2 with 3 macros, 65,446 cells
   * - P3
     - partition
     - 4ac5965
     - GDS (first clock tree stopped in routing)
     - -0.0004 (global route)
     - 
     - met after repair, 2,277 + 49 hold buffers
     - 0
     - 0
     - as P2
   * - T4
     - top
     - 13db7df with the fetch change
     - placement trials
     - -0.287 (plan floorplan)
     - -89.7
     - not run
     - 102,340 (plan floorplan)
     - not run
     - die 761.94 x 188.46 um, then 802.44 x 200.61 um
   * - P4
     - partition
     - d77e3c6
     - GDS
     - -0.0127 (sign-off, SS)
     - -0.054
     - -0.0083 at FF (sign-off)
     - 0
     - 0
     - 22,189 um2 with fill, 7 macros
   * - P5
     - partition
     - d77e3c6, repair margins
     - GDS and sign-off
     - +0.0123 (sign-off, every mode)
     - 0
     - +0.0079 (sign-off, every mode)
     - 0
     - 0
     - core 153.9 um square, 55.7% (sign-off figure)
   * - P6
     - partition
     - 5fc7a09 (partition files as d77e3c6)
     - rebuilt from placement, GDS and sign-off
     - +0.0123 (sign-off, every mode)
     - 0
     - +0.0079 (sign-off, every mode)
     - 0
     - 0
     - as P5; views equal to P5's byte for byte
   * - P7
     - partition
     - 5fc7a09, flow 69c27b6
     - rebuilt from the floorplan, GDS and sign-off checks
     - +0.0185 (sign-off, every mode)
     - 0
     - +0.0074 (sign-off, every mode)
     - 0
     - 0
     - as P6; LEF equal to P6's byte for byte
   * - P8
     - partition
     - 5fc7a09, flow baf1b54
     - rebuilt from the clock tree, GDS and sign-off checks
     - +0.0208 (sign-off, every mode)
     - 0
     - +0.0101 (sign-off, every mode)
     - 0
     - 0
     - as P7
   * - T5
     - top
     - d77e3c6
     - clock tree, global route stopped
     - -0.213 placed, -0.459 after the tree
     - -39.9 placed
     - -0.249 after 13,359 hold buffers
     - 65,200 after ten rounds
     - not run
     - die 802.44 x 200.61 um
   * - T6
     - top
     - 5fc7a09
     - placement (and a clock-tree trial on T5's placement)
     - -0.205 flow mode (``scan_in``), -0.077 func
     - -4.0 flow mode, -2.9 func
     - not run
     - 197,598 (three rounds, replay)
     - not run
     - die 802.44 x 200.61 um
   * - T7
     - top
     - 5fc7a09
     - clock tree, global route, first detailed-route pass (stopped)
     - 0 placed (flow and func); -0.109 after the tree (flow mode)
     - 0 placed; -0.53 after the tree
     - -0.227 after 12,552 hold buffers (flow mode)
     - 88,365 router total, 28,651 in the report (T5's report: 65,200)
     - 358,097 after the first pass
     - die 802.44 x 200.61 um
   * - T8
     - top
     - 5fc7a09
     - GDS (six detailed-route passes), views, full sign-off run, flat timing
     - -0.009 placed (func); -0.167 after the tree (flow mode); -0.249
       routed (sign-off, func, SS)
     - -38.5 routed (sign-off, func, SS)
     - -0.199 after 10,010 hold buffers (flow mode); -0.207 func, -1.04
       shift (sign-off)
     - 14,764 router total (replay of the placement: 14,647)
     - 14,270 after six passes
     - die 838.08 x 209.52 um, 167,181 um2 of instances with fill
   * - T10
     - top
     - 5fc7a09
     - global route (stopped on overflow), clock trunk without leaf balance
     - -0.007 placed (func)
     - not read
     - 16,267 hold buffers (flow mode)
     - 19,425 (30 rounds)
     - not run
     - as T8
   * - T11 to T13
     - top
     - RTL of run L2 from T12
     - stopped in placement: channel blockage (DPL-0036), fences (GPL-0305), cut channel rows
     - -0.817 placed (T12)
     - not read
     - not run
     - not run
     - not run
     - as T8
   * - T14
     - top
     - RTL of run L2
     - global route (stopped on overflow), north band pipe stages fixed
     - -0.018 placed (func); -0.175 after the tree on 13 scan inputs (flow mode)
     - not read
     - -0.063 after 15,949 hold buffers (flow mode)
     - 25 (15 rounds)
     - not run
     - as T8
   * - T15
     - top
     - RTL of run L2
     - clock tree and global route from T14's placement (stopped on overflow), test clock balance fixed
     - as T14
     - not read
     - 15,949 hold buffers (flow mode)
     - 44 (15 rounds)
     - not run
     - as T8
   * - T16
     - top
     - RTL of run L2
     - global route on T15's tree database, trunk rule kept, 18% of each layer held back (flow 40694ac)
     - as T14
     - not read
     - as T15
     - 0 (15 rounds)
     - not run
     - as T8
   * - P9
     - partition
     - 5fc7a09
     - P8's routed database in main's build, synthesis repeated (byte-equal), views rewritten; full sign-off (``make signoff-partition``)
     - +0.0208
     - 0
     - +0.0101 (FF, func)
     - 0
     - 0
     - as P8; SIGNOFF OPEN, 28 passed, mutants open
   * - T17
     - top
     - RTL of run L2
     - ``make slice`` with P8's views, stopped in placement repair
     - -0.317 (3_5)
     - -28.7 (repair still running)
     - not run
     - not run
     - not run
     - merge unit's table cone spread over the merge fence
   * - T18, T19
     - top
     - as T17
     - global placement with more timing reweights, stopped
     - not reached
     - 
     - 
     - 
     - 
     - T18 RSZ-2008 at the first reweight; T19 diverged (HPWL 12.5e9)
   * - T20
     - top
     - as T17
     - T17's scripts again, stopped after placement repair began
     - not read
     - 
     - 
     - 
     - 
     - global placement diverged (HPWL 1.24e7 um at iteration 5,770), 132,134 buffers in 3_4
   * - T16-DRT
     - top
     - as T16
     - detailed route of T16's global route at 6 threads, killed by the kernel's memory limit in iteration 12
     - not read
     - 
     - 
     - 0
     - 81 route violations after iteration 11 (45,634 after iteration 0)
     - peak 38.3 GB
   * - T16-DRT2
     - top
     - as T16
     - detailed route with the trunk at normal width and double spacing, 12 threads, then fill, final report and GDS (variant t16)
     - see T16-S
     - 
     - 
     - 0
     - 0 route violations after 8 passes
     - 57 min, peak 36.5 GB
   * - T16-S
     - top sign-off
     - as T16, flow 27408db
     - full sign-off of variant t16 with P8 (51 min at 10 cores): SIGNOFF FAIL
     - -0.362 (func, SS, 16 scan inputs)
     - -1.73 (func, SS)
     - -0.171 (FF, 1,163 endpoints)
     - 0
     - drc and lvs pass
     - IR 1.51% VDD, 1.36% VSS; port skew 63 ps; 45.6 mW
   * - T16-ECO
     - top
     - as T16, flow 822982a
     - ``flow/eco.tcl`` with sign-off's parasitics; repair and legalization done, reroute of 32,453 nets stopped unfinished
     - -0.147 (repair's own, before the reroute)
     - 
     - +0.010 (repair's own), 2,326 buffers
     - not reached
     - not reached
     - no database written
   * - P9-R
     - partition sign-off
     - 5fc7a09
     - ``signoff run --release`` on P9's database: SIGNOFF FAIL on mutants, 28 passed
     - as P9
     - 
     - 
     - 
     - 
     - 
   * - P10
     - partition sign-off
     - 5fc7a09, P8's database
     - full sign-off of the partition GDS that the top merges (``make signoff-partition``): SIGNOFF OPEN, 28 passed, mutants open
     - +0.0208 (SS)
     - 0
     - +0.0101 (FF)
     - 0
     - drc and lvs pass
     - 63.5 mW
   * - dA to dL
     - top
     - RTL of run L2
     - stage 3 alone in variants, global placement settings (record T21)
     - not timed
     - 
     - 
     - 
     - 
     - stock settings diverge at 1 and 8 threads; dK (virtual reweights, step 1.02, no routability mode) converges
   * - g16
     - top
     - as T16, flow before 0956f8b
     - global route with the clock balance on T16's clock tree database
     - not read
     - 
     - 
     - 0
     - 
     - repair stopped on EST-0104 after the balance's direct database edits
   * - T21
     - top
     - RTL of run L2, flow 0956f8b
     - ``make slice NUM_CORES=8`` from synthesis, cut off in the clock tree stage by the machine's replacement
     - -0.570 (3_5, flow mode, a ``scan_out`` port)
     - -0.593 (3_5)
     - not run
     - not run
     - not run
     - global placement converged: overflow 0.0999 at iteration 1,162, HPWL 1.086e6 um
   * - P11
     - partition
     - 5fc7a09, flow 16a90c6
     - ``make slice NUM_CORES=8`` on a new machine with an empty build folder: the partition from synthesis to GDS (70 min), its views, then ``signoff run`` at -j 3 (41 min): SIGNOFF OPEN, 28 passed, mutants open (25 of 30)
     - +0.0208 (SS)
     - 0
     - +0.0101 (FF)
     - 0
     - drc and lvs pass
     - abstract and the three Liberty views byte-equal to P10's; IR 0.79% (5.5 mV); 63.5 mW; scan shift and four-state run pass on its final netlist
   * - T22
     - top
     - RTL of run L2, flow 16a90c6
     - ``make slice NUM_CORES=8`` after P11, stopped in global routing (overflow not clearing, record T22)
     - -0.0068 (3_5, flow mode)
     - -0.024 (3_5)
     - -0.0865 left by the clock tree stage's repair
     - 16,430 tracks over in 11,129 gcells (round 1), 17,670 in 13,190 (round 2)
     - not run
     - placement converged (overflow 0.0997 at iteration 1,156); 9,282 buffers from the repair after it
   * - va, vd, vc, vt16a, vt16b, vl
     - top
     - as T22
     - placement variants judged at global routing without a clock tree (record T22)
     - vc: -0.452 (3_5)
     - 
     - 
     - vc: 61,613 tracks over; va, vd, vt16a, vt16b and vl diverged in global placement
     - 
     - vt16a and vt16b identical to each other up to their divergence
   * - P11 release
     - partition
     - 5fc7a09, flow 16a90c6
     - ``signoff run signoff/attn_partition.toml --release -j 6`` on P11's database (about 25 min)
     - 
     - 
     - 
     - 
     - 
     - SIGNOFF FAIL: 28 passed, failed: mutants (25 of 30 at the release bars); not applicable: frozen, antenna, rebuilt, levels, faults
   * - w1, w2, w2b, w2c, w2d, w5
     - top
     - RTL of run L2, flow 32fe443 to 98e3e24
     - placement and global routing probes at 4 threads (record T23)
     - w2c: -0.0046 (3_5, flow)
     - w2c: -0.027
     - 
     - w2c: 276 tracks after 15 rounds, none after 18 rounds (w2d); w5 (T23's clock tree database at 15% held back): none after 30 rounds
     - 
     - w1 stopped in placement (GPL-0301); w2 and w2b went back to 0.25-overflow snapshots
   * - T23
     - top
     - RTL of run L2, flow fc65801
     - ``make slice NUM_CORES=12``, stopped in global routing (record T23)
     - -0.0029 (3_5, flow mode)
     - -0.0095 (3_5)
     - -0.0672 left by the clock tree stage's repair (25 ps margin), 2,263 hold buffers
     - 43 tracks over after 40 rounds, all in the north band over partition 0's west end
     - not run
     - placement converged (overflow 0.0999 at iteration 1,220, HPWL 9.36e5 um); 0 of 1,215 port buffers over 50 um from their pin
   * - T24
     - top
     - RTL of run L2, flow 14dfea9 to 98e3e24
     - ``make slice NUM_CORES=12``: global route without overflow, then the clock balance stopped the tool (signal 8); a second call stopped on the balance's lookup by name (record T23)
     - -0.0063 (3_5, flow mode)
     - -0.033 (3_5)
     - -0.0395 left by the clock tree stage's repair (25 ps margin), 134 hold buffers
     - none after 40 rounds allowed
     - not run
     - placement converged (overflow 0.0999 at iteration 1,201, HPWL 9.10e5 um)
   * - T24c
     - top
     - RTL of run L2, flow aa20fa6
     - ``make slice NUM_CORES=12`` from the synthesis database on (record T23): placement and clock tree equal to T24's, global route without overflow after 17 rounds, clock balance on the global route to its end (705 delay buffers), then repair on the global route
     - -0.00625 (3_5, flow mode); -0.138 after the repair on the global route (flow mode, a scan hop timed at the functional period)
     - -0.033 (3_5)
     - 1,593 endpoints missing hold before the repair on the global route
     - none after 17 rounds
     - detailed route: 0 violations after nine passes (43,924 after the first), 71 min at 12 threads; sign-off drc and lvs pass
     - sign-off (``make signoff-slice``, 49 min at -j 10): SIGNOFF FAIL, 16 passed; setup -77 ps (func, SS), hold -6 ps (func, FF) and -85 ps (shift, SS); port skew passes; one cloned clock gate without a clock fails equiv, rtl, structure, crossings, constrained and gatesim, and so power and ir
   * - T25
     - top
     - RTL of run L2, flow ece324c
     - ``make slice NUM_CORES=12`` from the global route on T24c's clock tree database, with gate cloning left out of the repair on the global route (record T25)
     - -0.138 after the repair on the global route (flow mode, a scan hop timed at the functional period)
     - -0.825 (flow mode, endpoint TNS at the end of that repair)
     - 1,593 endpoints missing hold before the repair on the global route, 497 hold buffers
     - none after 17 rounds
     - detailed route: 0 violations after 14 passes (44,264 after the first), 88.5 min at 12 threads, 35.6 GB
     - sign-off (``signoff run``, -j 12): SIGNOFF FAIL, 17 passed, routing, DRC and LVS pass; setup -137 ps (func, SS, 126 endpoints), hold -7 ps (func, FF) and -85 ps (shift, SS); the clock gate clone from the tree stage's repair is still there and fails equiv, rtl, structure, crossings, constrained and gatesim, and so power and ir; scan shift 15 of 16 chains
   * - T25-ECO
     - top
     - RTL of run L2, flow ed89f00
     - ``make slice NUM_CORES=12`` after T25, when the ECO stage was part of it: the timing ECO (``flow/eco.sh``) on T25's routed database (record T25)
     - in the ECO's own view on the flow's extraction: -137.0 before, 0.000 after repair (9 endpoints left at its 5 ps margin)
     - -7.33 before
     - shift -84.7 to +13.3 ps (10 buffers); func -45.8 to +10.0 ps (90 buffers)
     - 
     - the first detailed route stopped on DRT-1231 at 2 pins; the second, in the same session, took up the whole top: 69,740, 32,748, 30,496 and 23,459 violations after four passes, stopped in the fifth (peak 38.6 GB)
     - no ECO database; not judged by sign-off. ``make slice-eco`` stays outside the rebuild
   * - T26
     - top
     - RTL of run L2, flow 5394693
     - ``make slice NUM_CORES=12`` from the clock tree on T25's placement, with gate cloning left out of the repair after the tree (record T26)
     - -0.1388 after the repair on the global route (flow mode, a scan hop timed at the functional period); -0.130 at the global route in the functional mode (record T26's own read, hold +3.2 ps there, read without wire load as record T27 found)
     - -4.73 (functional mode, own read at the global route)
     - 1,838 endpoints missing hold before the repair on the global route, which ended at -1.4 ps (flow mode)
     - none after 17 rounds
     - detailed route: 0 violations after 15 passes (43,923 after the first), 83 min at 12 threads, 35.1 GB
     - the clock gate clone without a clock was still there, made by the placement repair (3_5); not signed off. A connection of its clock on the routed database stopped the detailed router with DRT-1231 at two other pins
   * - T26b
     - top
     - RTL of run L2, flow 7ebaeec
     - ``make slice NUM_CORES=12`` from the detailed route on T26's global route, the clone's clock connected in the detailed route's hook (record T26)
     - -0.1817 (sign-off, func, SS)
     - -8.96 (sign-off, func, SS, 156 endpoints)
     - -0.0619 (func, SS, scan hops behind the cloned gate), -0.0863 (shift and capture, SS)
     - as T26
     - detailed route: 0 violations after 12 passes (43,702 after the first), 84 min at 12 threads, 35.3 GB
     - sign-off at release 1.0 (``make signoff-slice``): SIGNOFF OPEN, 24 passed, open: ir, slack, clocks, electrical, levels, record; routing, DRC and LVS pass; structure, crossings, equiv, rtl, constrained, gatesim and power pass; scan shift 16 of 16, four-state run and gate-level BIST pass
   * - GT1
     - top
     - RTL of run L2, branch gain-trees (not on main)
     - placement and global route at 12 threads in a build folder of its own, with the high-fanout trees built again by gain after the placement repair (record T26)
     - -0.0149 (placed); -0.0679 at the global route in the functional mode (own read, without wire load as record T27 found)
     - -0.054 (placed); -2.53 (global route, own read)
     - +12.7 ps in the own read at the global route (T26: +3.2 ps)
     - none after 17 rounds
     - not run
     - not judged by sign-off
   * - T27
     - top
     - RTL of run L2, flow 7d09a26
     - ``make slice NUM_CORES=12`` from the floorplan: both straps of every M8/M9 set, high-fanout trees built by gain and no gate cloning at placement, far clock pins, a 20% slew margin and the test modes' crossings at the global route (record T27)
     - -0.1561 (sign-off, func and bist, SS)
     - -26.05 (sign-off, func, SS, 359 endpoints)
     - -0.0048 (FF, every mode, 7 endpoints into partition 2's split_blocks port); passes at SS and TT
     - none after 17 rounds
     - detailed route: 0 violations after ten passes (51,369 after the first), 98 min at 12 threads, 36.3 GB
     - sign-off (``signoff run --record``): SIGNOFF FAIL, 24 passed (routing, DRC and LVS among them), failed only record, on its pending row for the missing figures that the run itself wrote (row removed); open: ir, slack, clocks, electrical, levels; scan shift 16 of 16, four-state run and gate-level BIST (5,363 cycles) pass; IR VDD 3.02%, VSS 2.88% at the partitions' nodes
   * - E1
     - top
     - RTL of run L2, flow d61aaca
     - ``NUM_CORES=14 flow/eco.sh attn_slice`` (``make slice-eco``) on T27's global route database: 32 register trees built again, one clock leaf sized up, repair on the global route, a last global route and repair, then the stock detailed route, fill, report and GDS in the ``eco`` variant (record E1)
     - -0.0906 (sign-off, func and bist, SS); 0.0 in the ECO's own view after its last repair
     - -1.39 (sign-off, func, SS, 54 endpoints)
     - passes in func and bist (worst +4.5 ps at FF); -0.0111 (shift and capture, FF, 6 endpoints from bist_active into the partial store)
     - none, in both full global routes
     - detailed route: 0 violations after nine passes (45,644 after the first), 90.6 min at 14 threads, 37.0 GB
     - sign-off (``signoff run signoff/attn_slice.toml -D variant=eco -j 14 --record``): SIGNOFF OPEN, 24 passed (routing, DRC and LVS among them); open: ir, slack, clocks, electrical, levels; slew over 0.32 ns on 43 / 6 / 2 pins at SS / TT / FF; clock slew 66.5 ps at TT; IR as T27; scan shift 16 of 16, four-state run and gate-level BIST (5,363 cycles) pass
   * - P12
     - partition
     - ff463fa (the repaired RTL), flow ca7cf4d
     - ``make partition-views NUM_CORES=10`` on a new machine with an empty build folder (49 min to the views), then the threshold ECO ``make partition-vt``: 16 cells RVT to LVT on sign-off's extraction (record P12)
     - +0.0109 (sign-off, func and bist, SS); the base variant -0.0030 on 2 endpoints
     - 0
     - +0.0073 (FF)
     - 0
     - detailed route: 0 violations after seven passes (13,230 after the first), 25.6 min at 10 threads, 19.5 GB; drc and lvs pass
     - sign-off (``signoff run signoff/attn_partition.toml -D variant=vt --record``): SIGNOFF OPEN, mutants (25 of 30) only; 47,484 cells synthesized; SLVT 10.4%; 63.5 mW; scan shift 8 of 8 and four-state run pass
   * - T28
     - top
     - 80fdb07 (the repaired RTL), flow ca7cf4d
     - ``make slice-eco NUM_CORES=10`` from an empty build folder, after P12: global route reached, timing ECO not finished (record T28)
     - -0.1478 (global route, flow mode, a partition chain input)
     - -12.97 (global route, flow mode)
     - +0.0024 after the global route's hold repair
     - none after 19 rounds
     - not run
     - 
   * - P13
     - partition
     - 64ad149 (P12's RTL and flow)
     - ``make partition-vt NUM_CORES=10`` on a new machine with an empty build folder (57 min with the threshold ECO), then its views: the same 16 swaps as P12
     - +0.0109 (sign-off, func and bist, SS), as P12
     - 0
     - +0.0073 (FF), as P12
     - 0
     - sign-off (``signoff run signoff/attn_partition.toml -D variant=vt -j 3``, 36 min beside the top's flow): SIGNOFF OPEN, 28 passed, mutants (25 of 30) only; its record check found each of the 17 figures recorded for P12 in ``runs/signoff.csv`` measured again with the same value
     - SLVT 10.4% (``make vt-partition``); scan shift 8 of 8 and four-state run pass; own abstract check fails pins on the same 19 ports
   * - T29
     - top
     - 64ad149 (T28's RTL and flow)
     - ``make slice-eco NUM_CORES=12`` from an empty build folder, after P13: every figure up to the global route equal to T28's; the timing ECO ended; the detailed route was running when the session ended (record T29)
     - 0.0 in the ECO's own functional view on the global route (-0.1478 in the flow mode at the global route, a partition chain input)
     - 0.0 in the ECO's view
     - +0.0247 in the ECO's view (FF)
     - none, in the global route stage after 19 rounds and in both of the ECO's full global routes
     - detailed route: 46,349 violations after the first pass and 10,951 after the second (E1: 45,644 and 10,078); stopped in the third by the session's end
     - 27 slew misses in the ECO's view (E1: 19)
   * - P14
     - partition
     - 0be1a39 (P12's RTL and flow)
     - ``make partition-vt NUM_CORES=10 SIGNOFF_J=3`` on a new machine with an empty build folder (94 min beside the bench, the top's synthesis and CI), then its views: the same 16 swaps as P12
     - +0.0109 (sign-off, func and bist, SS), as P12
     - 0
     - +0.0073 (FF), as P12
     - 0
     - sign-off (``signoff run signoff/attn_partition.toml -D variant=vt -j 3``, 61 min beside the top's flow): SIGNOFF OPEN, 27 passed, mutants (25 of 30) only; the record item wrote the 17 figures, equal to the committed ones, without comparing them (record T30)
     - SLVT 10.4% (``make vt-partition``); scan shift 8 of 8 and four-state run pass; own abstract check fails pins on the same 19 ports
   * - T30
     - top
     - f7cfdf4 (the scheduler's deal guard; T29's flow)
     - ``make slice-eco NUM_CORES=12 SIGNOFF_J=3`` from an empty build folder, after P14 (record T30)
     - -0.00386 after the placement repair (flow mode; T29: -0.00346)
     - -0.02362 after the placement repair
     - clock tree step: 16,465 hold buffers (T29: 16,141)
     - none after 18 rounds of the global route stage
     - global route stage: setup -0.0448 after its repair (flow mode, a partition chain input; T29: -0.1478), hold repair of 2,045 endpoints with 492 buffers; the timing ECO started (hold -21.6 in its first view, 31 trees built again) and was in its first full global route when the session landed; no detailed route or sign-off (record T30)
     - 
   * - E2
     - top
     - f7cfdf4 (the current RTL, T30's flow), run at 436a3fd
     - ``make slice-eco NUM_CORES=12 SIGNOFF_J=3`` on the kept build folder: T30's global route database through the timing ECO (31 trees built again, 763 tree buffers), then the stock detailed route, fill, report and GDS in the ``eco`` variant (record E2)
     - -0.0712 (sign-off, func and bist, SS, 51 endpoints); -0.0009 in the ECO's own view after its last repair
     - -1.07 (sign-off, func, SS)
     - passes in func and bist; -0.0001 (shift and capture, FF, one endpoint from the port ahb_hwdata[29])
     - none, in both of the ECO's full global routes
     - detailed route: 0 violations after nine passes (44,471 after the first), 98.7 min at 12 threads, 37.0 GB
     - sign-off (``signoff run signoff/attn_slice.toml -D variant=eco -j 10 --record``, 77 min): SIGNOFF FAIL, 24 passed (routing, DRC and LVS among them); failed: clocks, on its stale pending row alone (every clock item passes; with the row removed, ``--only clocks`` passes 32 of 32); open: ir, slack, electrical, levels; slew over 0.32 ns on 38 / 6 / 0 pins at SS / TT / FF, one capacitance pin; IR as E1; SLVT 4.1%; scan shift 16 of 16, four-state run and gate-level BIST (5,363 cycles) pass; flat timing fails setup in slow func and bist only
   * - B1
     - top bench
     - 7cf430b, then d897b9a
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - token_cycles 17.41, then 16.41
   * - M1
     - top bench
     - 47609a9
     - mutants
     - 
     - 
     - 
     - 
     - 
     - 25 of 30 caught, control 16 of 20; 27 of 30 after the special-value
       cases
   * - M2
     - partition, through the top bench
     - 6efd1f0
     - mutants
     - 
     - 
     - 
     - 
     - 
     - 22 of 30 caught, control 19 of 20; 25 of 30 after the rounding
       cases and the BIST time floor
   * - M3
     - partition, through the top bench
     - 95a3812
     - mutants
     - 
     - 
     - 
     - 
     - 
     - 25 of 30 caught, control 19 of 20, unchanged: the five survivors
       change no port; the unit benches catch hand copies of three
   * - M4
     - partition, through the top bench
     - 5dd7697
     - mutants, own equivalence proofs
     - 
     - 
     - 
     - 
     - 
     - 25 of 30 caught, control 19 of 20, unchanged; survivors 25 and 32
       proved equivalent, 24, 18 and 11 undecided at 900 s
   * - G1
     - flat netlist
     - 8ce4b44
     - gate-level ``+test=mbist``, top at the clock tree, final partition
     - 
     - 
     - 
     - 
     - 
     - mbist_cycles 5,363, every BIST check passes; the run fails the
       bench's ``scan_out`` check
   * - L1
     - top sign-off
     - 5fc7a09, flow 3ec00e1
     - structure, crossings, equiv and rtl on T8; five synthesis trials
     - 
     - 
     - 
     - 
     - 
     - structure and crossings pass; equiv 32 of 1,385 macro inputs; rtl
       10,321 of 16,092 registers, and passes on a synthesis that keeps
       every register
   * - X1
     - both netlists
     - 5fc7a09 (P8, T8); top of the current scripts
     - four-state reset check in Icarus on P8, on T8's routed top and on the
       current top before detailed placement
     - 
     - 
     - 
     - 
     - 
     - XCHECK PASS on every pair; flops without reset fail the check at both
       levels
   * - I2
     - both levels, flat
     - 5fc7a09 (P8, T8)
     - IR maps and peaks from P8's and T8's sign-off IR output
     - 
     - 
     - 
     - 
     - 
     - partition peaks 5.49 mV VDD and 5.52 mV VSS, 32.7% and 32.8% of 3% at
       1.25 times; T8 top and flat 13.17 and 11.91 mV

Records: ``p1_partition_place.rst``, ``p2_partition_place.rst``, ``p3_partition_route.rst``,
``p4_partition_route.rst``, ``p5_partition_signoff.rst``, ``t1_slice_synth.rst``, ``t2_slice_place.rst``,
``t3_merge_synth.rst``, ``t4_slice_floorplan.rst``, ``t5_slice_route.rst``, ``b1_throughput.rst``,
``m1_mutants.rst``, ``m2_partition_mutants.rst``, ``m3_partition_mutants.rst``, ``m4_partition_mutants.rst``, ``g1_gate_bist.rst``, ``l1_slice_logic_checks.rst``, ``l2_slice_chain_gates.rst``, ``i1_top_ir_grid.rst``, ``t10_slice_clock_trunk.rst``, ``x1_netlist_xcheck.rst``, ``i2_ir_maps.rst``, ``t17_slice_rebuild.rst``, ``t16_slice_signoff.rst``, ``t21_slice_place.rst``, ``t22_slice_rebuild.rst``, ``t23_slice_route.rst``, ``t25_slice_eco.rst``, ``t26_slice_rebuild.rst``, ``t27_slice_rebuild.rst``, ``e1_slice_eco.rst``, ``p12_partition_repairs.rst``, ``t28_slice_rebuild.rst``, ``t29_slice_rebuild.rst`` (with P13), ``t30_slice_rebuild.rst`` (with P14), ``e2_slice_eco.rst``. The sign-off figures of each level's last
full run are in ``signoff.csv``, which the sign-off command writes.
