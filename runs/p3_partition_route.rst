P3: partition clock tree, routing and GDS
=========================================

The partition of run P2 (RTL of 4ac5965, placement unchanged, same
placement checksum) was taken through the clock tree, global and detailed
routing and GDS. The tree was built twice.

First tree
----------

``pre_cts.tcl`` held the nine SRAM clock pins out of the tree, and
``post_cts.tcl`` put each back on the nearest leaf whose root is
``core_clk``. That leaf belonged to the tree of the clock gates, not to the
register tree, so all nine pins landed on one buffer::

    clkbuf_leaf_4_core_clk/Y (BUFx8)   fanout 11   277.7 fF
    u_pv.accumulators[1].u_acc.macro/wclk   slew 1037.3   wire 464.0   arrival 584.4
    slack (VIOLATED) -194.9   hold, u_bist.mem_active -> accumulator wdata_in[53]
    Found 2169 endpoints with hold violations.
    Unable to repair all hold checks within margin.

Hold repair gave up after 20 buffers, because every fix would have broken
setup. That run was stopped in detailed routing.

Second tree (run of record)
---------------------------

Each SRAM now gets a ``BUFx12`` of its own beside its clock pins, driven from
the net that feeds the nearest leaf buffer of the register tree
(``clknet_2_*_core_clk_regs``, 25 to 52 um away), and the HB delay cells are
allowed for hold repair.

.. list-table::
   :header-rows: 1

   * - stage
     - setup
     - hold
     - other
   * - clock tree, before repair
     - 149 endpoints, setup skew 389 ps (clock gate pins against late flops)
     - 2,379 endpoints, worst -23 ps
     -
   * - clock tree, after repair
     - +0.05 ps
     - met, 2,277 hold buffers
     -
   * - global route and repair
     - -0.37 ps on one endpoint
     - met, 49 more hold buffers
     - overflow 0 on every layer
   * - detailed route
     -
     -
     - 0 violations after five iterations (1,778, 1,362, 35, 2, 0)

The whole run from synthesis took 3,134 s on 8 threads. A first sign-off
run on this database passed lock, placement, size, design, crossings and
LVS, and failed structure on one unread input (``split_last_tokens[4]``,
stored as count - 1 in four bits, now listed under ``[[allow]]``). It was
stopped there because the shared exp unit changed with the merge work of
run T3, so the partition is built again as run P4 on that RTL.
