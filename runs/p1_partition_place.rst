P1: first placement of the partition
====================================

The partition was synthesized at full size (44,511 cells with its 7 macros,
11,606 um2 including 6,447 um2 of macros), its 3,482 flops were swapped for
scan flops after floorplan and stitched by location into 8 chains of 434 and
435 flops, and it was placed on a 153.9 um square core. The floorplan check
passed all its items::

    ok   utilization 53.9% (6314 um2 of cells, 6447 of macros, core 153.90 x 153.90 um)
    ok   SLVT 7251 of 52413 cells (13.8%)
    ok   channel u_buffers.buffers[0].u_buffer.macro to u_buffers.buffers[1].u_buffer.macro 20.00 um
    ok   8 chains hold all 3479 scan flops
    FLOORPLAN CHECK PASSED: 0 failures

Repair after placement left 314 endpoints failing::

    final |  2 | 2817 | 169 | 44 | 312 | +0.3% | -83.525 | -18679.5 | -7356.3 | 314 | u_emitter.u_log.product_high_q\[22\]$_DFF_P_/D

Diagnosis. The worst paths all sit inside FP units: the magnitude stage of
the softmax adder, the table stage of ``fp32_exp`` (about 1.32 ns in a unit
estimate) and the table-and-add stage of ``fp32_ln`` (about 1.19 ns). After
the clock tree the worst slack was -0.216 ns, on the same adder and on the
enable of the emitter's clock gate, and repair gained nothing in 1,190
iterations.

Fix. The adder and multiplier were restructured (carry-save product rows,
alignment and near-cancellation in the first adder stage; c2d6127), and exp
and ln got a sixth stage (27872fe). The unit estimates fell to 1.00, 0.86 and
1.02 ns. Run P2 placed the partition with those units.
