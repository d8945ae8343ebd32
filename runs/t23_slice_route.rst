T23: the top's placement fixed at the causes of T22's overflow
==============================================================

Run T22 (record T22) stopped in global routing with 16,430 tracks of
overflow, at the south band's east end and over the partitions. This
record reads the causes from T22's placed database, gives the fixes, the
probes that judged them at global routing and the make run that followed.
Logs of the probes and of the make calls are kept outside the repository;
the excerpts below are from their stage logs.

Causes read on T22's placement
------------------------------

Two scripts (not kept) read T22's ``3_place.odb``.

* Port buffers far from their pins. The flow buffers every port just before
  global placement, and the new buffers join no fence. The placer keeps a
  cell outside a fence unless it is in the fence's group, so the buffers of
  pins that lie at a fence were pushed to its ends. The AXI pins lie within
  45 um of x = 507 um, inside the fetch fence (x 347 to 667 um): 186 input
  buffers of ``axi_rdata`` stood at x 660 to 680 um, others at x 300 to
  350 um, and each port net then ran from its pin along the band to its
  buffer and back to its input register. For example ``axi_rdata[105]``:
  pin at x 533.8, input register at 533.7, buffer ``input278`` at 688.8 um.
  The congestion report's overflowing gcells at the band's east end list
  ``axi_rdata`` nets among their sources. 650 of 1,114 port buffers stood
  more than 50 um (in x plus y) from their pin (record T22).
* Cells at mid-height in the channels. With only the centre channel held by
  a soft blockage, global placement put about 1,050 cells (gates of the
  query broadcast, K/V lanes 0 and 1, the base and lookup pipes, 103 repair
  buffers) in the channel between partitions 0 and 1 and about 840 (K/V
  lanes 2 and 3, query broadcast, 44 repair buffers) in the channel between
  partitions 2 and 3, more than 5 um from either band. 72 repair buffers of
  the placement repair stood in the centre channel. Only M7, which runs
  north to south, is open over a partition, so their horizontal nets had to
  cross a partition, which is where T22's 2,040 capacity-0 gcells were.

Fixes (commits 32fe443 to fc65801)
----------------------------------

* Port buffers are put at their pins, just inside the core, and held there
  (FIRM) through global placement; the hook after global placement frees
  them for the legalizer (``flow/attn_slice/pre_gpl.tcl``, ``post_gpl.tcl``).
  A first version put them into the group of the fence at their pin
  instead; global placement then diverged (see below).
* Every channel between partitions carries a soft blockage during global
  placement, from 18 um above the south band to 18 um below the north band
  (``CHANNEL_MOUTH``). Over the full height the placer's fence check failed:
  it counts every blockage against each fence's area and found the fetch
  fence 117% full (``GPL-0301`` in probe w1, at 3_1). With the mouths open
  it finds 90.5%.
* After the placement repair (3_4) and before the last legalization of the
  placement and clock tree hooks, every movable cell east of the control end
  that stands between the channel mouths goes to the nearer band at its own
  x (``flow/attn_slice/band_cells.tcl``).
* The north band fence is released before global placement with pins. Once
  the scan hook has fixed every band pipe stage it holds only 24 um2 of
  gates, and the placer's per-fence divergence check stopped on it: with the
  port buffers changed, its overflow rose from 0.12 to 0.33 while the other
  fences converged.
* Global routing gets 40 extra rounds instead of 15 (``pre_grt.tcl``).
* Power: two more sets of M8 and M9 straps (offsets 10.5 and 23.0 um), and
  the bump table feeds every strap of a pad's net under the pad
  (``flow/bumps.py``). M8 and M9 carry no signal, so this takes no track.

Global placement on the way
---------------------------

.. list-table::
   :header-rows: 1

   * - run
     - port buffers
     - channel blockages
     - north band fence
     - global placement (3_3)
   * - w1 probe
     - in the fence at their pin
     - all three, full height
     - kept
     - stopped in 3_1: ``GPL-0301``, fetch fence 116.6% full
   * - make, first call
     - in the fence at their pin
     - all three, mouths open
     - kept
     - stopped at iteration 760: ``GPL-0307``, divergence in one fence
   * - w2 probe
     - in the fence at their pin
     - centre channel only (T22's)
     - kept
     - north band fence stuck near 0.2 to 0.33 overflow; at iteration 1,910
       it diverged and went back to the snapshot of iteration 835, overflow
       0.250 (``GPL-0999``)
   * - make, second call
     - held at their pins
     - all three, mouths open
     - kept
     - stopped at iteration 760: ``GPL-0307``
   * - w2b probe
     - held at their pins
     - centre channel only
     - kept
     - converged at iteration 1,141 in the other fences; the north band
       fence went on and diverged, back to iteration 839, overflow 0.250
   * - w2c probe
     - held at their pins
     - centre channel only
     - released
     - converged: overflow 0.0994 at iteration 1,222, HPWL 9.20e5 um
   * - make, fourth call (T23)
     - held at their pins
     - all three, mouths open
     - released
     - converged: overflow 0.0999 at iteration 1,220, HPWL 9.36e5 um
       (T22: 1.081e6 um), 555 s at one thread

Probe w2c at global routing
---------------------------

Placement as T23 but with T22's centre-channel blockage only, placed at 4
threads and routed globally without a clock tree and without repair
(``SKIP_INCREMENTAL_REPAIR=1``), to read the congestion alone. The
placement repair inserted 9,094 buffers and moved 619 cells out of the
partition rows; detailed placement ended at -4.6 ps (TNS -27.5 ps, flow).
Global routing after 15 rounds::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M3      2698975    446322   16.54%      0 /  1 / 275
    Total   11668326   1968950  16.87%      0 /  1 / 275

against T22's 16,430 tracks. Every overflowing gcell lay in one column
over partition 0 (x 262.8 to 263.3 um, under an M7 strap), on one net:
``net38453`` between two repair buffers, ``wire38470`` at (273.2, 25.7) in
the south band and ``wire38468`` at (261.0, 186.6) in the north band,
guided on M3 across the partition. The congestion reports after rounds 5,
10 and 15 gave 909, 557 and 276 tracks, and three, two and one such nets,
so the rounds were raised to 40. Routed again from the same database with
40 rounds (probe w2d), the overflow was gone after round 18::

    Total   11668326   1965219  16.84%      0 /  0 /  0

(17 minutes at 4 threads.)

T23: make slice at commit fc65801
---------------------------------

``make slice NUM_CORES=12`` (the partition's stages unchanged, the top from
synthesis). A third call at 8 threads was stopped in synthesis, to run the
top at 12 threads while no probe needed more than four.

::

    stage                 time    result
    3_3 global place      555 s   overflow 0.0999 at iteration 1,220, HPWL 9.36e5 um (1 thread)
    3_4 resize            84 s    8,969 buffers inserted in 2,326 nets; 195 cells moved to the bands
    3_5 detail place      286 s   worst slack -2.9 ps, TNS -9.5 ps (flow mode, SS)

On the placed database: 0 of 1,215 port buffers more than 50 um from
their pin (T22: 650 of 1,114), the ``axi_rdata`` input buffers at x 460 to
560 um beside their pins, and 42, 135 and 93 cells in the three channels
more than 5 um from the bands, all within the open mouths (T22: about
1,050, 72 and 840).

::

    4_1 clock tree        938 s   155 trunk delay buffers; 596 of 1,940 leaves delayed by 1,369
                                  buffers to the mean of 815.0 ps; 2,263 hold buffers, hold left
                                  -67.2 ps (with its 25 ps margin) at u_read_staging.kv_data[173] SI
    5_1 global route      1,966 s stopped with overflow after 40 rounds (GRT-0116)

The overflow after rounds 5, 10, 15, 20, 25 and 30 was 1,220, 619, 62, 39,
33 and 36 tracks, and 43 at the end::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M2      2141970    602526   28.13%      2 / 0 /  8
    M4      2033058    550714   27.09%      3 / 0 / 22
    M5      1878596    194277   10.34%      0 / 2 /  4
    M6      1452583    280878   19.34%      1 / 0 /  8
    M7      1463302     41004    2.80%      0 / 1 /  1
    Total   11668484   2173818  18.63%      6 / 3 / 43

Every overflowing gcell but one lay in the north band over partition 0's
west end, x 200 to 210 um and y 180 to 200 um, the corner that the track
budget of run T8 had found fullest. The overflow at the south band's east
end and over the partitions, T22's two causes, was gone. On the clock tree
database, x 180 to 212 um of the north band held about 1,160 unnamed gates,
420 hold buffers and 300 repair buffers. Of the gates, 468 connect to the
query broadcast's beat register (``u_query_bcast.beat_data``) and others
to its source register, 198 to the merge unit's intake slots and about 50
to 60 to each partition's data pipe. The query broadcast was in no fence:
its 256-bit beat register and the 4:1 word select that follows it stood
over partition 0, fed by the 256 ``row_data`` nets from the query intake in
the control end, so that those nets and the select's gates crowded the cut
at partition 0's west edge. The broadcast now joins the merge fence with
the query intake, and only its band chain (``u_query_bcast.u_chain``), 71
bits wide, stays free (commit 14dfea9, run T24).

T24: make slice with the query broadcast fenced
-----------------------------------------------

``make slice NUM_CORES=12`` at commit 14dfea9, the top from synthesis.
Global routing ran at commit 98e3e24, which holds back 15% of each layer
instead of 18% (committed while the clock tree stage ran, after probe w5:
T23's clock tree database, routed again at 15%, had no overflow left after
round 30, where at 18% it had kept 43 tracks).

::

    stage                 time    result
    3_3 global place              overflow 0.0999 at iteration 1,201, HPWL 9.10e5 um
    3_4 resize                    8,927 buffers inserted in 2,213 nets; 221 cells moved to the bands
    3_5 detail place              worst slack -6.3 ps, TNS -33.3 ps (flow mode, SS)
    4_1 clock tree        842 s   141 trunk delay buffers; 501 of 1,936 leaves delayed by 1,371
                                  buffers; 134 hold buffers (T23: 2,263), hold left -39.5 ps
                                  (with its 25 ps margin) at the merge intake's slot registers
    5_1 global route      327 s   no overflow (40 rounds allowed)

So the make rebuild's global route converged for the first time. The
clock balance that follows it (``flow/attn_slice/pre_grt.tcl``) then
stopped the tool: its first ``insert_buffer`` ended in a floating-point
exception in the legalizer (``dpl::Opendp::pointOffMacro``, signal 8),
which holds no rows in this step until it has run once. The balance now
runs the legalizer once first (commit 98e4d25). In the next call the
balance stopped after one buffer on a Tcl error (``FLW-0985``): the
resizer had renamed the buffer, and the lookup by name found nothing. The
buffer is now found as the driver of the leaf's input.

The second call resumed from stage 5: the stamps of stages 1 to 4 were
recorded (``flow/stamps.sh attn_slice --record``) after the first call
stopped in stage 5. Those stages had run in that make call from the
committed files of 14dfea9, and the later commits change only
``flow/attn_slice/pre_grt.tcl``, an input of stage 5, so the content stamps
of stages 1 to 4 describe their results. The third call (T24c, commit
aa20fa6) found the same stamps valid, but ORFS rebuilt the top from its
synthesis database (``1_synth.odb``) on: the check dates the kept results
to the second in which it runs, and the partition's views, rewritten by
``flow/views.sh`` just before in that same second, were newer. The check
now dates them one second ahead (commit f462241). So T24c's results are
those of one make call from ``1_synth`` to the end, on the netlist that
the first call synthesized from the same stage 1 inputs.

T24c: the make call that routes
-------------------------------

``make slice NUM_CORES=12`` at commit aa20fa6, from the synthesis database
on (see above). Its placement and clock tree repeat T24's to the figure:
global placement ended at iteration 1,201 with HPWL 9.104512e5 um in both,
the placement repair inserted 8,927 buffers in both, detailed placement
ended at -6.25 ps (TNS -33.29 ps) in both, and the clock tree stage
inserted 134 hold buffers in both, so the top's flow repeats itself at 12
threads as well.

::

    stage                 time    result
    3_3 global place      503 s   overflow 0.0999 at iteration 1,201, HPWL 9.10e5 um (1 thread)
    3_4 resize            80 s    8,927 buffers in 2,213 nets; 221 cells moved to the bands
    3_5 detail place      304 s   -6.25 ps, TNS -33.3 ps (flow mode, SS)
    4_1 clock tree        976 s   top registers 797.8 ps, partition registers 801.9 ps after
                                  7 root delay buffers; 134 hold buffers, hold left -39.5 ps
                                  (25 ps margin) at the merge intake's slot registers
    5_1 global route      366 s   no overflow after 17 rounds

The clock balance on the global route ran to its end for the first time::

    clock balance: top registers at the global route from 700.5 to 933.2 ps,
                   1% 800.1, median 824.5, 99% 923.9, 1939 leaves, target 831.9 ps
    pass 1, 664 delay buffers; 1% 815.4, median 836.2, 99% 923.9, mean 840.6 ps
    pass 2, 41 delay buffers;  1% 817.3, median 836.6, 99% 923.9, mean 841.1 ps

The earliest register (700.5 ps) is not on a leaf buffer and stays. The
stock repair on the global route's parasitics then left setup at -138 ps
in flow mode at ``g_partition[3].u_partition/scan_in[4]``, a scan hop that
the flow times at the functional period (shift runs at 10 ns, and
``scan_en`` is held low in the functional modes), and found 1,593
endpoints with hold misses, nearly all scan inputs of the merge intake
slots and the read staging registers. The hold repair ended at +17.1 ps
worst (RSZ-0064: not every endpoint within the flow's 25 ps margin), and
the incremental routes after each repair left no overflow. The stage took
65 minutes, 41 of them in that repair. Detailed routing started at 22:05
(12 threads, 36 GB at its peak) and ended with no violation after nine
passes in 71 minutes: 43,924, 8,675, 6,740, 614, 137, 57, 28, 28 and 0
(T16: 44,136 after the first). So the make rebuild of the top reaches a
detailed route with no violation, from a global route with no overflow and
without an iteration cap stopping it.

T24c sign-off
-------------

``make signoff-slice SIGNOFF_J=10 NUM_CORES=12`` on T24c's database; make
rebuilt nothing (every stamp held) and ran ``signoff run
signoff/attn_slice.toml -j 10``. Excerpts of its log::

    FAIL  structure    6 of 7 items passed
            fail undriven: 1 undriven nets and pins not listed under [[allow]] what = "undriven": clone_1__107573_.CLK
    FAIL  crossings    12 of 15 items passed
            fail clocked/func: 7 registers whose clock pin can switch and takes no clock of the SDC:
                 u_read_staging.drain_beat[3][0] ... (also capture and bist)
    FAIL  gatesim      10 of 18 items passed
            fail final/test=workload: ... query 0 result dim 0: expected 3e26, got bd04 (and every other final-netlist test)
    OPEN  ir           0 of 1 items passed
            error run: the workload test=workload fails on the final netlist
    FAIL  equiv        5 of 6 items passed
            fail clocks: 7 of 16188 registers' clocks and edges differ from the synthesised netlist:
                 u_read_staging.drain_beat[3][0] ...
    OPEN  electrical   1 of 25 items passed
            fail slew/func/SS: 403 pins over; worst _061072_/Y 0.457 ns (at most 0.32)
            fail capacitance/func/SS: 1 pins over; worst _073338_/Y 23.84 fF (at most 23.04)
            fail slew/func/TT: 9 pins over; worst u_read_staging.g_entry[3].g_half[0].u_gate.gate/SE 0.37 ns
    OPEN  slack        75 of 84 items passed
            fail setup/func/SS: -0.07698 ns, u_merge_unit.g_intake[1].u_intake.write_request to
                 u_merge_unit.u_store.macro/wd_in[201]; 112 of 33809 endpoints miss, by 3.516 ns in all
            fail hold/func/FF: -0.005958 ns, u_merge_unit.u_element.write_data[3] to
                 u_merge_unit.u_store.macro/wd_in[3]; 2 of 33694 endpoints miss
            fail hold/shift/SS: -0.084922 ns, u_tap_ctrl.cross_req to u_core_regs.tap_req_sync.meta/D;
                 3 of 33861 endpoints miss (and at TT, FF and in capture)
    PASS  lvs          7 of 7 items passed
    PASS  grid, placement, macros, parasitics, corners, size, bench, design, coverage, mutants

The four failures in structure, crossings, gatesim and equiv have one
cause, read on the final database: the timing repair on the global route
cloned the read staging's clock gate ``_107573_`` (``CloneMove``; the repair
reported 13 clones) and connected the clone's ENA, SE and GCLK but not its
CLK pin. The clone drives the seven ``drain_beat`` registers of partition
3's entry, which then have no clock, so the final netlist computes wrong
results, and the IR check, which takes its activity from the workload on
that netlist, could not run. Gate cloning is now left out of the repair at
global routing (commit ece324c); no run has yet used that change. (Record
T25 corrects the place: the clone was made by the setup repair after the
clock tree, and T25, which left cloning out at the global route only, has
it too.)

Against T16's sign-off, timing moved a long way: setup from -362 ps on 16
endpoints to -77 ps on 112 (the merge intake's write request into the
partial store's write data), hold in the functional modes from -171 ps on
1,163 endpoints to -6 ps on 2, and the shift and capture hold misses are
the core synchronizers' first stages (-85 ps at SS on 3 endpoints) that
flat timing had shown on T16. Slew at SS is over on 403 pins (T16: 610,
worst 1.43 ns, now 0.457 ns).

The run ended after 49 minutes (drc alone 48 minutes from the start)::

    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    OPEN  clocks       28 of 32 items passed
            fail slew/func/TT: 116.3 ps (at most 60), u_read_staging.kv_data[390]$_DFFE_PP_/CLK; 12 of 16207 pins over
    FAIL  sdc          44 of 45 items passed
            fail pending/*: nothing fails under the pending row attn_slice:sdc: remove the row
    FAIL  constrained  24 of 33 items passed   (the seven unclocked registers and their 28 endpoints)
    FAIL  rtl          4 of 6 items passed     (the same seven clocks; 10 registers undecided)
    ERROR power        0 of 1 items passed     (the workload fails on the final netlist)
    SIGNOFF FAIL attn_slice (not signed off): 16 passed; failed: gatesim, equiv, rtl, structure,
      crossings, power, sdc, constrained; open: ir, slack, clocks, electrical, levels, record;
      not applicable: frozen, antenna, rebuilt, faults

So the core_clk port registers now meet the port skew bar (T16: 63 ps
against 55.6), which the clock balance on the global route was written
for, and the test-mode port budgets pass: the sdc check's only failure is
the pending row that no longer has anything to hold, which is removed.
The rows for slack, electrical and clocks now give T24c's figures. IR and
power could not be measured, since both take the workload's activity on
the final netlist.

Not judged
----------

* The flow's own final report (``6_report``) gave a static drop of 2.86% on
  VDD and 3.58% on VSS at 0.63 V and 117 mW. It feeds the grid by the flow's
  own default sources, not by the bump table, and uses the flow's default
  activity, so it is not comparable with sign-off's figure; why it is this
  high was not looked into.
* The congestion reports of T23's later rounds (``congestion-20.rpt`` to
  ``congestion-40.rpt``) stayed in the reports folder beside T24c's, since the
  stamps check removes only stage-named results and logs.
