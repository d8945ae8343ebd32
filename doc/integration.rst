=================
Integration notes
=================

The slice is an 838.08 x 209.52 um strip placed 16 times on the chip, between the
tensor engine to the north and the memory fabric router to the south. Each
copy is a hard block with its own clocks, resets, TAP and scan chains. The
function, rates and floorplan are in the design spec (Markdorf-ATTN design
spec), and the ports, beats, registers and port budgets in the interface note
(Markdorf-ATTN interface).

Placement and pins
==================

* North edge, west end (over the control end): ``query_*`` and ``result_*``.
  The tensor engine's ports should sit directly north of them.
* South edge, centre: the AXI read manager (``axi_*``), ``core_clk`` and
  ``core_rst_n``. The router's port should sit directly south, because the
  512-bit read data fans out from there to the staging unit.
* West edge: ``ahb_*``, ``fabric_clk``, the TAP pins and the scan ports.
* The slice routes signals on M1 to M7. M8 and M9 over the slice carry its
  power only, and chip routing must not cross the slice on M1 to M7.

Clocks
======

* ``core_clk`` (900 MHz) drives the core domain, which includes the north
  and south ports. The budgets of those ports are counted from the mean
  clock arrival at the slice's port registers, so the chip's clock tree takes
  the slice's ``core_clk`` insertion delay from its Liberty model and balances
  the tensor engine's and the router's port registers against it.
* ``fabric_clk`` (450 MHz) is the AHB-Lite bus clock, asynchronous to
  ``core_clk``. The chip delivers the AHB bus's own clock, in the bus's phase,
  to this pin, because the AHB ports are timed against it.
* ``tck`` (25 MHz) is the TAP clock.
* ``fabric_clk`` and ``tck`` are not used in ``test_mode``. The slice then
  clocks those domains from ``core_clk`` through its own test muxes.

Resets
======

* ``core_rst_n`` may be asserted at any time, asynchronously. The same reset
  must reset the tensor engine's query and result ports and the router's AXI
  read port, because the slice drops partial transfers and both ends must
  start again at a descriptor, at result beat 0 and with no read
  outstanding.
* ``ahb_hresetn`` is the AHB bus reset, released synchronously to
  ``fabric_clk``.
* ``trst_n`` is the TAP reset. It may be tied to the chip's TAP reset or
  pulsed at power-up.
* The resets need no order. Their minimum low times are in the design spec,
  section Resets. After power-up all three are asserted once.

Software
========

After a core reset, software writes KV_BASE_LO and KV_BASE_HI and loads the
block-table entries it needs, then sends queries. It rewrites kv_base only
while STATUS.BUSY is 0 and never rewrites a table entry that a query in
flight uses. A memory BIST overwrites every macro, the block table included,
so the table is loaded again after BIST.

Test access
===========

* Scan: 16 chains on ``scan_in[15:0]`` and ``scan_out[15:0]``, shifted at
  100 MHz on ``core_clk`` with ``test_mode`` and ``scan_en`` high. In
  ``test_mode`` the core reset follows ``core_rst_n`` directly.
* TAP: IEEE 1149.1, 4-bit instruction register, IDCODE 32'h0A770001. The
  16 slices' TAPs can be chained or selected one at a time by the chip. Each
  ``tdo`` changes on the falling edge of ``tck`` and is 0 outside the shift
  states.
* Memory BIST starts from AHB-Lite or the TAP and reports a 31-bit pass map
  in both places.

Power
=====

* VDD and VSS land on 16 um square pads on M9 at a 50 um bump pitch, in a
  checkerboard. About 39 bump sites fall on each slice, half of them VDD. The
  chip places a bump on every pad.
* The IR budget inside the slice is its share of the 3% limit (design spec,
  section Power grid and IR drop). The chip's bump and package drop comes on
  top and is not part of that budget.
* There is one supply net of each kind and no power domain.

Views
=====

Each level, the partition and the slice, is handed over in a folder of its
own (``build/handoff/attn_partition`` and ``build/handoff/attn_slice``),
which ``make handoff`` fills from the level's final database. In the table
LEVEL stands for ``attn_partition`` or ``attn_slice``. The corners are the
kit's SS (slow), TT (typical) and FF (fast) libraries.

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 46

   * - View
     - Corner
     - Mode
     - File
   * - layout
     - all
     - all
     - ``LEVEL.gds``
   * - abstract (pins, obstructions, power pins)
     - all
     - all
     - ``LEVEL.lef``
   * - timing model
     - slow
     - flow
     - ``LEVEL_slow.lib``
   * - timing model
     - typical
     - flow
     - ``LEVEL_typical.lib``
   * - timing model
     - fast
     - flow
     - ``LEVEL_fast.lib``
   * - netlist with scan
     - all
     - all
     - ``LEVEL.v``
   * - parasitics
     - slow
     - all
     - ``LEVEL_slow.spef``
   * - parasitics
     - typical
     - all
     - ``LEVEL_typical.spef``
   * - parasitics
     - fast
     - all
     - ``LEVEL_fast.spef``
   * - constraints
     - all
     - func
     - ``LEVEL_func.sdc``
   * - constraints
     - all
     - shift
     - ``LEVEL_shift.sdc``
   * - constraints
     - all
     - capture
     - ``LEVEL_capture.sdc``
   * - constraints
     - all
     - bist
     - ``LEVEL_bist.sdc``

The slice's GDS holds the partition's own layout in place of its abstract,
because the flow merges the partition's GDS into the top's. The hand-off
checks that the partition cell in the slice's GDS has the same shapes,
labels and instances as the partition's GDS. The slice's netlist
instantiates ``attn_partition``, whose netlist is the partition's.

Timing models
-------------

The Liberty models are written from the extracted final database with
propagated clocks, so every arc counts the clock insertion delay inside the
level. Their clock source latency is 0, because the chip adds its own. Each
corner is written in a session of its own, since with several corners loaded
the fast model gets the slow clock-to-output. The SDC they are written from
is the flow's mode, which is ``func`` with ``scan_en`` left free, so the
scan paths are in the model too. Its clock port has no driving cell, so the
models carry no extra clock-pin delay. The SRAM models are typical only, so
timing figures that rest on them are estimates.

Parasitics
----------

The kit's extraction rules hold a single model, the nominal RC, with no
minimum or maximum set. OpenRCX extracts one process corner for each model
in the rules, and refuses a second corner on the same model, so the kit
gives no RC spread between corners. ORFS's ``6_final.spef`` is this nominal
extraction, made once in the final report and read at every corner. We
extract the final database again with the same rules and write the result
once for each corner, so that flat timing can read each corner's file with
``read_spef -corner``. The three files are equal apart from their date, and
the corners differ in their Liberty alone. The sign-off command uses the
same single set on this kit.

Constraints
-----------

Each mode's SDC is the level's own constraints as sign-off reads them, after
the tree and with the mode's case values. The port delays count from the
clock pin of a register at the mean clock arrival (``-reference_pin``),
which is chosen on the extracted database. The BIST select is the register
behind ``bist_active`` (``u_bist.mem_active`` in the partition,
``u_bist_ctrl.bist_active`` in the slice).

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - BIST select
   * - ``func``
     - 0
     - 0
     - 0
   * - ``shift``
     - 1
     - 1
     - free
   * - ``capture``
     - 1
     - 0
     - free
   * - ``bist``
     - 0
     - 0
     - 1

Checks
------

``make handoff`` fails when an input is missing or a session fails, and then
checks the views:

* Every view in the table exists, each SPEF is of its level and has nets,
  and no two mode SDC are equal.
* The netlist has the level's module and scan flops.
* The slice's partition cell equals the partition's GDS.
* The abstract is true of the GDS. Its size holds the layout, every port
  shape touches drawn metal of the net that carries its own label, and every
  drawn shape on M1 to M9 lies under a PIN or an OBS.

Sign-off's ``lef`` check is run on each abstract with a configuration of its
own, but it cannot judge a layout on this kit and stops with an error, which
is listed as open. Our own abstract check stands in for it.

The partition's abstract does not pass our own check yet. The 19 ports on
its west edge have their GDS label where no drawn metal lies, and
``split_last_tokens[4]``, which the partition does not read, has no drawn
metal at all. Both are listed as open.

Note that each signal port shape of the partition reaches past the drawn
metal under it (42 nm on M5 and 60 nm on M4), because the GDS carries a DEF
pin on the pin purpose alone. A wire from the level above must therefore
reach far enough into the port to overlap the drawn metal.
