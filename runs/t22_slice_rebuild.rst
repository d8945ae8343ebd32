T22: both levels rebuilt by make on a new machine
=================================================

The machine was replaced, with an empty build folder. ``make slice
NUM_CORES=8`` at commit 16a90c6 (the flow of record T21 and the SDC change
for ``scan_out``) rebuilt the partition (run P11) and then the top (run
T22) from the committed files. Log of the make call: kept outside the
repository; the excerpts below are from the stage logs in the build folder.

P11: the partition
------------------

Synthesis to GDS took 70 minutes (detailed routing 37 minutes). The
abstract and the three Liberty views came out byte-equal to those of the
replaced machine (run P10)::

    6a88993e10f367d16b8f4325375a64dca614344f  attn_partition.lef
    d1653c0ac7903ba0dc53bf95c852b9bacb45563b  attn_partition_fast.lib
    34c4afd629b75e8da2de371d0d0889e3dc832f56  attn_partition_slow.lib
    c4aa86088ad0a4a7ea262b5467566cf9e798e220  attn_partition_typical.lib

so the partition's flow repeats itself across machines at 8 threads. The
GDS differs in its hash only (it carries the time it was written).
``signoff run signoff/attn_partition.toml -j 3`` on it (41 minutes)::

    OPEN  mutants      1 of 2 items passed, 2406 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
    SIGNOFF OPEN attn_partition (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +20.8 ps (SS), hold +10.1 ps (FF), port skew 48.1 ps, IR 0.79%
(5.5 mV), 63.5 mW, as in P10. ``make scan-sim-partition`` and ``make
xcheck-partition`` on its final database: SCAN PASS and XCHECK PASS.

T22: the top
------------

::

    stage                 time    result
    3_3 global place      514 s   overflow 0.0997 at iteration 1,156, HPWL 1.081e6 um (1 thread)
    3_4 resize            91 s    9,282 buffers inserted in 2,601 nets, 1,019 cells resized
    3_5 detail place      419 s   worst slack -6.8 ps, TNS -23.7 ps (flow mode, SS)
    4_1 clock tree        1,211 s trunk of 26 buffers and 20 taps; 584 of 1,948 leaves
                                  delayed by 1,377 buffers to the mean of 728.8 ps;
                                  top registers 709.2 to 902.2 ps; hold repair left
                                  -86.5 ps at u_read_staging.kv_data[168] SI
    5_1 global route      stopped after 28 minutes with overflow

Global placement converged as in T21, and the ``scan_out`` multicycle took
the -570 ps port path of T21 out: placement ended 6.8 ps short.

Global routing did not converge. After 15 rounds its congestion report
listed 11,129 overflowing gcells (16,430 tracks over: 9,823 horizontal,
1,306 vertical gcells); the router then took the double-spacing rule off
the trunk net ``clktrunk_south_east_1_net`` (``GRT-0273``) and began again,
and five rounds later 13,190 gcells overflowed. The run was stopped. The
overflow, in tracks per 50 x 25 um area (round 1, iteration 10; y is the
lower edge)::

    y\x   150   200   250   300   350   400   450   500   550   600   650
    125     0    88    44     6    87    88    88    71    88    88    28
    100    60   264   220   150   261   264   264   145   176   176    56
     50    30   176   132    66     0     0     0    68    88    88    28
     25     0    78    39   111    12     0     0     0    36  3353   992
      0     0     0     0     0     0     0     0     0     0  6833  1273

Two causes were read from the report and the placed database:

* The south band's east end. The fetch fence (x 347 to 667 um, the south
  band's 27 um) is full: its rows hold 0.4 to 0.5 of cell area all along.
  At its east end the read staging meets the word pipes of KV lanes 2 and
  3, which gather at the mouth of the channel between partitions 2 and 3
  (x 640 to 680 um), and the horizontal tracks there overflow by 8,100.
  Among the cells in x 580 to 700 um of the band are 442 repair buffers,
  1,523 read staging cells, 226 input buffers and 242 lane cells.
* Nets over the partitions. 2,040 gcells over partitions 0 to 2
  (y 100 to 150 um) carry one net each where no track is free. Each such
  net joins two repair buffers that the placement repair (3_4) put in two
  channels, for example ``wire35443`` at (343.4, 123.4) and ``wire35444`` at
  (505.5, 121.5), so the net between them crosses partition 1. With the
  resizer's buffers kept virtual during global placement, the 9,282
  buffers of 3_4 are placed on the straight Steiner lines over the
  partitions and then legalized into the channels; in T14 to T16 the
  placer itself spread the buffers that it kept.

Placement variants judged at global routing
-------------------------------------------

Each variant ran stage 3 again from T22's floorplan (or from stage 2 where
the floorplan changed) at 4 threads, with global placement at one thread,
and was then routed globally without a clock tree and without repair
(``SKIP_INCREMENTAL_REPAIR=1``), to read the congestion alone.

.. list-table::
   :header-rows: 1

   * - variant
     - change against T22
     - why
     - result
   * - va
     - fetch fence 480 um wide instead of 320
     - the fence's rows were full, and a wider fence lets the read staging
       spread along the band
     - global placement diverged (``GPL-0307`` at iteration 640, overflow
       0.35); no placement
   * - vd
     - as va, with the resizer's buffers kept
     - both causes at once
     - diverged the same way (iteration 600)
   * - vc
     - the resizer's buffers kept during global placement
       (``GPL_KEEP_OVERFLOW=1.0``); the tail latch hook now takes the
       buffers that the placer put on a latch's output along with it
     - the placer spreads the buffers that it keeps, where the repair
       after it leaves them on lines over the partitions
     - converged (overflow 0.100 at iteration 1,294, HPWL 1.647e6 um, the
       same in two runs); placement -452 ps at ``axi_rready``, whose output
       buffer drives a 496 fF port wire; global routing far worse: 61,613
       tracks over in round 1's fifth iteration (T22: 17,670 in its
       second round), 17,082 of the 20,000 reported gcells with no free
       track, across every channel mouth and over partitions 0 and 1.
       Stopped.
   * - vt16a, vt16b
     - T16's global placement settings (buffers kept, routability mode on,
       stock step bound), at one thread without address randomization, twice
     - T14 and T16 routed with no overflow from placements of these
       settings
     - the two runs gave the same iterations (overflow 0.193 and HPWL
       1.179e6 um at iteration 922 in both); after the routability mode's
       revert (``GPL-0089``) both diverged and stopped at iteration 3,890
       (``GPL-0305``, step length not a number, HPWL 1.5e7 um). No placement
   * - vl
     - KV lanes 0 and 1 fenced into the south band under partition 0, lanes
       2 and 3 under partition 3 (420 cells each), from a copy of the
       floorplan script
     - the lanes' word pipes crowd the channel mouths at the ends of the
       full fetch fence, while the band beside them is empty
     - global placement without pins (3_1) diverged (``GPL-0305``); no
       placement

What stands
-----------

Placements that differ in their causes were judged at global routing or
failed before it: T22's converged placement
(overflow at the south band's east end and on nets over the partitions),
vc with the kept buffers spread by the placer (four times the overflow),
T16's own settings, which now diverge for good where T14 and T16 owed
their placements to the placer's revert, and two fence changes, under which global
placement diverged (va) or even the placement without pins did (vl). ``make slice`` therefore gives no
routed top at this commit, and run T16's database, finished in a variant
of its own, is still the only routed top. The configuration keeps T22's
placement settings, which converge and repeat; the tail latch hook keeps
vc's change, which does nothing while no buffers are kept.

The causes point at the floorplan more than at the placer's settings: the
fetch fence holds the read staging at the band's full width, the KV lanes
2 and 3 meet it at one channel mouth, and the repair after placement puts
buffers of nets that cross a partition into the channels. Not yet tried:
repair of the nets over the partitions on the global route's parasitics
instead of at 3_4, and a band budget per cut for the south band at its
east end, taken from a global route (``make track-budget``; on T22's
placement the pin boxes of 785 nets cross the cut at partition 2's east
edge, 0.51 of the band's free horizontal tracks, against 507 in T8's
guides).

Weaknesses seen on the way
--------------------------

* The global router's congestion report lists at most 10,000 gcells per
  direction; T22's horizontal count (9,823, then 10,000) and vc's reached
  that cap, so the totals above are lower bounds.
* Port buffers stand far from their pins: on T22's placement 650 of the
  1,114 input and output buffers that drive or load a port lie more than
  50 um (in x plus y) from their pin, 668 um for ``scan_out[2]``'s
  (excluding power nets; a script read on the placed database, not kept).
  On vc's placement ``axi_rready``'s output buffer drives a 496 fF port wire.
  Nothing in the flow holds them at their pins.
* A hold repair under the shift and capture constraints at global routing
  was written for the shift hold miss of flat timing (33 ps at the core
  synchronizers) and left out before T22: it reads the SDC of another
  mode on top of the loaded one, and the stage then writes the merged
  constraints into its SDC for the later stages, which no run has checked.
* The clock balance ahead of the repair at global routing
  (``flow/attn_slice/pre_grt.tcl``) logs an error of its own as
  ``FLW-0985`` and lets the stock repair go on, so a balance that stops
  halfway leaves the buffers it has inserted, and only that warning in the
  stage log shows it. No run has yet reached that stage with it.
