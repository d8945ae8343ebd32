T16: the routed top and its sign-off run
========================================

T16's detailed route (record T17 to T20) reached no violations. We took it
into a variant of its own in main's build (``t16``), with the partition's
P8 views and GDS, and ran the remaining steps of the flow there (fill cells,
final report, GDS merge) with ORFS step targets, at 12 threads. Its clock
tree and placement are T14's and T15's, which were made against the
partition's P6 views; the abstract is the same. This is not a make
rebuild: the make rebuild of the same scripts (T17, T20) did not give a
usable placement.

The sign-off run was ``signoff run signoff/attn_slice.toml -D variant=t16 -j
10`` (51 minutes)::

    SIGNOFF FAIL attn_slice (not signed off): 18 passed; failed: equiv, rtl, routing, drc, lvs, sdc;
    open: ir, slack, clocks, electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults

Five of the six failures are pending rows that nothing fails under any more
(``fail pending/*: nothing fails under the pending row attn_slice:routing:
remove the row``): equivalence, the RTL comparison, routing, DRC and LVS all
pass on this database. The rows were removed.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - T8
     - T16
   * - detailed-route violations
     - 14,270
     - 0
   * - setup, func, SS
     - -249 ps, 559 endpoints
     - -362 ps, 16 endpoints (scan inputs behind the tail lockup latches)
   * - hold, FF
     - -207 ps (func), -1.04 ns (shift, ``ahb_hwdata``)
     - -171 ps in every mode, 1,163 endpoints (partition data pipes to the
       merge intake)
   * - setup, capture, SS
     - 
     - +17 ps
   * - core_clk port skew (limit 55.6 ps)
     - 177 ps, 772 of 1,303
     - 63 ps at SS, 66 ps at FF, 153 to 246 of 1,302
   * - fabric_clk and tck port skew
     - 
     - 107 ps (limit 111) and 47 ps (limit 2 ns), pass
   * - clock slew at TT (limit 60 ps)
     - 102 ps, 38 pins
     - 125 ps, 10 pins (read staging select registers)
   * - slew at SS (limit 320 ps)
     - 1.42 ns, 439 pins
     - 1.43 ns, 610 pins (query broadcast chain)
   * - IR, VDD and VSS (limit 1.4%)
     - 1.88% and 1.70%
     - 1.51% and 1.36%
   * - DRC, LVS, equiv, rtl
     - fail
     - pass
   * - mean clock arrival of core_clk, SS and FF
     - 
     - 779 ps and 476 ps
   * - power at the workload, TT
     - 
     - 45.6 mW (sign-off's figure; the partitions count only as far as their
       Liberty views state power)

The sign-off bench (14 items), gate-level simulation (18), coverage,
mutants (slice draw), crossings (15 items), structure, macros, power, grid,
goals, size and placement pass.

The hold misses
---------------

The worst hold path runs from ``g_partition[2].u_part_data_pipe.stage[2][29]``
to ``u_merge_unit.g_intake[2].u_intake.slot1[29]``. Its launch clock reaches
the pipe register at 436 ps at FF through the north spine's tap. The capture
clock goes down the control end's trunk, through clock gate ``_107640_``
(145 ps) and four delay buffers that the leaf balance added, and arrives at
700 ps. The leaf balance works from the placement estimate at SS; at FF on
the routed database the gated branch is 265 ps late. Hold repair did not see
this in the flow. The ECO stage (below) repairs it at the sign-off's own
parasitics.

The setup misses
----------------

All 16 endpoints are scan inputs (SI) of the merge unit's registers,
reached from the chains' tail lockup latches (``scan_lockup_tail_12/Q``).
Sign-off times SI in func as well, so these paths count although scan_en
is held at 0. Capture mode meets setup by 17 ps.

The sdc failure
---------------

In shift and capture the AHB and TAP port budgets were counted from the
fabric and TCK registers' own mean arrival through the test clock muxes
(since T10). Sign-off measures every budget from core_clk's mean::

    fail input_delay/shift: ahb_haddr[0], ahb_haddr[10], ahb_haddr[11] and 69 more: [-0.01333, 1.097] ns
         against the mean clock arrival at SS (min at most 0, max at least 1.11); tdi, tms: [0.008698,
         5.009] ns against the mean clock arrival at FF (min at most 0, max at least 5)

The trunk now brings those registers within 13 ps of core_clk's mean, so
the SDC counts them from it again. T8's 1.04 ns hold at ``ahb_hwdata`` came
from a tree that put them 700 ps off, which the trunk has removed.

ECO
---

``flow/eco.tcl`` on T16's final database with sign-off's SS and FF
parasitics reported before its reroute::

    [INFO RSZ-0046] Found 1726 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2326 hold buffers.
    worst slack max -147.26
    worst slack min 10.01

Its first try stopped in legalization on a fixed chain input gate that
repair had sized up (``DPL-0033``, ``_106082_`` AND2x2 to AND2x4, placed
FIXED beside partition 1). A second try with those cells dont_touch stopped
in repair_design, which cannot buffer a net with a dont_touch load
(``RSZ-3006``). Cells placed FIRM or FIXED that repair resizes are now set
PLACED ahead of legalization, and the third try legalized 2,753 cells
(largest move 72 um) and sent 32,453 nets back to routing, the changed
cells' own and their row neighbours'::

    [INFO FLW-0970] eco: 2764 cells changed, 32453 nets to route again

Its incremental global route was still working after 45 minutes (it had
dropped the trunk rule of one net for congestion, GRT-0273), and we stopped
it to land. No ECO database exists, and sign-off has judged none. The
neighbour rule (every net within 1 um of a changed cell) sends a tenth of
the design back to the router and needs narrowing before the next try.

Static IR drop
--------------

``make ir-maps`` and ``make flat-ir`` on the sign-off IR runs of T16 and P9
(0.70 V at the power virus; share is the drop times 1.25 over the 3%
limit)::

    level      rail  drop_mV  supply%  share%     x_um     y_um  nearest macro
    partition  VDD      5.49   0.785    32.7   150.80   140.83  u_pv.accumulators[1].u_acc.macro
    slice      VDD     10.58   1.512    63.0   168.88    22.27  u_block_table.g_bank[0].u_sram.macro
    flat       VDD     10.58   1.512    63.0   168.88    22.27  u_block_table.g_bank[0].u_sram.macro
    partition  VSS      5.52   0.788    32.8   150.80   140.83  u_pv.accumulators[1].u_acc.macro
    slice      VSS      9.50   1.357    56.5   168.88    65.90  u_block_table.g_bank[1].u_sram.macro
    flat       VSS      9.50   1.357    56.5   168.88    65.90  u_block_table.g_bank[1].u_sram.macro

Over the partitions the top adds at most 1.03 mV (VDD) to a partition's own
5.49 mV, so flat stays at the top's own peak beside the block table (flat
passes its 2.4%, the top misses its 1.4% on VDD). The maps are
``attn_slice_ir_vdd.png``, ``attn_slice_ir_vss.png``, ``flat_ir_vdd.png``
and ``flat_ir_vss.png`` (``flow/ir_maps.py``).

.. image:: flat_ir_vdd.png

Flat timing
-----------

``make flat-timing`` (both netlists, sign-off's SPEF of each level) fails
in all eight sessions on slack alone, with no unconstrained endpoint.
Setup and hold equal sign-off's in func, bist and capture. In shift the
worst hold is -33 ps at SS at the core synchronizers' first stages
(``u_core_regs.tap_req_sync.meta``), which the test clock muxes put on
core_clk. This run already used the SDC that counts the test-mode ports from
core_clk's mean.

Other own checks on T16 with P8
-------------------------------

* ``make xcheck-slice``: XCHECK PASS (70 s).
* ``make scan-sim-slice``: SCAN PASS, 16 chains, 31,908 flops, longest 1,995
  (472 s).
* ``make gate-bist``: GATE BIST PASS, ``mbist_cycles`` 5,363.

Not checked
-----------

* No make rebuild reproduces this database.
* The partition's GDS in the top is the P8 layout, but its file was merged
  again after run P9's sign-off, so the top's levels check did not take P9
  as having judged it.
