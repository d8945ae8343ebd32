P2: partition placement on the restructured FP units
====================================================

A clean checkout of 4ac5965 was taken through synthesis, floorplan, scan
swap and stitching, and placement with the setup repair hook. Synthesis gave
47,360 cells (12,042 um2 with the 7 macros). After placement the repair hook
found nothing to do::

    repair_timing -repair_tns 100 -setup -verbose
    [INFO RSZ-0098] No setup violations found

Timing at SS with 5% OCV and 30 ps of uncertainty, ideal clocks, placement
parasitics::

    tns max 0.00
    wns max 0.00
    worst slack max 30.50

The worst path now runs from the score unit's stage counter into its
accumulator, not through an FP stage. The floorplan check passed every item::

    ok   utilization 53.0% (6097 um2 of cells, 6447 of macros, core 153.90 x 153.90 um)
    ok   SLVT 4941 of 46697 cells (10.6%)
    ok   8 chains hold all 3943 scan flops
    ok   chain lengths 492 493
    FLOORPLAN CHECK PASSED: 0 failures

.. list-table::
   :header-rows: 1

   * - figure
     - P1
     - P2
   * - worst setup slack after placement
     - -0.084 ns
     - +0.031 ns
   * - failing endpoints
     - 314
     - 0
   * - SLVT share
     - 13.8%
     - 10.6%
   * - utilization
     - 53.9%
     - 53.0%

Not run on P2: the clock tree, routing and hold. The clock tree of an earlier
snapshot of the same RTL met hold and missed setup at one endpoint by 32 ps,
on the reset into the emitter's clock-gate enable, which 4ac5965 registers.
Picture: ``attn_partition_place.png``.
