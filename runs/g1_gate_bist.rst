G1: memory BIST on the flat gate-level netlist
==============================================

We ran ``+test=mbist`` with ``make gate-bist`` on the top's netlist with the
partition's netlist under all four instances. The netlists come from the
flow at 8ce4b44. The partition's database is its final one (``6_final.odb``
of run P5). The top had only reached the clock tree
(``4_cts.odb``), because its global route was stopped before it finished, so
no final top database existed for this run. Verilator 5.046, 4 build jobs,
one simulation thread.

.. list-table::
   :header-rows: 1

   * - top
     - partition
     - flat cells
     - mbist_cycles
     - BIST checks
     - verdict
   * - ``1_2_yosys.v``
     - ``1_2_yosys.v``
     - 255,865
     - 5,363
     - pass
     - GATE BIST PASS
   * - ``1_2_yosys.v``
     - ``4_cts.odb``
     - 281,173
     - 5,363
     - pass
     - GATE BIST PASS
   * - ``3_4_place_resized.odb``
     - ``6_final.odb`` of run P4
     - 273,873
     - 5,363
     - pass
     - GATE BIST FAIL (``scan_out``)
   * - ``4_cts.odb``
     - ``6_final.odb``
     - 299,760
     - 5,363
     - pass
     - GATE BIST FAIL (``scan_out``)

Cell counts leave out tap, fill and decap cells. "BIST checks" means every
map and status check of the run, over AHB-Lite and through the TAP, with the
planted faults in V1 of partition 2 and the high table bank clearing exactly
map bits 17 and 30. The synthesized pair also passed from all ones
(``+verilator+rand+reset+1``) and from a random start (seed 7), and the last
pair failed the same way from all ones and from a random start (seed 3).

Every run on a netlist with stitched chains ends in ``BENCH FAIL: 100
errors``, and all 100 are the bench's ``scan_out`` check::

    CHECK FAILED 1112 (core cycle 1): scan_out 0080 outside scan
      and 99 more like it
    FIGURE mbist_cycles 5363
    BENCH FAIL: 100 errors

The RTL ties ``scan_out`` to 0 (``attn_slice.sv``), and ``scan_stitch.tcl``
connects each ``scan_out[k]`` to the ``QN`` of the last flop of chain k, so
in functional mode the port follows that flop. The bench checks that
``scan_out`` is 0 at every falling edge of ``core_clk`` once the resets have
been applied, whatever ``scan_en`` and ``test_mode`` are, so the check holds
on the RTL and the synthesized netlist and fails on every stitched netlist.
The bench counts at most 100 of these failures, so any other failed check
would still be printed. None was. Either the stitched chain ends need a gate
on ``scan_en`` before ``scan_out``, or the bench check must be limited to
the RTL. Until one of them is changed every bench run on the top's stitched
netlist fails this check, and so does this run.

.. list-table::
   :header-rows: 1

   * - step
     - synthesized pair
     - top at the clock tree, final partition
   * - Verilator build
     - 320 to 347 s, 2.7 GB
     - 490 to 518 s, 3.3 GB
   * - simulation (36 us)
     - 3 s, 17 MB
     - 72 s, 21 MB
   * - whole run, netlists written by OpenROAD
     - 354 s
     - 569 s

``make gate-bist-selftest`` on the last pair ties bit 9 of the query buffer's
read data to 1 in a copy of the partition netlist. The QBUF bit of every
partition then fails, and the planted-fault pass reads the two planted bits
on top of them::

    CHECK FAILED 15249583 (core cycle 13714): AHB read 00000018: 77efdfbf, expected 7fffffff (mask ffffffff)
    CHECK FAILED 17427300 (core cycle 15672): TAP map after the test 0f7efdfbf, expected 0ffffffff
    CHECK FAILED 35707300 (core cycle 32111): TAP map with two stuck bits 0b7eddfbf, expected 0bffdffff

The time-out, missing-netlist and missing-model cases failed as expected,
and the self-test ended in ``SELFTEST PASS``. The simulation has no delays,
so it says nothing about timing, and it was run with Verilator alone, which
is two-state.

After the scan_out gate (run G2)
--------------------------------

The flow now ANDs each chain end with ``scan_en`` before ``scan_out``
(``SCAN_GATE_OUTPUTS``), and the partitions' chain inputs pass the same kind
of gate. ``make gate-bist`` on the top's placed database of run T7 (a copy
of its ``3_place.odb``) with the partition's ``6_final.odb`` of run P6,
281,565 flat cells, took 9.6 minutes and ended::

    FIGURE mbist_cycles 5363
    BENCH PASS
    GATE BIST PASS

The top's final database is run in the sign-off section of run T7.
