=================
Integration notes
=================

The slice is an 838.08 x 209.52 um hard block, placed 16 times on the chip
between the tensor engine to the north and the memory fabric router to the
south. Each copy has its own clocks, resets, TAP and scan chains, and the
four partitions inside it are placed by the slice and need nothing from the
chip. The function, rates, floorplan and clocking are in the design spec
(Markdorf-ATTN design spec), and the beats, registers and port budgets in
the interface note (Markdorf-ATTN interface).

The slice is not signed off. The partition of the current RTL is run P12
(its threshold ECO's variant), whose sign-off run is open on mutants alone.
The top of the current RTL is not routed yet. The latest routed top is run
E1's, the timing ECO at the global route of run T27 (flow commit d61aaca),
on the RTL before the repairs of record P12; its full sign-off run is open
on timing, slew, clock slew, IR drop and the levels check (see Known
misses). Figures below that depend on a routed top are T27's unless another
run is named; E1 keeps T27's floorplan, pins, clock tree and power grid, and
the repairs change none of them.

Pins
====

Pins on the north and south edges are on M5, and pins on the west edge on
M4. The spans are those of the placement script of the top.

.. list-table::
   :header-rows: 1
   :widths: 10 8 36 10 36

   * - Edge
     - Layer
     - Ports
     - Pins
     - Where
   * - north
     - M5
     - ``query_*``, ``result_*``
     - 516
     - over the control end, x = 4.1 to 180.1 um
   * - south
     - M5
     - ``core_clk``, ``core_rst_n``
     - 2
     - x = 506.3 to 508.3 um, in the channel between partitions 1 and 2
   * - south
     - M5
     - ``axi_*``
     - 591
     - x = 462.3 to 552.3 um
   * - west
     - M4
     - ``ahb_*``, ``fabric_clk``, ``tck``, ``tms``, ``tdi``, ``tdo``,
       ``trst_n``, ``scan_en``, ``test_mode``, ``scan_in[15:0]``,
       ``scan_out[15:0]``
     - 154
     - anywhere on the edge

The tensor engine's ports should sit directly north of the query and result
pins and the router's port directly south of the AXI pins, because the
512-bit read data fans out from there to the staging unit. Every input is
timed with a ``BUFx4_ASAP7_75t_R`` driver and every output with a 5 fF load.

Keep-outs
=========

* No chip cell is placed inside the die, and chip signal routing must not
  cross the slice on M1 to M7, which the slice uses for its own signals.
* M8 and M9 over the slice are the slice's supply mesh and carry power only.
  The chip connects to them through the bumps alone.
* The core lies 1.08 um inside the die edge. The slice draws no ring of its
  own at the edge.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 12 36 38

   * - Pin
     - Frequency
     - Insertion delay at SS
     - Expected of the chip
   * - ``core_clk``
     - 900 MHz, 100 MHz in shift
     - mean arrival at the top's registers 773 ps (SS), 578 ps (TT) and
       466 ps (FF) after the pin in func, sign-off of run T27. The
       partitions' registers are balanced to the same mean: each partition
       clock pin leads it by 378.8 ps, the partition's own insertion delay
       (run P6's views)
     - the tensor engine's and the router's port registers at the slice's
       mean arrival
   * - ``fabric_clk``
     - 450 MHz
     - 226 ps (SS), 160 ps (TT), 124 ps (FF), run T27
     - the AHB bus's own clock, in the bus's phase
   * - ``tck``
     - 25 MHz
     - 212 ps (SS), 149 ps (TT), 115 ps (FF), run T27
     - the chip's TAP clock

The north and south budgets (445 and 500 ps) count from the mean clock
arrival at the slice's port registers, so the chip's clock tree takes the
slice's ``core_clk`` insertion delay from its Liberty model and balances the
neighbours' port registers against it. Any skew that the chip leaves between
them comes out of the 30 ps setup and 8 ps hold uncertainty that both sides
already carry. Inside the slice the port registers must stay within 55.6 ps
(5% of the period) of the mean, which sign-off of run T27 confirms. The
insertion delays above are sign-off's mean arrivals at each clock's
registers. The top's Liberty models in the hand-off views, written from
T27's extraction, carry their own clock tree path arcs, which were not
compared with these figures. The AHB and TAP budgets count from the mean arrival of their own
registers in the same way.

``fabric_clk`` and ``tck`` are asynchronous to ``core_clk`` and are not
used in ``test_mode``, where the slice clocks their domains from
``core_clk`` through its own test clock muxes.

Power
=====

* Bumps sit at a 50 um pitch in a VDD and VSS checkerboard, 17 columns and 4
  rows per slice (34 of each net), centred at x = 13.24 + 50i and
  y = 29.76 + 50j um with VDD where i + j is even. Each lands as a 16 um
  square pad on M9. The chip places a bump on every site.
* The slice's supply pins are its M9 straps: 1.6 um wide, VSS first and VDD
  2.4 um east of it, four pairs in every 25 um: from x = 6.08 um (VSS)
  and 6.25, 12.5 and 18.75 um east of it. The M8 straps below run the same
  way horizontally from y = 6.08 um. Every bump lies over a strap of its own
  net in the first set. (Up to run T26b pdngen had left out the VSS straps
  of the second and fourth pairs; run T27 has them all.)
* The partitions' supply pins are their M6 straps (0.288 um at a 5.4 um
  pitch), which the slice's own M7 straps reach. The chip connects nothing
  to them.
* There is one supply net of each kind and no power domain.
* The IR budget inside the slice is 2.4% of the supply at the power virus
  (3% at 1.25 times), shared 1.0% to the partition and 1.4% to the top
  (design spec, Power grid and IR drop). The chip's bump and package drop
  comes on top and is not part of that budget.

Resets
======

The resets need no order. After power-up all three are asserted once, with
the clocks running, for at least their minimum length.

.. list-table::
   :header-rows: 1
   :widths: 16 24 20 40

   * - Reset
     - Assertion and release
     - Minimum low
     - Notes
   * - ``core_rst_n``
     - asserted at any time, asynchronously, released through the slice's
       own synchronizer
     - 160 ns and 4 ``tck`` cycles, with ``tck`` running
     - If ``tck`` is slower or stopped during a core reset, the TAP is reset
       (``trst_n`` or five TMS = 1) before its next BIST_MAP or BIST_START
       access. ``query_ready``, ``result_valid``, ``axi_arvalid`` and
       ``axi_rready`` fall at once and rise at most 16 core cycles after
       release. The same reset must reset the tensor engine's query and
       result ports and the router's AXI read port, because the slice drops
       partial transfers and both ends must start again at a descriptor, at
       result beat 0 and with no read outstanding.
   * - ``ahb_hresetn``
     - the AHB bus reset, released synchronously to ``fabric_clk``
     - 4 ``fabric_clk`` cycles (8.9 ns)
     - a transfer in the first cycle after release is served
   * - ``trst_n``
     - TAP reset, asynchronous
     - 2 ``tck`` cycles (80 ns)
     - may be tied to the chip's TAP reset or pulsed at power-up

The derivation of each length is in the design spec, section Resets.

Software
========

After a core reset, software writes KV_BASE_LO and KV_BASE_HI and loads the
block-table entries it needs, then sends queries. It rewrites kv_base only
while STATUS.BUSY is 0 and never rewrites a table entry that a query in
flight uses. A memory BIST overwrites every macro, the block table included,
so the table is loaded again after BIST.

Test access
===========

Scan:

* 16 chains on ``scan_in[15:0]`` and ``scan_out[15:0]``, 1,994 or 1,995
  flops each (runs T8 and L2). Chain k runs through chain k mod 8 of two
  partitions (0 and 1 for k below 8, 2 and 3 above) and then the top's
  segment k, with lockup latches where it changes clock tree.
* Shift runs at 100 MHz on ``core_clk`` with ``test_mode`` and ``scan_en``
  at 1, and capture with ``test_mode`` at 1 and ``scan_en`` at 0. The scan
  ports are timed at half the 10 ns period.
* In ``test_mode`` the core reset follows ``core_rst_n`` directly, and the
  tester holds ``core_rst_n`` and ``trst_n`` steady through each capture
  pulse. ``fabric_clk`` and ``tck`` are not used.
* Every ``scan_out`` is low while ``scan_en`` is low.
* Before functional use after test mode, apply all three resets at their
  minimum. The macros, the block table included, keep their contents
  through shift and capture.

TAP (IEEE 1149.1, 4-bit instruction register, IDCODE 32'h0A770001). Each
``tdo`` changes on the falling edge of ``tck`` and is 0 outside the shift
states. The 16 slices' TAPs can be chained or selected one at a time by the
chip.

.. list-table::
   :header-rows: 1
   :widths: 18 14 12 56

   * - Instruction
     - Code
     - DR bits
     - Use
   * - IDCODE
     - 4'b0001
     - 32
     - selected after reset
   * - BIST_MAP
     - 4'b1000
     - 33
     - pass map [30:0], DONE [31], ERR [32]
   * - BIST_START
     - 4'b1001
     - 1
     - Update-DR with 1 starts memory BIST
   * - BYPASS
     - 4'b1111 and every other code
     - 1
     -

Memory BIST:

* From AHB-Lite, writing 1 to BIST_CTRL.START (0x010) starts the test.
  BIST_STATUS (0x014) shows DONE, and BIST_MAP (0x018) reads 0x7FFF_FFFF
  when all 31 macros pass. The map reads 0 until DONE.
* From the TAP, BIST_START starts it and BIST_MAP returns the map with DONE
  and ERR. A Capture-DR at least 3 ``tck`` cycles after the Update-IR or
  Update-DR sees the latest map.
* A start is refused while a query is in flight or BIST runs, and no query
  is taken until DONE. The test takes 5,363 core cycles against a limit of
  50,000, on the RTL (run L2's bench) and on the flat gate-level netlist of
  the routed top of run T8.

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
which is chosen on the extracted database. The BIST select (the register
``u_bist.mem_active`` in the partition, ``u_bist_ctrl.bist_active`` in the
slice) has no case value in any mode, so the ``func`` and ``bist`` files can
be equal.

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
     - free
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
     - free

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

The partition's abstract does not pass our own check yet. The 18 ports on
its west edge have their GDS label where no drawn metal lies, and
``split_last_tokens[4]``, which the partition does not read, has no drawn
metal at all. Both are listed as open.

Note that each signal port shape of the partition reaches past the drawn
metal under it (42 nm on M5 and 60 nm on M4), because the GDS carries a DEF
pin on the pin purpose alone. A wire from the level above must therefore
reach far enough into the port to overlap the drawn metal.

Known misses
============

Every miss below stands in the project's pending list and is still run by
sign-off. Each gives its best figure and the run that made it. The top's
figures come from run E1, the timing ECO on the top's latest routed rebuild
(T27), on the RTL before the repairs.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Check
     - Miss
     - Run
   * - partition mutants
     - 25 of 30 mutants caught against 26 needed (19 of 20 in control
       logic). No partition port sees the five survivors. The project's
       own proofs show 25 and 32 equivalent, and 11, 18 and 24 stay
       undecided.
     - M2 to M4; P11 at release 1.0; P12
   * - top slack
     - Setup -90.6 ps at SS in func and bist on 54 paths from the read
       staging's word select into the staged K/V words. Hold passes in func
       and bist at every corner and misses in shift and capture by 11.1 ps
       at FF on 6 paths from the BIST select into the partial store's write
       data.
     - E1
   * - top electrical
     - Slew over 0.32 ns on 43 pins at SS (worst 0.547 ns), 6 at TT and 2
       at FF (worst 0.321 ns).
     - E1
   * - top clocks
     - Clock slew of 66.5 ps at TT on two read staging register clock pins
       against 60 ps. Every port skew item passes.
     - E1
   * - top IR drop
     - VDD 3.02% and VSS 2.88% against the top's 1.4%, each at the node
       where sign-off puts a partition's own power into the top's grid,
       along the partition's centre column. The top's own cells and SRAMs
       see at most 1.19% and 1.06% (T27). Flat IR is 3.80% and 3.67% against
       2.4% (E1).
     - T27, E1
   * - top levels
     - No partition run that passes has judged the GDS that the top
       merges. The partition's run is open on mutants.
     - P11, T27; P12
   * - top record
     - None: E1's run wrote the top's figures with ``--record``, and its
       verdict is OPEN.
     - E1
   * - flat timing
     - Func and bist fail setup at SS (-90.6 ps), shift and capture fail
       hold at FF (-11.1 ps at the partial store); shift and capture pass
       at SS and func and bist at FF. No endpoint is unconstrained.
     - E1 with P11
   * - abstract check
     - Sign-off's lef check cannot run on this kit. The project's own
       abstract check fails on 19 partition ports (labels off the drawn
       metal on the west edge, one unread port without metal) and on 154
       of the top's west-edge ports.
     - P11, T27
