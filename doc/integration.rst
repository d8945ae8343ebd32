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

Each level, the partition and the slice, is handed over with GDS, a LEF
abstract (pins, obstructions on M1 to M7, power pins), a Liberty timing model
per corner, the netlist, SPEF per corner and the SDC of each mode (``func``,
``shift``, ``capture``, ``bist``). The Liberty models are written from an
SDC whose clock port has no driving cell, so they carry no extra clock-pin
delay. The SRAM models are typical only, so timing figures that rest on them
are estimates.
