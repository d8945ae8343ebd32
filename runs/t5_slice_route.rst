T5: top on the built floorplan, placement, clock tree and a first global route
==============================================================================

RTL of d77e3c6 (the merge unit of run T3), partition abstract and views of
run P4 (the pins of P5 are the same), strip of 802.44 x 200.61 um, control
units fenced into the control end for global placement and released after
it, reset register cloned into 28 copies, scan chains ending at the west
edge with lockup latches at every change of tree.

Placement
---------

After placement and setup repair (ideal clocks, SS, 5% OCV)::

    final | ... | -213.282 | -39931.0 | -74649.5 | 960 | g_partition[2].u_partition/scan_in[5]
    Unable to repair all setup violations.

Before repair the worst paths were inside the merge unit (-1.19 ns at
``u_merge_unit.u_pair``, -1.11 ns in ``u_element``): the pair path's cells
were spread over the whole control end, 100 um wide and 198 um high, with
nets of 20 to 40 fF between the intake (north-east), the element path, the
store and the scheduler (south). The control end is a hub with no register
stage between its units, so its wires come on top of the 880 ps that T3's
synthesis left.

Clock tree
----------

::

    Clock core_clk   1219.33 source latency scan_lockup_head_9/CLK v
                     -491.38 target latency g_partition[3].u_partition/core_clk ^
                      749.20 setup skew
    Inserted 13359 hold buffers.
    final | ... | -249.413 | ... | u_core_regs.kv_base[24]$_SDFFE_PN0P_/SI

The tree builder puts the four partition clock pins, the top's clock gates
and the lockup latches on one tree of 131 sinks and delays the register tree
by the partitions' insertion delay (458 to 520 ps at SS from their views).
The lockup latches on the partitions' scan outputs are clocked from the
partition clock pins' net and so sit at the far end of that tree. Hold
repair then inserted 13,359 buffers and left -249 ps on scan paths between
the top's own segments. Setup after the tree: -459 ps.

Global route
------------

Global routing with five rip-up rounds and congestion allowed did not
finish: after each round the router dropped the non-default rule of some
clock nets and started again, and it was stopped after 47 rounds. The
congestion report after ten rounds::

    total overflow 65,200: over the partitions 41,028, control end 20,007,
    north band 3,786, south band 378

Over the partitions only M7 crosses, and the demand there comes from nets
between the north and the south band at the same x and from the top's scan
chains, whose serpentine rows run across the partitions between the
control end and the channels. The control end is congested by the merge
unit's 256-bit paths.

Not done: detailed routing, GDS and the full sign-off run of the top. The
early sign-off checks ran on the clock-tree database.

Next
----

* Register the control end's interfaces (pair path to intake, scheduler and
  store) and pipeline the pair path's operand selects, so that the merge
  unit is no longer a single-cycle hub across 200 um.
* Order the top's scan segments within the control end and each band, so
  that no chain hop crosses a partition.
* Build the top's trunk to the partition clock pins by hand and hang the
  lockup latches and the top's clock gates on the register tree.
