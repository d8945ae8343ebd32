L1: the top's logic checks on run T8
====================================

The structure, crossings, equivalence and RTL checks of the top were run on
the routed top of run T8 (RTL of 5fc7a09, flow of 3ec00e1) with::

    signoff run signoff/attn_slice.toml --only structure,crossings,equiv,rtl -j 1 --out build/so/logic

Structure and crossings failed in T8 only on items that the configuration
did not list. Equivalence and the RTL comparison fail on the netlists
themselves, and their causes are given below. Both need a rebuild of the
top, which was not done in this run.

Structure
---------

The 28 constant outputs are the low six bits of ``axi_araddr`` and the fixed
AR fields (``axi_arid``, ``axi_arlen``, ``axi_arsize``, ``axi_arburst``,
``axi_arcache``, ``axi_arprot``). The interface note fixes every one of them
(sections Slice ports and KV memory and AXI reads). The eight unread inputs are
``ahb_hburst``, ``ahb_hprot`` and ``ahb_htrans[0]``. The slave handles every
beat as a single access and takes a transfer on ``ahb_htrans[1]`` alone
(interface note, section AHB-Lite slave). Each group has its own
``[[allow]]`` entry with its reason.

Crossings
---------

We read the handshake code of ``ahb_slave``, ``core_regs`` and ``tap_ctrl``
and wrote one entry for each handshake and scheme:

* The AHB and TAP requests and acknowledges are levels that each pass a
  ``sync_2ff`` without reset (scheme synchroniser, verified).
* The AHB payload (``cross_addr``, ``cross_write``, ``cross_wdata``) is loaded
  before ``cross_req`` rises and held until the acknowledge returns. The core
  samples it only with ``ahb_new``, the first cycle in which its request
  synchronizer shows the request. The read data and error go back the same
  way, qualified by the slave's acknowledge synchronizer. On the TAP side
  ``cross_start`` is qualified by ``tap_new``, and the map snapshot by
  ``fetch_done`` (scheme qualified, verified).
* ``trst_n`` clears the TAP state and instruction registers directly, as
  IEEE 1149.1 has it. Its release is a TCK input with half the period before
  the rising edge (interface note, section Port budgets). It is listed as
  scheme other, which the check takes on its reason alone.
* Capture has an entry of its own. There ``test_mode`` takes ``core_rst_n``
  past ``reset_sync`` and the test muxes put every domain on ``core_clk``, so
  both resets reach plain register inputs. The tester holds them steady
  through each capture pulse (scheme other).

Equivalence
-----------

The 32 failing points are the chain inputs of the four partitions.
``flow/attn_slice/scan.tcl`` drives them through an AND with ``scan_en``
(review items S16 and S19), so with ``scan_en`` at 0 they are 0, while the
synthesized netlist passes ``scan_in`` to partitions 0 and 2 and the chain
from partitions 0 and 2 to partitions 1 and 3. The difference is real at the
pins. It is harmless only because the partition ignores ``scan_in`` outside
shift, which the partition's own equivalence check shows. The top's check
compares the partition's inputs as they are and cannot see inside it.

We found no setting that proves these pins:

* A hold on the ``scan_in`` ports would make the 16 head pins equal by
  constraining the input, and leaves the 16 tail pins, which the synthesized
  netlist drives from the partitions' ``scan_out``.
* A hold on the partition pins themselves, or on the gates' ``scan_en``
  input, fixes the compared points or describes a circuit that never exists
  in functional mode. Either would be a waiver.
* ``stage = "synthesis"`` needs the gates in ``files.synth``, and the
  ``ports`` key takes only top-level ports. Only loops are cut by equal
  names.

The gates can be proved once the RTL has them. ``attn_slice`` would then
gate ``chain_in`` with ``scan_en`` for every partition, and ``scan.tcl``
would keep and place those gates and put the tail lockup latch in front of
them. The 19 lockup latches without a partner are notes, not failures. They
feed only scan inputs, which ``scan_en`` at 0 masks.

RTL comparison
--------------

The equivalence check proves every register of the final netlist equal to
the synthesized netlist, so the RTL comparison fails on what synthesis did.
The traced registers (``u_core_regs.tap_handled``,
``u_reset_tree.part_rst_n[0]``, the lane-1 credit stage,
``u_fetch_unit.credit[1][0]``, the partition-3 valid pipe and the beat
counter of merge intake 3) have the same next-state logic in the synthesized
netlist as in the RTL. Their differences come from the pairing of registers.

Synthesis changes register identities in these ways:

* ``opt_mem_widen`` packs the two and three stages of ``pipe_delay`` into
  one word. For example, RTL ``stage[1][0]`` of partition 1's valid pipe
  becomes ``stage[0][3]``.
* The FSM pass recodes ``u_bist_ctrl.state`` from two bits to four and
  leaves eight state registers with generated names.
* Equal registers are merged, such as ``part_rst_n[0..3]`` and the lane
  credit stages with the partitions' valid pipes. Others are rewritten, with
  a reset folded into the data input.

The check lists the 211 RTL registers and 251 netlist registers that it
could not pair. Of the 9,905 unmatched registers that we found by name in
the synthesized netlist, 9,808 read one of the unpaired netlist registers in
their data or clock-gate enable logic. Of the 5,710 registers that the check
does not list, 666 do.

To test this we synthesized the top again in separate folders (``make -f
$FLOW_HOME/Makefile synth`` with the top's configuration, a changed
``SYNTH_SLANG_ARGS``, ``SYNTH_ARGS`` or ``SYNTH_SCRIPT``, one thread), and
ran the RTL check on each synthesized database (no scan, no layout):

.. list-table::
   :header-rows: 1

   * - synthesis
     - registers differing
     - RTL registers without partner
     - macro inputs differing
   * - flow as in T8 (the final netlist)
     - 10,321 of 16,092
     - 211
     - 141
   * - slang without implicit memories
     - 5,216 of 15,459
     - 801
     - 272
   * - same, no FSM recoding
     - 5,216 of 15,465
     - 801
     - 272
   * - coarse steps written out: no FSM pass, ``memory -nowiden``
     - 2,300 of 16,231
     - 55
     - 80
   * - as above, ``memory -nowiden -nordff``
     - 1,850 of 16,236
     - 48
     - 80
   * - as above, ``keep`` on every flip-flop before ``opt``
     - PASS, 6 of 6 items
     - 0
     - 0

The last synthesis has 150 clock gates, as before, and 12,625 um2 of cells
against 12,704 um2. Its database has no scan, so its partition chain inputs
equal the RTL's. A rebuilt top also needs the gates above in the RTL to pass.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - T8
     - L1
   * - structure
     - fail: 28 constant outputs, 8 unread inputs not listed
     - pass, 7 of 7
   * - crossings
     - fail: 1,043 (func), 29 (capture), 1,028 (bist) crossings not listed
     - pass, 15 of 15
   * - equiv
     - fail: 32 of 1,385 macro inputs
     - unchanged, pending
   * - rtl
     - fail: 10,321 of 16,092 registers, 141 macro inputs
     - unchanged, pending

Lines from the run::

    PASS  structure    7 of 7 items passed, 50 s
    PASS  crossings    15 of 15 items passed, 183 s
            note: listed with a reason, and not verified: other/trst_n, other/core_rst_n
    OPEN  equiv        5 of 6 items passed, 245 s
            fail macros: 32 of 1385 macro inputs differ from the synthesised netlist
    OPEN  rtl          4 of 6 items passed, 431 s
            fail registers: 10321 of 16092 registers' next states differ from the RTL

The ``trst_n`` and capture entries rest on their reasons. The crossing check
does not judge data stability, pulse widths or reconvergence. The bench does
that. The synthesis trials were not carried through placement, so their
timing and the effect on the scan chains are not known. Which of the last
three settings each part of the gain needs was not separated further.
