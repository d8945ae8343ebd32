T2: first placement of the top
==============================

The top was placed with the partition as a hard macro, from an abstract and
timing views written from a clock-tree database of an earlier partition
snapshot (flow/views.sh). Die 761.94 x 188.46 um; the four partitions sit at
a pitch of 164.16 um with 8.1 um channels, a north band of 12.1 um, a south
band of 18.1 um and a control end of 105.8 um holding the partial store and
the two block-table banks. Pins: 516 query and result pins on the north edge
at the control end, 591 AXI pins and the clock on the south edge at the
centre, 154 AHB, TAP and scan pins on the west edge. The grid is the plan's
M1 to M9 mesh. This run used RTL and flow files from the working tree between
7eab438 and the next commit, and its top netlist is the synthesis of run T1.

Setup at SS after placement and repair (ideal clocks)::

    WNS -234.5 ps, TNS -12.86 ns

.. list-table::
   :header-rows: 1

   * - path
     - worst slack (ps)
     - endpoints
   * - partition scan out to port ``scan_out``
     - -234.5
     - 8
   * - top flop into the merge unit's adder
     - -209.6
     - 131
   * - inside the merge unit's exp
     - -76.4
     - 75
   * - AHB slave to TAP scan input (chain across clocks)
     - -106.8
     - 5

Diagnosis. The scan outputs of partitions 1 and 3 travel about 600 um to the
west edge and are timed against the functional clock in the flow mode. The
merge unit has too much logic ahead of its adder, and a scan chain runs from
the fabric domain into the TCK domain without a lockup latch. Global placement
never reached its density target (62% of tiles over), and global routing was
stopped in overflow cleanup: the partitions block M1 to M6 and M7 runs
vertically, so all east-west wiring squeezes into the two bands.

Next. Wider bands or M8 for signals, a scan-mode exception for the scan
outputs with its reason, lockup latches, and a deeper merge pipeline. Not
run: clock tree, routing, hold repair (hold WNS -85 ps at placement).
