P7: partition clock gates and slew margin
=========================================

Run P6 failed two physical items of its sign-off run. Port skew was 60.2 ps
against 55.6 ps at SS in func and bist, where the eight BIST element registers
(``u_bist.element_count``, ``element_ops``, ``element_checker``,
``element_down``) arrived 60 ps after the mean clock arrival. Slew was
0.341 ns against 0.32 ns at FF on 27 to 32 B inputs of the K/V write-data
multiplexers, all on one select net of 64 loads.

Cause
-----

The BIST element registers sit behind their own clock gate. The tree builder
balances a gate's clock pin against the registers beside it, so the registers
behind the gate come later by the gate's delay and the two buffers of its
branch. In run P6 it had even put a delay buffer in front of that gate. At the
clock tree stage, with estimated wires, the eight registers were 44 ps after
the mean, and 60 ps once routed.

The select net was driven by a BUFx6f that placement had put beside one
outlying load, 35 um from the 45 loads that lie together at the far end. The
net read 188 ps with placement estimates, 298 ps at global route and 332 ps
(SS) once routed, so repair to the 300 ps target passed on estimated wires
while the long trunk on M2 and M3 broke the sign-off limit.

Fix
---

* A partition-only post-CTS hook (``flow/attn_partition/post_cts.tcl``, a
  stage input of ``flow/stamps.sh``) runs before the shared one. It finds the
  port registers by query (fan-out of the data inputs, fan-in of the data
  outputs, scan ports left out), takes the mean late arrival of the registers
  at the slow corner, and moves every clock gate whose port registers are
  late by more than half the limit to the net up its trunk that brings them
  closest to the mean. Buffers left without a load are removed. The shared
  hook then reads the constraints again, so the port budgets count from the
  new mean, and repairs timing. The top's hooks are unchanged.
* The partition's slew repair keeps a margin of 15% (``SLEW_MARGIN``), so it
  aims at 255 ps on estimated wires instead of 300 ps.

The hook's log in this run::

    [INFO FLW-0960] clock tree: _88930_ has 8 port registers 31.1 ps after the mean
    [INFO FLW-0960] clock tree: u_buffers.u_lane_gate.gate has 138 port registers 36.9 ps after the mean
    [INFO FLW-0961] clock tree: _88930_ moved to delaynet_3_core_clk, 34.8 ps earlier
    [INFO FLW-0961] clock tree: u_buffers.u_lane_gate.gate moved to delaynet_13_core_clk, 25.2 ps earlier
    [INFO FLW-0962] clock tree: delaybuf_14_core_clk removed

With the margin, placement buffering gave the select net a BUFx6f nearer its
loads (60 loads, 157 ps with placement estimates, 207 ps once routed), and
the repair at global route found two other nets over 255 ps and buffered
them.

Results
-------

We rebuilt the partition with ``make partition partition-views`` (8 threads).
The changed configuration reran it from the floorplan. Synthesis gave the
same netlist as run P6. The tree stage needed 1,605 hold buffers (2,812 in
P6) and met the repair margins (setup +20.7 ps, hold +25.0 ps). Detailed
routing took 37 minutes (14,026, 2,001, 1,310, 39, 1, 1, 0 violations). The
LEF is equal, byte for byte, to that of run P6, so the top's floorplan
stands. The Liberty views changed.

The checks ran as ``signoff run signoff/attn_partition.toml --only
slack,clocks,electrical,routing,drc,lvs,ir,equiv,rtl,structure,crossings,gatesim,parasitics,corners
-j 4`` (23 minutes)::

    FAIL  clocks       14 of 20 items passed
            fail slew/func/TT: 80.479 ps (at most 60), u_buffers.lane_err$_DFF_P_/CLK; 1 of 3936 pins over
            fail port_skew/func/SS/core_clk: 0.063094 ns (at most 0.05555), u_bist.bist_fail[2]$_SDFF_PN0_/CLK at 0.4624, mean 0.3993; 1 of 337 port registers over
    FAIL  electrical   25 of 26 items passed
            fail pending/slew*: nothing fails under the pending row attn_partition:electrical:slew*: remove the row
    figures: wire_length_um=2.4652e+05 period_ns=1.111 setup_slack_ns=0.018543 hold_slack_ns=0.007429

The other twelve checks passed. The table compares the sign-off figures.

.. list-table::
   :header-rows: 1

   * - figure
     - P6
     - P7
   * - port skew at SS (limit 55.6 ps)
     - 60.2 ps, 8 of 337 over (BIST element registers)
     - 63.1 ps, 1 of 337 over (``u_bist.bist_fail[2]``)
   * - BIST element registers after the mean
     - 60.2 ps
     - 13.8 ps (flow extraction, SS)
   * - clock pin slew at TT (limit 60 ps)
     - 56.1 ps
     - 80.5 ps (``u_buffers.lane_err``)
   * - worst slew (limit 0.32 ns)
     - 0.341 ns at FF, 32 pins over
     - 0.235 ns at FF, none over
   * - setup, worst of every mode and corner
     - +12.3 ps
     - +18.5 ps
   * - hold, worst of every mode and corner
     - +7.9 ps
     - +7.4 ps
   * - IR drop (limit 1%)
     - 0.788%
     - 0.788%
   * - DRC, LVS, routing
     - pass, 0 violations
     - pass, 0 violations

What failed or went unchecked
-----------------------------

The slew item passes, and its pending row is removed. The clocks check
still fails, on two registers that the rebuilt tree left apart from their
leaf buffers.

* ``u_bist.bist_fail[2]`` drives an output and sits on the plain register
  tree, behind a leaf buffer of 61 ps at SS. It was within the limit in P6.
  The hook moves only clock gates, so it does not reach this register.
* ``u_buffers.lane_err`` lies at the north edge (80, 139 um), 77 um from its
  leaf buffer on the lane clock gate's branch (86, 62 um). Its clock pin was
  already the worst in P6 (56.1 ps) and is now over the limit. Moving the
  lane gate up its trunk does not change the branch below the gate, so the
  long wire comes from the rebuilt placement and tree.

Both rows in ``signoff/pending`` now give these figures. With them, a run of
clocks and electrical alone ends ``SIGNOFF PARTIAL attn_partition (not signed
off): 1 passed; open: clocks``. A likely fix is a
step in the same hook that hangs a register lying far from its leaf buffer
on a buffer of its own beside it, as the SRAMs are. This was not tried.

A first rebuild was stopped after the tree stage, because the hook's query
for output registers kept only the worst path to each output and so missed
registers that share an output. It now takes the fan-in of the outputs. The
full sign-off run (mutants, power, record and the rest) was not made, the
top was not rebuilt with the new views, and ``runs/signoff.csv`` is
unchanged.
