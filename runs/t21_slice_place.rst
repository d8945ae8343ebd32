T21: a top placement that converges and repeats
===============================================

Runs T17 and T20 left the make rebuild of the top without a usable
placement: one rebuild spread the merge unit's table cone, one diverged.
This record gives what was run to find the cause, the placement settings
that came of it, the causes of run T16's sign-off misses with their fixes,
and run T21, the top rebuilt by ``make slice NUM_CORES=8`` with them.

The machine that ran these was replaced while T21 was building its clock
tree. Its build folder and logs went with it; the figures below are the
ones written down from the logs while the runs went on. Variants dA to dL
ran stage 3 alone from T21's floorplan in variants of their own.

Global placement without pins (3_1)
-----------------------------------

Record T17 concluded from the flow's database hash that 3_1 does not repeat
itself. Three further runs of 3_1 on byte-equal inputs gave three hashes
again (dA at 1 thread ``c94f38...``, dB at 1 thread ``7a7c64...``, dC at 8
threads ``f4b944...``), but a full dump of each database (every instance's
name, master, location, orientation and status, and every net's pins) was
equal in all three. The hash differs for reasons other than the placement,
and T17's conclusion was wrong for 3_1.

Global placement (3_3) with the stock settings
----------------------------------------------

With the settings of T14 to T20 (timing-driven with the resizer's buffers
kept, routability-driven, step coefficient at its default), two 1-thread
runs (dA, dB) agreed up to iteration 720 and then parted; both diverged
(HPWL 1.18e7 um). dC at 8 threads diverged too: the placer reverted to its
snapshot at iteration 1,025 (``GPL-0324``) at an overflow of 0.193, and the
design area grew by 33% from the kept buffers. T14's own log, read again,
shows the same revert at iteration 925 (overflow 0.195, area +30.6%). T14
and T17 therefore owed their placements to the revert, not to convergence,
and a rebuild could not be relied on to repeat them.

Placement settings tried
------------------------

.. list-table::
   :header-rows: 1

   * - variant
     - change against the stock settings
     - result
   * - dE, dF
     - timing reweights virtual (``GPL_KEEP_OVERFLOW=0``, no buffers kept), 1 thread, address space randomization off
     - identical to each other; diverged after the routability mode's last revert (``GPL-0089``) near iteration 1,100: HPWL 8.5e5, then 2.28e6, then 6.2e6 um
   * - dG
     - as dE, 8 threads, randomization on
     - HPWL at iteration 1,200 equal to dE's (4.285482e6 um); diverged the same way
   * - dH
     - virtual reweights, routability off, step coefficient 1.05
     - diverged near iteration 300
   * - dI
     - virtual reweights, routability target 1.25
     - diverged
   * - dJ
     - virtual reweights, step coefficient 1.02, routability on
     - too slow: overflow 0.48 at iteration 2,880, stopped
   * - dL
     - virtual reweights, target overflow 0.2
     - HPWL 2.58e6 um at iteration 1,147, diverging
   * - dK
     - virtual reweights, step coefficient 1.02, routability off
     - **converged**: overflow 0.0998 at iteration 1,165, HPWL 1.084e6 um, 8.4 minutes at 4 threads

The divergence came each time from a large step after a density or
routability revert; a smaller step (1.02) without the routability mode's
reverts converged, and the virtual reweights keep the netlist unchanged
during placement, so the run repeats at a fixed thread count. The top's
configuration now sets ``GPL_KEEP_OVERFLOW=0``, ``GPL_ROUTABILITY_DRIVEN=0``
and ``MAX_PLACE_STEP_COEF=1.02``, runs global placement at one thread
(``flow/gpl_threads.tcl``), and ``flow/orfs.sh`` runs the flow with address
space randomization off (``setarch -R``; it warns where that is refused).
Routability is judged at global routing instead, as before.

Only iterations up to about 1,200 of 3_3 were compared between runs (dE
against dF, dG against dE); whether the later stages repeat themselves is
not yet tested.

Causes of run T16's sign-off misses
-----------------------------------

Read from T16's sign-off reports and database:

* Setup -362 ps on 16 scan inputs: the half-period hop from
  ``scan_lockup_tail_12``, fixed in the north band at x 673 um, to
  ``u_merge_unit.u_element.issue_gap`` SI at x 132 um, through five
  repeaters (597 ps). The scan script now places each tail lockup latch at
  its segment's head, and a new hook after global placement
  (``flow/attn_slice/post_gpl.tcl``) moves each latch onto the cell that
  its output drives once that cell is placed. In T21 the latches moved by
  8 to 505 um.
* Hold -171 ps at FF into the merge intake: the capture branch's leaf
  buffer ``clkbuf_leaf_2_clktap_control_3_3_net`` at (175, 89.6) drives four
  clock gates spread up to (85, 125) (54 fF: 108 ps, and 145 ps through the
  gate at FF). The leaf balance after the tree works from the placement
  estimate, which misses the detours round macros and partitions.
* Port skew 63 ps: the read staging's input register leaf
  (``clkbuf_leaf_3_clktap_band_net_regs``, behind ``clkdelay_1415``) 63 ps
  early at SS.
* Data slew 1.43 ns: repair buffer ``place22252`` (BUFx3, x 180.6 um) drives
  ``u_query_bcast.u_chain.stage_data[1][*]`` at x 341.55 um, in the channel
  between partitions 0 and 1, and the route goes round partition 0.
* Clock slew: ``clkbuf_1_0__f__058755_`` at (624, 25) drives read select
  registers up to 100 um away.
* VDD drop: 10.6 mV at the pin of block-table bank 0, up to 8.2 mV in the
  standard cells round it (the regional mesh and the macro's connection).
  Not changed.

For the clock and hold items the repairs at global routing are now on
(``SKIP_INCREMENTAL_REPAIR=0``), and ahead of them a hook
(``flow/attn_slice/pre_grt.tcl``) sizes up clock leaf buffers whose
registers see more than 70 ps of slew and brings each early leaf of the
top's core_clk registers to the mean arrival on the global route's
parasitics with delay buffers at its input.

Run g16 tried the first form of that balance on T16's clock tree database:
global routing took 13 minutes with no overflow, the first pass added 895
buffers (59 removed) and the second 658, with the mean moving from 839 to
850 ps; then repair stopped on ``EST-0104`` (inconsistent parasitics state),
because the balance had changed nets by direct database calls inside an
incremental route. The balance now inserts its buffers through the
resizer (``insert_buffer``) against a fixed target, the mean before the
balance. Its test on the same database (g16b) had logged the arrivals at
global routing (top registers 785.6 to 978.8 ps, median 830.7 ps, 1,975
leaves, target 839.1 ps, no leaf buffer over the slew bar) when the machine
was replaced, so the insert_buffer form has not yet run to its end.

Run T21
-------

``make slice NUM_CORES=8`` with the partition's cached views (byte-equal
to those of P9) rebuilt the top from synthesis:

::

    3_3  1 thread, 534 s: overflow 0.0999 at iteration 1,162, HPWL 1.086e6 um
    3_4  89 s
    3_5  329 s: worst slack -570 ps, TNS -593 ps (flow mode, SS)

The worst path ran from ``g_lane[2].u_kv_lane.u_word.stage[0][1]`` through
``scan_out_gate_2`` and a BUFx24 to the ``scan_out[2]`` port, over a port
wire of about 3 pF with 1 ns of slew. ``scan_out`` is each chain's end AND
``scan_en``, constant in func, capture and bist and timed at 10 ns in
shift, but the flow mode gave it half a 900 MHz period. The top's SDC now
gives it in flow mode the nine extra cycles that ``scan_in`` has. T21 was
cut off in the clock tree stage by the machine's replacement; run T22
rebuilt both levels from scratch with these changes.
