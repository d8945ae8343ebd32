P8: partition port registers and clock pins apart from their leaf
=================================================================

Run P7 left one check of the partition open. In clocks, the output register
``u_bist.bist_fail[2]`` arrived 63.1 ps after the mean clock arrival at SS
(limit 55.6 ps), and the clock pin of ``u_buffers.lane_err`` reached 80.5 ps of
slew at TT (limit 60 ps).

Cause
-----

We read both registers on the P7 tree database with the flow's own timing
(slow corner, placement estimate) and on the final database with the flow's
extraction. The table puts these beside the sign-off figures.

.. list-table::
   :header-rows: 1

   * - figure
     - tree stage
     - final, flow extraction (SS)
     - sign-off
   * - ``bist_fail[2]`` after the mean
     - 37.0 ps
     - 63.9 ps
     - 63.1 ps (SS)
   * - ``lane_err`` clock pin slew
     - 67.7 ps (SS)
     - 85.9 ps
     - 80.5 ps (TT)

``bist_fail[2]`` sits on the plain register tree behind
``clkbuf_leaf_36_core_clk_regs``, a leaf whose input already comes late and
whose own delay is 44 ps at the tree stage. Its offset was over half the
limit at the tree stage, but the P7 hook moved only clock gates. From the
tree stage to sign-off it grew by 26 ps, and 22 ps of that lies above the
leaf buffer.

``lane_err`` lies at the north edge, 83 um (Manhattan) from its leaf
``clkbuf_4_11_0_u_buffers.lane_clk``, which drives seven other lane
registers. Its slew at the tree stage was 68 ps at SS, and once
routed it grew by a quarter.

Fix
---

The partition's post-CTS hook (``flow/attn_partition/post_cts.tcl``) has a
second step after the clock gate moves. It runs on the whole register set by
query and names no instance.

* A port register more than half the limit (27.8 ps) from the mean, early
  or late, joins the nearest clock net of its own root (the register tree,
  or the branch of its clock gate) that brings it within a quarter of the
  limit of the mean. It joins a leaf net directly if that net is within
  25 um, or else gets a BUFx4 of its own beside it. A buffer whose register
  is still late is fed once from one level further up, never from a clock
  gate's output.
* A register whose clock pin slew is over 45 ps at the tree stage gets a
  buffer of its own beside it, fed from the input of its leaf buffer, so that
  it keeps its arrival. The P7 ratio of sign-off TT slew to the tree-stage
  figure (80.5 to 68 ps) puts 60 ps at about 50 ps here.

The hook's log in this run::

    [INFO FLW-0964] u_buffers.lane_valid$_SDFF_PN0_ (port register +30.0 ps from the mean) on clkbuf_near_0 beside it from clknet_leaf_1_core_clk, -9.5 ps from the mean, 6.4 um away
    [INFO FLW-0964] u_bist.bist_fail\[0\]$_SDFF_PN0_ (port register +31.7 ps from the mean) on clkbuf_near_1 beside it from delaynet_28_core_clk, -7.9 ps from the mean, 15.0 um away
    [INFO FLW-0964] u_bist.bist_fail\[2\]$_SDFF_PN0_ (port register +34.7 ps from the mean) on clkbuf_near_2 beside it from clknet_leaf_3_core_clk, -9.0 ps from the mean, 22.7 um away
    [INFO FLW-0964] u_buffers.lane_err$_DFF_P_ (clock pin slew 67.7 ps) on clkbuf_near_3 beside it from clknet_0_u_buffers.lane_clk, +27.6 ps from the mean, 83.2 um away
    [INFO FLW-0964] u_emitter.part_last$_SDFF_PN0_ (port register +36.9 ps from the mean) on clkbuf_near_4 beside it from delaynet_28_core_clk, -3.4 ps from the mean, 6.3 um away
    [INFO FLW-0963] rst_n$_DFF_P_ (port register +28.5 ps from the mean) moved to clknet_leaf_10_core_clk_regs, +13.4 ps from the mean, 2.2 um away
    [INFO FLW-0963] u_bist.bist_fail\[1\]$_SDFF_PN0_ (port register +30.6 ps from the mean) moved to clknet_near_1, -8.6 ps from the mean, 1.5 um away

Nineteen lane registers behind the lane clock gate stay between 27.9 and
36.4 ps after the mean at this stage with a warning, because no net of the
lane branch arrives within 13.9 ps of the mean. Run P7 had them at about
the same offsets (``lane_addr[2]`` at 34.8 ps), and they passed sign-off
there.

What changed at the tree stage (flow timing, SS, placement estimate):

.. list-table::
   :header-rows: 1

   * - figure
     - P7
     - P8
   * - ``bist_fail[2]`` from the mean
     - +37.0 ps
     - -11.3 ps
   * - worst port register from the mean
     - +37.0 ps (``bist_fail[2]``)
     - +35.1 ps (``lane_addr[2]``)
   * - ``lane_err`` clock pin slew
     - 67.7 ps
     - 15.1 ps

Results
-------

We rebuilt the partition with ``make partition partition-views`` (8 threads).
The stamps kept synthesis, floorplan and placement and reran it from the
clock tree stage. The tree stage needed 1,605 hold buffers, as in P7.
Detailed routing took 35 minutes (13,947, 1,994, 1,379, 52, 8, 8, 0
violations).

The checks ran as ``signoff run signoff/attn_partition.toml --only
slack,clocks,electrical,routing,drc,lvs,ir,equiv,rtl,structure,crossings,gatesim,parasitics,corners
-j 4`` (22 minutes)::

    FAIL  clocks       20 of 22 items passed
            fail pending/port_skew*: nothing fails under the pending row attn_partition:clocks:port_skew*: remove the row
            fail pending/slew*: nothing fails under the pending row attn_partition:clocks:slew*: remove the row
    figures: wire_length_um=2.4556e+05 period_ns=1.111 setup_slack_ns=0.020795 hold_slack_ns=0.010129
    SIGNOFF FAIL attn_partition (not signed off): 13 passed; failed: clocks; not run: ...

The report gives these clocks items for func (bist, shift and capture read
the same or less)::

    pass port_skew/func/SS/core_clk 0.048138 ns (at most 0.05555), u_score.tag[7]$_DFFE_PP_/CLK at 0.4495, mean 0.4013; 0 of 337 port registers over
    pass slew/func/TT 28.572 ps (at most 60), u_query.beat_addr[5]$_DFF_P_/CLK; 0 of 3936 pins over

Every port skew and slew item of clocks passed in all four modes. The check
failed only on its two pending rows, which are now removed. The other
thirteen checks passed. In the sign-off timing at SS, ``bist_fail[2]``
arrives 3.6 ps and ``lane_err`` 13.4 ps after the mean.

.. list-table::
   :header-rows: 1

   * - figure
     - P7
     - P8
   * - port skew at SS (limit 55.6 ps)
     - 63.1 ps, 1 of 337 over (``bist_fail[2]``)
     - 48.1 ps, none over (``u_score.tag[7]``)
   * - clock pin slew at TT (limit 60 ps)
     - 80.5 ps (``lane_err``)
     - 28.6 ps (``u_query.beat_addr[5]``)
   * - worst slew (limit 0.32 ns)
     - 0.235 ns
     - 0.227 ns
   * - setup, worst of every mode and corner
     - +18.5 ps
     - +20.8 ps
   * - hold, worst of every mode and corner
     - +7.4 ps
     - +10.1 ps
   * - DRC, LVS, routing
     - pass, 0 violations
     - pass, 0 violations

Full sign-off run
-----------------

``signoff run signoff/attn_partition.toml -j 8`` on the P8 build (24
minutes) ends with mutants as the only open item, every other check passed
or not applicable::

    SIGNOFF OPEN attn_partition (not signed off): 27 passed; open: mutants; not applicable: lock,
    frozen, antenna, rebuilt, levels, faults
    figures: ... power_mw=63.498 period_ns=1.111 setup_slack_ns=0.020795 hold_slack_ns=0.010129

Its ``record`` check held its figures within 2% of ``runs/signoff.csv``
(16 of 16), so the file is unchanged. Lock is not applicable only because
the run was made from a worktree outside the project's usual folder.

What failed or went unchecked
-----------------------------

* The LEF is byte for byte equal to run P6's (compared with the copy that
  the top's runs use). The Liberty views changed.
* The top was not rebuilt with the new views.
