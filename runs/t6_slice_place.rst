T6: top floorplan and clock tree after T5
=========================================

RTL of 5fc7a09 (frozen), partition views of run P5 (the same files as P6's), the flow
of 2a7c8f1.
Placement only, with a trial of the new clock-tree hooks on the placement of
run T5. Figures are read on the placed database at SS with 5% OCV and ideal
clocks, in the flow mode (scan_en free) and in the sign-off func mode
(scan_en and test_mode at 0).

Causes found in T5
------------------

* The partial store stood against the north edge at the end of the north
  band. The band's 500 wires into the control end had only M6 over the store
  and the 4 um channel beside it, and global routing spilled over partition
  0, where only M7 crosses. Replayed on T5's placement with three rip-up
  rounds, the overflow was 224,103, with the worst gcells at the store's
  north-west corner and over partition 0 next to it.
* The fetch unit was fenced into the control end, although the RTL puts
  registered pipes between it and the control end and meant it to sit at the
  AXI pins. ``axi_arready`` crossed 300 um to 181 address registers (-139 ps).
* The scheduler's split chain (one register stage per partition pitch) was
  fenced with the scheduler, so its last stage drove partition 3 from the
  control end across 650 um (-195 ps after the tree).
* In func mode the chain inputs of partitions 0 and 2 were timed from the
  west-edge ``scan_in`` ports at half a period (-208 ps).
* The tree builder put the partition clock pins on a macro tree and delayed
  everything to about 1.2 ns at SS. Left alone, the register tree comes out
  at about 870 ps (trial on T5's placement), with arrivals spread from 800
  to 1,000 ps.

Changes
-------

* The store's top edge is level with the partitions' north edge, so the band
  runs on above it. The merge unit and the query intake are fenced north of
  the block table, the other control units south of it, and the fetch unit
  into the south band beside the AXI pins. ``u_scheduler.u_chain`` stays
  free.
* The partitions' chain inputs pass an AND with ``scan_en``, as the chain
  outputs already do, so case analysis removes those paths outside shift.
* The partition clock pins leave the tree builder's nets and get a trunk of
  their own (three levels of BUFx12 in the south band). After the tree, a
  chain of BUFx8 at the root of the early side brings the mean arrival at the
  top's registers and at the partitions' registers (pin plus 379 ps) within
  12 ps. On T5's placement the trunk gave the pins 247 ps, the register tree
  came out at 870 ps, and ten root buffers moved the partitions to 866 ps.

Results
-------

::

    flow (scan_en free): worst slack -205.3 ps at g_partition[2].u_partition/scan_in[4]
    func:                wns max -76.79   tns max -2886.09   92 endpoints

.. list-table::
   :header-rows: 1

   * - figure
     - T5
     - T6
   * - placed WNS, flow mode (ps)
     - -207.7 (``scan_in`` into partition 2)
     - -205.3 (the same path)
   * - placed TNS, flow mode (ns)
     - -74.7
     - -4.0
   * - failing endpoints, flow mode
     - 963
     - 99
   * - placed WNS, func mode (ps)
     - not read (the T5 database predates the BIST select names of the constraints)
     - -76.8
   * - overflow, three rounds (same script)
     - 224,103
     - 197,598

The worst paths left are inside the merge unit's element path (-77 ps, 60
endpoints) and pair path (-47 ps). One element path runs through eight
BUFx6f in a row, each driving only the next, which setup repair left behind
(120 ps). Removing such chains on this placement changed WNS to -103 ps and
TNS to -2.5 ns, and one more setup repair gave -97 ps and -1.0 ns.

Global routing still overflowed at the north-west of the store: the pin
placer had put most of the 516 query and result pins above the store, since
the north-edge region now ran up to partition 0, and 5,112 of the congested
gcells' entries were ``result_data`` wires.

Next (run T7)
-------------

The flow mode's shift allowance for ``scan_in`` as for ``scan_en``, setup
repair on every endpoint, rebuffer chains removed before the setup repairs
after placement and after the tree, global-route repair and detailed routing
at the stock settings, and a soft placement blockage over the band's passage
above the store. Two placements were made side by side to choose the pins,
the first with the query and result pins west of the store and the second
with them over the whole north edge of the control end. See run T7.
