B1: sustained throughput of the workload run
============================================

The first bench run on the whole RTL measured 17.41 cycles per cached token
against the bar of 16.5::

    CHECK FAILED (core cycle 30827): token_cycles 17.41 above 16.5

Diagnosis. With one-block splits a partition's split slot stays taken until
the previous partial has been emitted, about 220 cycles into the next block.
The scheduler dealt the next split, and so started its block's reads, only
when a split slot freed, so a fill had 220 + T_fill(L) cycles against 1,024.
At an AXI latency of 300 cycles that does not fit.

Fix (d897b9a). A split is dealt, its partial tag reserved and its blocks
handed to the fetch unit as soon as the partition frees a K/V buffer set. Only
the descriptor waits for a split slot. The same run then measured 16.41, and
16.42 after exp and ln gained a stage. The rest above 16 comes from the
queries' last, partly filled blocks, during which the partition waits for the
next fill.

.. list-table::
   :header-rows: 1

   * - run
     - token_cycles
     - shortctx_token_cycles
   * - before (7cf430b)
     - 17.41
     - 34.53
   * - after (d897b9a)
     - 16.41
     - 33.55
   * - after (47609a9)
     - 16.42
     - 33.56
