X1: four-state reset check on the netlists
==========================================

The four-state check now runs on each level's netlist as well as on the RTL.
``make xcheck-partition`` simulates the partition alone with its own bench
(``tb/xcheck_partition_tb.sv``), and ``make xcheck-slice`` runs the RTL bench
on the top's netlist with the partition's netlist under all four instances.
Cells are the Yosys models of the SS Liberty views, as in the scan and BIST
runs, with ``models/`` for the macros and the kit clock gate. Icarus 13.0,
one thread.

The partition's bench also runs on the RTL in ``make xcheck``. On the RTL,
``bist_fail`` is unknown after reset. The per-macro fail flags are cleared by
``bist_clear`` alone (``sram_*.sv``), and ``part_bist`` copies them after the
reset. In the top this stays inside, because ``bist_ctrl`` clears the flags
when a BIST run starts and its own map is reset, so the bench checks
``bist_fail`` from its first clear on. On the netlists ``scan_out`` of the
partition is the last flop of each chain and is unknown in functional mode,
so the partition's ``scan_out`` is checked on the RTL only.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - top netlist
     - partition netlist
     - cells (each module once)
     - time
     - verdict
   * - ``make xcheck``
     - RTL
     - RTL
     -
     - 3 s
     - both benches BENCH PASS
   * - partition
     -
     - P8 ``6_final.v``
     - 52,565
     - 12 s
     - XCHECK PASS
   * - partition
     -
     - P8 ``6_final.odb`` (written by OpenROAD, fill and tap cells too)
     - 127,352
     - 13 s
     - XCHECK PASS
   * - top
     - T8 routed (sign-off copy, ``layout/final.v``)
     - P8 ``6_final.v``
     - 146,529
     - 67 s
     - XCHECK PASS
   * - top
     - ``3_4_place_resized.odb`` of the current scripts
     - P8 ``6_final.odb``
     - 211,836
     - 60 s
     - XCHECK PASS

The partition's BIST write element ends after 261 cycles on the RTL and on
P8's netlist alike. The current top was taken from the flow as it was running, after placement
and resizing and before detailed placement and its setup repair. The top's
flow started again from the floorplan twice while these runs were made, and
no ``3_place.odb`` of it existed in that time. Its netlist has the stitched chains.

Failing inputs
--------------

``make xcheck-selftest`` passed on P8's ``6_final.odb``, once with T8's
netlist as the top and once with the current top's ``3_4_place_resized.odb``
(90 s). The tool ``tests/xcheck/xcheck.py unreset`` removes the reset of a
flop in a copy of a netlist. It follows the flop's ``D`` pin back to the
first gate past buffers and inverters and ties that gate's input from the
reset register to its value out of reset.

* Partition, ``u_emitter.issuing``: ``part_valid`` is unknown 7 ns after
  the reset is released and ``split_done`` one cycle later::

      XCHECK ERROR 169024 after reset: split_done x kv_credit 0 part_valid x bist_done 0 ...
      BENCH FAIL: 565 errors
      XCHECK FAIL

* Top, all four ``u_query_intake.slot_busy`` flags (reset register
  ``u_reset_tree.top_rst_n``)::

      XCHECK ERROR 581020 after reset: core outputs query_ready x result_valid 0 arvalid 0 rready 1
      BENCH FAIL: 2 errors

* A missing netlist and a query buffer macro renamed to a master without a
  model both fail before the simulation.

Four other faults left every top output known, and each of these runs ended
in XCHECK PASS. The unknown values stayed inside:

* ``issuing`` without reset in all four partitions, in T8's top,
* ``u_fetch_unit.axi_arvalid`` alone, which is reloaded in every cycle
  while the bench holds ``axi_arready`` high,
* ``u_query_intake.query_ready`` alone, which is recomputed from the slot
  flags in every cycle,
* ``u_query_intake.slot_busy[0]`` alone, which was unknown after reset while
  the other three free slots kept ``query_ready`` at 1.

So the top's run does not show a partition flop without reset, and the
partition's own run is needed for that.

Not checked
-----------

* No routed top comes from the current scripts. The top was run on T8's
  routed netlist and on the current top before detailed placement.
* The simulation has no delays, so it says nothing about reset timing.
* Only the ports are checked. An unknown register that reaches no output in
  these few cycles passes, as the single slot flag above shows.
