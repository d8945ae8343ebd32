=======================
Markdorf-ATTN interface
=======================

This note gives what is seen at the ports of the slice ``attn_slice`` and of
its partition ``attn_partition``: the beats on each port, the register map,
the TAP, the ports during reset and their timing budgets. Where two requests
can meet on one address or resource, the outcome is given, or the order is
stated to be free. Numerics and rates are in the design spec (Markdorf-ATTN
design spec).

Slice ports
===========

A transfer on a valid/ready port takes place at a rising edge of
``core_clk`` with valid and ready both high. Once valid is high it stays high,
with its data unchanged, until the transfer.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 12 53

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 900 MHz (10 ns in shift and capture)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, asserted asynchronously, released through a synchronizer
   * - ``query_valid``
     - in
     - 1
     - core
     - query beat valid
   * - ``query_ready``
     - out
     - 1
     - core
     - query beat taken
   * - ``query_data``
     - in
     - 256
     - core
     - descriptor or query data beat
   * - ``result_valid``
     - out
     - 1
     - core
     - result beat valid
   * - ``result_ready``
     - in
     - 1
     - core
     - result beat taken
   * - ``result_data``
     - out
     - 256
     - core
     - result beat
   * - ``axi_arvalid``
     - out
     - 1
     - core
     - read address valid
   * - ``axi_arready``
     - in
     - 1
     - core
     - read address taken
   * - ``axi_araddr``
     - out
     - 48
     - core
     - byte address, 64-byte aligned
   * - ``axi_arid``
     - out
     - 2
     - core
     - always 0
   * - ``axi_arlen``
     - out
     - 8
     - core
     - always 0 (one beat)
   * - ``axi_arsize``
     - out
     - 3
     - core
     - always 3'b110 (64 bytes)
   * - ``axi_arburst``
     - out
     - 2
     - core
     - always 2'b01 (INCR)
   * - ``axi_arcache``
     - out
     - 4
     - core
     - always 4'b0011
   * - ``axi_arprot``
     - out
     - 3
     - core
     - always 3'b000
   * - ``axi_rvalid``
     - in
     - 1
     - core
     - read data valid
   * - ``axi_rready``
     - out
     - 1
     - core
     - read data taken, driven from a register
   * - ``axi_rdata``
     - in
     - 512
     - core
     - read data
   * - ``axi_rid``
     - in
     - 2
     - core
     - must be 0
   * - ``axi_rresp``
     - in
     - 2
     - core
     - must be OKAY
   * - ``axi_rlast``
     - in
     - 1
     - core
     - must be 1
   * - ``fabric_clk``
     - in
     - 1
     -
     - AHB-Lite clock, 450 MHz, asynchronous to ``core_clk``
   * - ``ahb_hresetn``
     - in
     - 1
     - fabric
     - AHB-Lite bus reset, released synchronously
   * - ``ahb_hsel``
     - in
     - 1
     - fabric
     - slave select
   * - ``ahb_hready``
     - in
     - 1
     - fabric
     - bus ready
   * - ``ahb_haddr``
     - in
     - 32
     - fabric
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - fabric
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - fabric
     - write
   * - ``ahb_hsize``
     - in
     - 3
     - fabric
     - only 3'b010 (32 bits) is accepted
   * - ``ahb_hburst``
     - in
     - 3
     - fabric
     - not read, every beat is handled alone
   * - ``ahb_hprot``
     - in
     - 4
     - fabric
     - not read
   * - ``ahb_hwdata``
     - in
     - 32
     - fabric
     - write data
   * - ``ahb_hrdata``
     - out
     - 32
     - fabric
     - read data
   * - ``ahb_hreadyout``
     - out
     - 1
     - fabric
     - transfer done
   * - ``ahb_hresp``
     - out
     - 1
     - fabric
     - 0 OKAY, 1 ERROR
   * - ``tck``
     - in
     - 1
     -
     - test clock, 25 MHz, asynchronous
   * - ``tms``, ``tdi``
     - in
     - 1
     - TCK
     - IEEE 1149.1 mode select and data in
   * - ``trst_n``
     - in
     - 1
     - async
     - TAP reset
   * - ``tdo``
     - out
     - 1
     - TCK
     - data out, changes on the falling edge of ``tck``
   * - ``scan_en``
     - in
     - 1
     - core
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - static
     - scan test mode
   * - ``scan_in``
     - in
     - 16
     - core
     - scan chain inputs, passed to the partitions only while ``scan_en``
       is high
   * - ``scan_out``
     - out
     - 16
     - core
     - scan chain outputs, tied 0 in RTL and stitched in the flow; low while ``scan_en`` is low

Query port
----------

A query is nine beats: a descriptor and eight data beats.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Beat
     - Bits
     - Content
   * - 0
     - [15:0]
     - context length in tokens
   * - 0
     - [24:16]
     - first block-table index
   * - 0
     - [41:32]
     - split length in blocks
   * - 0
     - other bits
     - ignored
   * - 1 to 8
     - [16i+15:16i]
     - beat j carries dimension 16(j-1) + i (i = 0 to 15) as BF16

The context has nblocks = ceil(context / 16) blocks. Block b of the query
(b = 0 to nblocks - 1) uses table entry first + b. The last block holds
context - 16(nblocks - 1) valid tokens. Split s covers blocks s x split to
s x split + split - 1, and the last split is shorter.

A descriptor is bad if the context is 0, the split length is 0, or
first + nblocks - 1 > 511. A bad query still takes its nine beats and a query
slot, runs nothing, sets STATUS.DESC_ERR and returns 128 x 0x7FC0 in its place
in the result order.

At most four queries are in flight. A query is in flight from its descriptor
beat until its last result beat has been taken. ``query_ready`` can be low in
any beat. A descriptor beat is taken only when a query slot is free, and no
beat is taken while a memory BIST runs.

Result port
-----------

A result is eight beats with the layout of the data beats: beat j (0 to 7)
carries dimension 16j + i in bits [16i+15:16i] as BF16. Results leave in the
order in which the descriptors were taken. A result row, also the NaN row of
a bad query, starts only after the query's ninth beat has been taken. There is
no first or last marker, so both ends count beats from the last reset.

KV memory and AXI reads
-----------------------

For table entry index x the page number is P = block_table[x] and the block
base is kv_base + P x 8192, taken modulo 2^48. The K block starts at the
base and the V block 4,096 bytes above it. Each is 16 tokens of 256 bytes,
with dimension d of token t at bytes 256t + 2d and 256t + 2d + 1 (little
endian). The read at base + 64b (b = 0 to 63) returns token b / 4,
dimensions 32(b % 4) + i (i = 0 to 31) in bits [16i+15:16i] of
``axi_rdata``. Every block is read whole, the last one too, as 64 K reads
followed by 64 V reads, each in ascending address order.

The AXI rules:

* Every read is a single 64-byte INCR beat with ARID 0. The other AR fields
  are the constants in the port table.
* Reads for one partition are issued at most once every 4 cycles, with at
  most 64 outstanding per partition and 256 in all. At most one address
  leaves per cycle.
* Returns must come in issue order. The slice routes each beat by a queue of
  partition numbers in issue order.
* ``axi_rready`` comes straight from a register, with no combinational path
  from any ``axi_r*`` input. It can be low at any time.
* A beat with RRESP other than OKAY, with RID other than 0, or without RLAST
  is an error beat. It is taken and counted against the oldest outstanding
  read like any other beat. Its data goes to the K/V buffer as usual, the
  split is marked in error, STATUS.READ_ERR is set and the query returns
  128 x 0x7FC0. Later queries are not affected. The NaN row leaves at one
  beat every 2 cycles, so rows behind it can leave earlier.
* A beat that arrives with no read outstanding is a fault of the fabric, and
  its outcome is not specified.

AHB-Lite slave
--------------

The slave takes a transfer in the address phase when ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` are high (NONSEQ or SEQ). IDLE and BUSY
transfers get a zero-wait OKAY. Every accepted transfer is a single 32-bit
access, whatever ``ahb_hburst`` says.

* The slave decodes all 32 address bits, so an address above 0xFFF is
  unmapped.
* An access to an unmapped address, with ``ahb_hsize`` other than 3'b010 or
  with ``ahb_haddr[1:0]`` other than 0, gets ERROR without reaching the core.
* Every other access crosses to the core domain by request and acknowledge,
  and ``ahb_hreadyout`` stays low until the acknowledge returns. The number
  of wait states is not fixed. An access ends within 32 ``fabric_clk``
  cycles.
* ERROR is the usual two-cycle response: ``ahb_hresp`` high with
  ``ahb_hreadyout`` low, then ``ahb_hresp`` high with ``ahb_hreadyout`` high.
  A write that ends with ERROR changes nothing, except a TABLE write cut by
  a core reset, which may have been carried out.
* Writes to read-only registers and fields are ignored with OKAY. Reserved
  bits read as 0.

.. list-table::
   :header-rows: 1
   :widths: 14 14 10 14 48

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4D41_0100
     - constant
   * - 0x004
     - STATUS
     - RO, W1C
     - 0
     - [0] DESC_ERR, sticky, write 1 to clear, set within 2 core cycles of
       the bad descriptor beat. [1] READ_ERR (RRESP, RID or RLAST fault),
       sticky, write 1 to clear, set within 3 core cycles of the error beat
       and set again when the split's partial reaches the merge unit, before
       the query's result row. [8] BUSY, any query in flight. BUSY follows
       the query port within one core cycle
   * - 0x008
     - KV_BASE_LO
     - RW
     - 0
     - kv_base[31:0], bits [5:0] read as 0
   * - 0x00C
     - KV_BASE_HI
     - RW
     - 0
     - kv_base[47:32] in [15:0]
   * - 0x010
     - BIST_CTRL
     - W
     - 0
     - [0] START: writing 1 starts memory BIST. Reads as 0
   * - 0x014
     - BIST_STATUS
     - RO
     - 0
     - [0] DONE, [1] RUNNING
   * - 0x018
     - BIST_MAP
     - RO
     - 0
     - [30:0] pass map, 1 means the macro passed. Reads 0 until DONE
   * - 0x800 to 0xFFC
     - TABLE
     - RW
     - not reset
     - entry (address - 0x800) / 4, 32-bit page number

Writing 0 to BIST_CTRL.START does nothing. A start clears DONE and the map,
sets RUNNING and takes the macros from the function. DONE is set and RUNNING
cleared after the last march element.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Map bits
     - Macro
     - Order within the group
   * - 7p to 7p + 6
     - partition p (0 to 3)
     - K0, K1, V0, V1, ACC0, ACC1, QBUF
   * - 28
     - top
     - partial store
   * - 29
     - top
     - block table, entries 0 to 255
   * - 30
     - top
     - block table, entries 256 to 511

TAP
---

The TAP follows IEEE 1149.1. Its controller runs on ``tck`` and is reset by
``trst_n`` and by five clocks with ``tms`` high. The instruction register is
4 bits, captures 4'b0001 and holds IDCODE after reset. Data registers shift
least significant bit first. ``tdo`` changes on the falling edge of ``tck``
and is 0 outside Shift-IR and Shift-DR.

.. list-table::
   :header-rows: 1
   :widths: 16 12 10 62

   * - Instruction
     - Code
     - DR bits
     - Data register
   * - IDCODE
     - 4'b0001
     - 32
     - captures 32'h0A770001
   * - BIST_MAP
     - 4'b1000
     - 33
     - captures the last completed snapshot: [30:0] pass map, [31] DONE,
       [32] ERR. Shifted-in data is ignored
   * - BIST_START
     - 4'b1001
     - 1
     - captures 0. Update-DR with 1 starts memory BIST
   * - BYPASS
     - 4'b1111 and every other code
     - 1
     - captures 0

The TAP fetches the map and DONE from the core domain by request and
acknowledge when BIST_MAP is loaded (Update-IR) and again at every Update-DR.
Capture-DR loads the last completed fetch. ERR is 1 if no fetch has
completed since the instruction was loaded or since the last core reset. A
fetch completes within 3 ``tck`` cycles of its request, so a Capture-DR at
least 3 cycles after the Update-IR or Update-DR sees it. The cycles are
counted from the Update state to the Capture-DR state, so one cycle in
Run-Test/Idle is enough. The path from Update straight to Select-DR-Scan
may capture ERR.

A BIST start from the TAP is carried out under the same conditions as one
from AHB-Lite (see Requests that meet). A refused start has no effect on the
TAP side, and the BIST_MAP register then shows the previous result.

Resets at the ports
===================

No port takes a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Ports
   * - ``core_rst_n`` low
     - ``query_ready``, ``result_valid``, ``axi_arvalid`` and ``axi_rready``
       are low, gated by the raw asynchronous reset so they fall in the same
       cycle. They stay low after release until every partition has left
       reset, at most 16 core cycles after ``core_rst_n`` rises. The other
       north and south outputs are don't care. An AHB access that reaches
       the core, or is pending, ends with ERROR. An access whose address
       phase ends within 3 ``fabric_clk`` cycles after ``core_rst_n`` rises
       can still end with ERROR. The TAP's BIST_MAP capture shows ERR. A
       BIST start from either side is dropped.
   * - ``ahb_hresetn`` low
     - ``ahb_hreadyout`` is 1 and ``ahb_hresp`` 0 from the first rising edge
       of ``fabric_clk`` with ``ahb_hresetn`` low. A transfer in the first
       cycle after release is served.
   * - ``trst_n`` low
     - ``tdo`` is 0 from the assertion of ``trst_n``, with or without
       ``tck``. The TAP takes ``tms`` from the first rising edge of ``tck``
       after release.

The tensor engine's query and result ports and the fabric router's AXI port
are reset with ``core_rst_n``. Both ends discard partial transfers, so the
first query beat after the reset is a descriptor, the first result beat is
beat 0 of a row, and no read is outstanding.

The minimum low times are 160 ns and 4 ``tck`` cycles, with ``tck``
running, for ``core_rst_n``, 4 ``fabric_clk`` cycles for ``ahb_hresetn`` and
2 ``tck`` cycles for ``trst_n``. If ``tck`` is slower or stopped during a
core reset, the TAP must be reset (``trst_n`` or five TMS = 1) before its
next BIST_MAP or BIST_START access. The derivation is in the design spec,
section Resets.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Resource
     - Outcome
   * - block table: AHB access and a fetch lookup
     - The lookup has priority, and the AHB access waits for a free cycle. A
       lookup after the write was acknowledged sees the new value. The order
       between a write and a lookup that overlaps it is free, so software
       does not rewrite entries of queries in flight.
   * - block table: AHB access during BIST
     - ERROR, nothing written.
   * - kv_base: AHB write and address forming
     - Which value a read in flight uses is free. Software writes kv_base
       only while STATUS.BUSY is 0.
   * - BIST start: while BIST runs or a query is in flight
     - Refused. From AHB-Lite the write gets ERROR, from the TAP it is
       dropped.
   * - BIST start and a descriptor beat
     - Never at the same edge. A start is decided one core cycle after the
       edge at which it reaches the core, and ``query_ready`` is low from
       that edge on. A descriptor taken at that edge or before is in flight,
       so the start is refused and the port opens again one cycle later.
       Otherwise the start runs.
   * - BIST start from the TAP and a TABLE access
     - The start is carried out. The access ends OKAY if it reached the
       table first, otherwise with ERROR as during BIST.
   * - BIST start: AHB-Lite and TAP together
     - One run. If both reach the core in the same cycle, the run starts and
       the AHB write gets OKAY. Otherwise the later one is refused as above.
   * - query port during BIST
     - ``query_ready`` is low until one core cycle after DONE.
   * - BIST map: AHB read and TAP fetch
     - Both are served, in either order, with the same value.
   * - STATUS sticky bit: write 1 to clear and a new error event
     - The event wins, and the bit stays 1.
   * - query buffer: broadcast write and score read
     - The score read has priority. The broadcast word waits in the
       partition's holding register for the free cycle, at most one cycle,
       and is written before the next word arrives two cycles later. A slot is
       rewritten only after every split of its previous query has finished,
       so a read never meets a write of the same slot.
   * - K/V buffer sets: fill and compute
     - Never meet. A set is filled only after its credit returned and is
       computed only once all 512 words are in. The credit comes at the last
       K read, and the V words of the refill follow its 256 K words, after
       the last V read (design spec, Fill time and fabric latency). Sets fill
       in the order 0, 1, 0, 1 across split boundaries.
   * - staging: beats for several partitions
     - Every beat is taken into the input register in issue order.
       ``axi_rready`` is high only when every partition with reads
       outstanding would keep a free entry after that beat is placed.
       A block's reads can start before its K/V set is free, and its first
       beat then stays in its entry until the set's credit, which can hold
       ``axi_rready`` low.
   * - AXI address channel: four partitions
     - One address a cycle. The order among partitions that are ready in the
       same cycle is free and does not change any result.
   * - partial tags and the partial buses
     - A tag from the ring of 12 is reserved for each dealt split, in deal
       order, and a split descriptor is sent only with its tag, so a partial
       always has a slot.
       The partial buses have no back pressure, and beats from several
       partitions in the same cycle are all taken. The order in which they
       are written to the partial store is free. Partials are merged in tag
       order, which is deal order, and tags are freed in the same order.
   * - split slots
     - A split descriptor is sent only with a split credit (two per
       partition after reset, one back with each ``split_done``).
   * - result port
     - Results leave in query order. A finished result waits for every
       earlier one.
   * - core reset and a crossing in flight
     - The AHB access ends with ERROR, the TAP fetch sets ERR, and the
       core's detector starts in the seen state, so the request is never
       carried out after the reset.

Port budgets
============

Budgets are input and output delays counted from the mean clock arrival at
the registers that the ports meet. Every input is driven by
``BUFx4_ASAP7_75t_R`` and every output drives 5 fF. The north, south and AHB
budgets are the same in every mode, and the test ports take half the period
of the clock that times them.

In ``shift`` and ``capture`` the AHB and TAP registers run on ``core_clk``
through the test clock muxes, and they arrive later than the core registers.
Their ports are therefore timed against ``core_clk`` but counted from the
mean arrival of the AHB registers and of the TAP registers respectively, as
the constraints measure it through the muxes. The reference is the register
of that domain whose arrival lies nearest its domain's mean at every corner.

.. list-table::
   :header-rows: 1
   :widths: 28 14 18 18 22

   * - Ports
     - Clock in func and bist
     - Delay in func and bist
     - Delay in shift and capture
     - Counted from
   * - ``query_*``, ``result_*`` (north)
     - ``core_clk``
     - 445 ps
     - 445 ps
     - core registers
   * - ``axi_*`` (south)
     - ``core_clk``
     - 500 ps
     - 500 ps
     - core registers
   * - ``ahb_*``, including ``ahb_hresetn`` (west)
     - ``fabric_clk``
     - 1,110 ps of 2,222
     - 1,110 ps on ``core_clk``
     - AHB registers
   * - ``tms``, ``tdi`` (west)
     - ``tck``
     - 20 ns
     - 5 ns on ``core_clk``
     - TAP registers, rising edge
   * - ``tdo`` (west)
     - ``tck``
     - 20 ns
     - 5 ns on ``core_clk``
     - TAP registers, the falling edge that launches it
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode`` (west)
     - ``core_clk``
     - 556 ps
     - 5 ns
     - core registers

* ``test_mode`` is held constant by case analysis in every mode, and
  ``scan_en`` in every mode but the flow's own. Outside shift the partitions'
  chain inputs are 0 through the RTL's AND with ``scan_en``, so ``scan_in``
  reaches no register in ``func``, ``bist`` or ``capture``.
* ``core_rst_n`` and ``trst_n`` have no input delay. Their paths are bounded
  to one core period (1.111 ns) and have no hold check, because no clock edge
  launches them. The release of ``core_rst_n`` goes through ``reset_sync``,
  whose first stage is its only endpoint. ``trst_n`` must rise at least half
  a ``tck`` period before a rising edge of ``tck``.

Partition ports
===============

Every partition port is registered at both ends: an input is captured in a
flop first inside the partition, and an output is driven from a flop. The
exceptions are ``core_clk``, ``scan_en``, ``test_mode``, ``scan_in`` and
``scan_out``, and ``core_rst_n``, which comes straight from the top's last
reset-tree stage. Because both ends are registers, each side gets half the
period. Every partition input and output, ``core_rst_n`` included, has an
input and output delay of 556 ps against ``core_clk`` in ``func`` and
``bist`` and 5 ns in ``shift`` and ``capture``, counted from the mean
arrival of the partition's registers. The partition's pin-to-register path
then has 1.111 - 0.556 - 0.030 = 0.525 ns less setup, and the top's register
and wire to the pin must fit in the other half.

Skew between the levels is not part of this budget. The top puts the
partitions' registers within 12 ps of its own mean (design spec, Clocking
plan), each level holds its port registers within 55.6 ps of its own mean
(5% of the period, sign-off's clocks check), and flat timing checks the two
levels together. The partition meets the 55.6 ps in run P8 with 48.1 ps.

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 67

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     -
   * - ``core_rst_n``
     - in
     - 1
     - synchronous active-low reset from the top's registered tree
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - ``scan_in`` is driven by an AND with ``scan_en`` in ``attn_slice``,
       so it is 0 outside shift. ``scan_out`` is tied 0 in RTL and stitched
       in the flow
   * - ``qry_valid``
     - in
     - 1
     - query broadcast word, at most one every 2 cycles
   * - ``qry_slot``
     - in
     - 2
     - query slot
   * - ``qry_addr``
     - in
     - 5
     - word w (0 to 31) of the row, dimensions 4w to 4w + 3
   * - ``qry_data``
     - in
     - 64
     - dimension 4w + i in bits [16i+15:16i]
   * - ``split_valid``
     - in
     - 1
     - one-cycle split descriptor, sent only with a split credit (2 after
       reset)
   * - ``split_qslot``
     - in
     - 2
     - query slot whose row the split uses
   * - ``split_blocks``
     - in
     - 10
     - blocks in the split, 1 to 512
   * - ``split_last_tokens``
     - in
     - 5
     - valid tokens in the split's last block, 1 to 16
   * - ``split_tag``
     - in
     - 4
     - partial tag (0 to 11) reserved for the split
   * - ``split_done``
     - out
     - 1
     - one-cycle pulse: a split slot is free again, after the partial's last
       beat
   * - ``kv_valid``
     - in
     - 1
     - one 128-bit K or V word for the set being filled
   * - ``kv_addr``
     - in
     - 9
     - [8] 0 for K and 1 for V, [7:0] word = token x 16 + dim / 8
   * - ``kv_data``
     - in
     - 128
     - dimension 8w + i in bits [16i+15:16i]
   * - ``kv_err``
     - in
     - 1
     - the word came from an error beat
   * - ``kv_credit``
     - out
     - 1
     - one-cycle pulse: the score unit has read the K words of a block's
       last valid token, and the set can be filled again (2 credits after
       reset)
   * - ``part_valid``
     - out
     - 1
     - partial beat, at most one every 2 cycles. Beat 0 of a partial comes
       at least 4 cycles after the last beat of the one before (at least 28
       in the partition, behind the reciprocal)
   * - ``part_tag``
     - out
     - 4
     - the split's tag
   * - ``part_err``
     - out
     - 1
     - an error word was seen in the split
   * - ``part_last``
     - out
     - 1
     - last beat of the partial
   * - ``part_data``
     - out
     - 64
     - beat 0: {r, m} with m in [31:0]. Beats 1 to 64: {out[2i+1], out[2i]}
       for i = 0 to 63
   * - ``bist_active``
     - in
     - 1
     - memory BIST owns the macros
   * - ``bist_start``
     - in
     - 1
     - one-cycle pulse: run the element below on every shape
   * - ``bist_down``
     - in
     - 1
     - address order, 0 up and 1 down
   * - ``bist_count``
     - in
     - 2
     - operations per address, 1 or 2
   * - ``bist_ops``
     - in
     - 4
     - operation j in [2j+1:2j]: [1] write (1) or read (0), [0] data
       polarity
   * - ``bist_checker``
     - in
     - 1
     - background, 0 solid and 1 checkerboard
   * - ``bist_clear``
     - in
     - 1
     - clear the fail flags
   * - ``bist_done``
     - out
     - 1
     - level: the last started element has finished on every shape
   * - ``bist_fail``
     - out
     - 7
     - sticky per macro: K0, K1, V0, V1, ACC0, ACC1, QBUF

The rules at the partition boundary:

* A K/V word of beat b goes to ``kv_addr[7:0]`` = 4b + j with
  ``kv_data`` = ``axi_rdata[128j+127:128j]``, for j = 0 to 3. A set is full
  after its 512 words, the 256 K words before the 256 V words, each half in
  any order. The top sends words for a set only with a K/V credit.
* The top sends the 32 query words of a slot no later than 4 cycles before
  the first split descriptor that uses them.
* Splits run in the order received, and the blocks of the K/V sets are taken
  by the splits in that order. Words for the first blocks of up to two
  splits may arrive before their descriptors.
* The partial of a split is emitted while the next split runs, from the
  other accumulator.
