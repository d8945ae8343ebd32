T27: the top rebuilt from the floorplan with the VSS straps, gain-built trees and the test modes' hold
======================================================================================================

Run T26b's sign-off (release 1.0) left the top open on ir, slack, clocks,
electrical, levels and record. This record gives what was read on T26b's
databases, the changes made for one rebuild from the floorplan, and the
rebuild (T27) with its sign-off. Logs are kept outside the repository; the
excerpts are from the stage logs and the analysis sessions named below,
which ran ``flow/orfs.sh attn_slice run`` on copies of T26b's databases.

What T26b's databases showed
----------------------------

**Half the VSS straps were missing.** The IR check stopped on VSS with
``power.sources: ['M9', 11.58, 73.76] lies on no wire of VSS``. T26b's DEF
has 133 VDD and 67 VSS strap pieces on M9 (32 and 17 on M8): the VSS
straps of the sets at 10.5 and 23.0 um (x = 11.58 and 24.08 um in each
25 um) are not there, while their VDD straps are. pdngen alone on the
floorplan database (``2_3_floorplan_tapcell.odb``, the project's
``pdn.tcl``) gives the same count and no message. With the sets at 11.25
and 23.75 um (6.25 um apart, so each set's VSS strap stands 2.25 um from
the VDD strap of the set before instead of 1.5 um) it gives 133 and 133 on
M9 and 32 and 33 on M8. The bump list (``flow/bumps.py``) places feed
points on every strap of a net under a pad, so it follows the new offsets;
each VDD pad still covers two VDD straps and each VSS pad three.

**The VDD drop sits at the partitions' nodes.** In T26b's VDD map the lowest
voltages are at the four partitions' instance nodes (0.67895 V at partition
3, 0.67916 V at 2, 0.68296 V at 0, 0.68547 V at 1, against 0.7 V), while
the worst standard cell is at 0.69233 V (1.1%) and the block table's SRAM at
0.69327 V. That drop is where sign-off puts each partition's own power into
the top's grid; the top's mesh itself stays near 1%.

**Slew at SS comes from weak drivers on long routed wires.** Of the 468
pins over 320 ps, 114 nets' drivers were read: 69 are scan flops (SDFHx1,
which the flow may not resize) with 40 to 124 um between their pins, 23 are
the clock tree step's hold buffers (HB4xp67), and 152 of the 468 pins are
register pins in the merge intakes. The worst, ``hold55057/Y``, has 7.6 fF of wire in the
placement estimate and 20.4 fF in the extraction (0.209 ns against
0.519 ns). On 376 nets sampled from the routed database the extraction has
1.3 times the estimate's wire capacitance (972 against 747 fF; median 1.13,
90th percentile 1.54). With the placement estimate on T26b's global route
database, 15 pins are over 300 ps, 1,486 over 250 ps and 4,666 over 200 ps.

**Hold in shift and capture is at the crossings into core_clk.** With
``test_mode`` set to 1 in the flow's own view of T26b's global route
database (placement estimate), 152 register inputs have hold slack under
50 ps that they do not have with it at 0; 76 are under 30 ps and 3 under 0:
``u_core_regs.tap_req_sync.meta`` (-68.0 ps), ``u_core_regs.ahb_req_sync
.meta`` (-66.7 ps) and ``u_core_regs.bist_start`` (-16.4 ps). Sign-off had
-86.3 ps at the first. tdo's output hold in shift and capture (-2.9 ps at
SS) is timed against core_clk's mean arrival at the core registers there and
against tck in the flow's constraints, so no repair saw it.

**Record T26's own reads at the global route left out the wires.** They
loaded ``5_1_grt.odb`` from disk and called ``estimate_parasitics
-global_routing``, but a database read from disk carries no global routes,
and on T26b's global route database that estimate gives no wire capacitance
at all (``net55040``: 0 fF, against 7.6 fF in the placement estimate and
20.4 fF in the extraction), even after ``read_guides``. T26's -130 ps and
GT1's -67.85 ps setup and +3.2 ps and +12.7 ps hold were therefore read
without wire load and compare only with each other. This record judges T27
by sign-off alone.

Changes for T27
---------------

Commit 7d09a26:

* ``flow/attn_slice/pdn.tcl``: M8 and M9 strap sets at 5.0, 11.25, 17.5
  and 23.75 um; ``flow/bumps.py`` and ``signoff/attn_slice.bumps.toml``
  with them.
* ``flow/attn_slice/post_place.tcl``: gate cloning off in the placement
  repair (the unclocked clone of T23 to T26b came from there), and the
  high-fanout trees built again by gain (``flow/attn_slice/gain_trees.tcl``,
  trial GT1 of record T26).
* ``flow/attn_slice/pre_grt.tcl``, at the global route:

  - a leaf buffer with a clock pin more than 60 um away gets a BUFx4 at the
    centre of its far pins, before the clock balance (on T26b's global route
    database: 8 such leaves, the farthest pin 111 um away);
  - the repair aims at 240 ps of slew (``SLEW_MARGIN`` 20);
  - after the stock repair, with ``test_mode`` at 1 for the step, every
    register input under 30 ps of hold that is not so with ``test_mode`` at
    0 gets BUFx2 at its input one at a time until it reaches 30 ps (on
    T26b's database: 76 inputs, the synchronizers with 7 and 8 buffers);
  - two BUFx2 between the TAP's tdo register and its port.

T27: make slice from the floorplan
----------------------------------

``make slice NUM_CORES=12`` at commit 7d09a26, from the floorplan (the
stamps found stage 2's ``pdn.tcl`` changed).

* Floorplan and power grid, 125 s. pdngen gives 133 VSS and 133 VDD strap
  pieces on M9.
* Placement, 1,321 s. No clones in the repair (the 3_5 log has no
  ``RSZ-0049``). The gain step found 46 nets with at least 64 loads and six
  buffers in a row (1,400 buffers) and built them again, for example
  ``_070491_/Y 201 loads, 11 buffers 10 deep before, 11 buffers 3 deep
  after`` (the merge intake's write request). Setup after the placement
  repair -15.0 ps, TNS -87 ps (flow mode), as GT1's -14.9 ps.
* Clock tree, 970 s. The hold repair put in 16,038 hold buffers (T26: 135)
  and ended at -36.5 ps on ``u_read_staging.kv_data[500]`` SI; the setup
  repair after it ended at -114.4 ps on a partition's chain input (flow
  mode).
* Global route, 6,539 s: no overflow after 17 extra rounds (9 min). Eight
  far clock pins' leaves got a buffer, the balance 717 and 52 delay buffers
  (top registers from 735.9 to 986.3 ps, mean 840.7 ps). The repair at
  240 ps put in 1,590 buffers on 852 nets (1,324 s). The timing repair
  ended at -143.1 ps in the flow mode on ``g_partition[3].u_partition/
  scan_in[4]`` (a chain input, held constant or timed at 10 ns in the
  sign-off modes), and its hold repair put in 3,144 hold buffers (3,574 s
  for both). The test mode step then put 114 BUFx2 at 61 inputs, among them
  ``u_core_regs.tap_req_sync.meta`` from -68.0 to +40.7 ps (8 buffers),
  ``ahb_req_sync.meta`` from -60.2 to +35.6 ps (6) and ``bist_start`` from
  -18.7 to +37.9 ps (5), and two buffers went before tdo.
* Detailed route, 5,897 s at 12 threads (a CI run shared three cores for
  its first 40 minutes), 36.3 GB: 0 violations after ten passes (51,369,
  12,237, 9,822, 905, 168, 60, 5, 3, 3 and 0).

T27 sign-off
------------

``signoff run signoff/attn_slice.toml -j 8 --out build/so/attn_slice
--record`` on T27 with P11's partition, 4,258 s: SIGNOFF FAIL with 24
checks passed (routing, DRC on 353 windows, LVS, equiv, structure,
crossings, gatesim, power, sdc, constrained and exceptions among them).
The one failed item was the pending row for the top's missing record
figures: the run wrote those 16 figures to ``runs/signoff.csv``, so nothing
failed under the row any more, and the row is removed. Open: ir, slack,
clocks, electrical and levels.

.. list-table::
   :header-rows: 1

   * - item
     - T26b (release 1.0)
     - T27
   * - setup, func, SS
     - -181.7 ps, 156 endpoints, TNS -8.96 ns
     - -156.1 ps, 359 endpoints, TNS -26.05 ns
   * - setup, bist, SS
     - -56.5 ps
     - -156.1 ps, 312 endpoints
   * - hold, func, SS
     - -61.9 ps (scan hops behind the clone)
     - passes
   * - hold, shift and capture, SS
     - -86.3 ps (core synchronizers)
     - passes
   * - hold, every mode, FF
     - -47.0 ps (func)
     - -4.8 ps, 7 endpoints
   * - tdo output hold, shift, SS
     - -2.9 ps
     - passes
   * - slew over 0.32 ns, SS / TT / FF
     - 468 / 13 / 9 pins
     - 278 / 193 / 213 pins
   * - clock slew at TT
     - 110.0 ps, 16 pins
     - 67.1 ps, 1 pin
   * - IR, VDD / VSS
     - 3.01% / error (source on no wire)
     - 3.02% / 2.88%

The worst setup path now starts at ``u_read_staging.read_sel[0]`` and ends
at ``u_read_staging.kv_data[37]`` D: the read staging's word select, a net
of 1,028 loads that the gain step rebuilt, drives the staged K/V words'
input muxes. The merge intake's write request is off the worst list. The
miss covers more endpoints than T26b's (359 against 156). The repair at the
global route reported only the flow mode's worst, -143.1 ps on a chain input
that sign-off does not time at 1.111 ns, and the functional paths were not
read apart before the detailed route.

Hold is the clearest gain. The functional miss behind the clone is gone
with the clone, and the test mode step cleared the core synchronizers
(-86.3 ps) and ``bist_start`` in shift and capture and tdo's output hold.
The last 4.8 ps at FF is on seven paths from the scheduler's chain stage
into partition 2's ``split_blocks`` port; flat timing puts them at -16.2 ps
on the partition's own registers behind that port.

The slew count fell at SS but rose at TT and FF, where the worst pins are
combinational inputs (``_090347_/A1`` at 0.421 ns at TT); this was not
traced further. The VSS drop is measured for the first time on this grid.
Both rails peak at one node per partition, where sign-off puts that
partition's own 63.5 mW into the top's grid; from sign-off's voltage files
the top's own cells and SRAMs see at most 8.35 mV (1.19%, VDD, a repair
buffer at 575.5, 15.9 um) and 7.45 mV (1.06%, VSS).

The project's own checks on T27 with P11: scan shift 16 of 16 chains (31,908
flops, longest 1,995), the four-state run passes, gate-level BIST passes all
31 macros in 5,363 cycles, flat IR 3.80% VDD and 3.67% VSS (FAIL against
2.4%), and flat timing as in the pending list. The hand-off views were
written by running the commands of ``make slice-handoff`` one by one
(``make slice-handoff`` itself first rewrites the partition's views, which
were in use by the sign-off run); the own abstract check fails pins on 154
west-edge ports of the top, as on the partition's 19.
