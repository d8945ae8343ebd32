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
