L2: partition chain inputs gated in the RTL, registers kept apart in synthesis
==============================================================================

RTL of 5fc7a09 with the change below, the top's flow of 8e93415 with the
synthesis and scan changes below, partition views and GDS of run P6, 4
threads. The top was run to placement (``3_place.odb``) and checked there
with a copy of the top's sign-off configuration whose database is the placed
one::

    signoff run <copy> --only equiv,rtl,structure -j 3

Cause
-----

The top's equivalence check failed on the chain inputs of the four
partitions (runs T8 and L1)::

    OPEN  equiv        5 of 6 items passed, 245 s
            fail macros: 32 of 1385 macro inputs differ from the synthesised netlist
    differs macros g_partition[3].u_partition/scan_in[0]
    differs macros g_partition[1].u_partition/scan_in[0]

The scan script drove each of these pins through an AND with ``scan_en``
(review items S16 and S19), so with ``scan_en`` at 0 they were 0 in the
final netlist, while the synthesized netlist passed ``scan_in`` and the
partitions' ``scan_out`` straight through. The RTL had no such gate, so the
difference could not be proved away without waiving the pins.

The RTL comparison failed because synthesis packed the stages of
``pipe_delay`` into wide words, recoded the BIST controller's state and
merged equal registers, which left registers without a partner::

    OPEN  rtl          4 of 6 items passed, 431 s
            fail registers: 10321 of 16092 registers' next states differ from the RTL

Fix
---

* ``attn_slice`` gates the chain input of every partition with ``scan_en``
  (``chain_in``, two assignments). The wire carries a keep attribute, so the
  synthesized netlist has one AND per pin that drives the net
  ``g_partition[p].chain_in[i]``. The partition ignores ``scan_in`` outside
  shift, so the slice's function is unchanged.
* The scan script finds each gate as the AND that drives the partition pin,
  with one input on ``scan_en`` through synthesis buffers. It puts the head
  lockup latch in front of the tail partitions' gates and fixes the latch
  and gate of each hop in the north band as before. It no longer creates
  gates of its own.
* The top is synthesized with ``SYNTH_KEEP_REGISTERS``. The coarse steps are
  written out without the FSM pass, memory widening and read-port flop
  merging, and every flip-flop is kept. The partition does not set it, and
  its synthesized netlist is byte-equal to run P6's with the new script. On
  the unchanged RTL the top's netlist is byte-equal to the synthesis trial
  that passed the RTL comparison in run L1.

Results
-------

Equivalence and the RTL comparison pass on the placed top::

    PASS  equiv        6 of 6 items passed, 82 s
    PASS  rtl          6 of 6 items passed, 151 s
    FAIL  structure    5 of 7 items passed, 50 s
            fail constant_output: 28 constant outputs not listed under [[allow]] what = "constant_output"
            fail unread_input: 8 unread inputs not listed under [[allow]] what = "unread_input"

Structure fails on the same 28 fixed AR outputs and 8 unread AHB inputs as
in run T8, because this configuration has no entries for them yet.

.. list-table::
   :header-rows: 1

   * - figure
     - T8
     - L2
   * - equiv
     - fail: 32 of 1,385 macro inputs
     - pass: 1,385 of 1,385 macro inputs, 16,185 registers
   * - rtl
     - fail: 10,321 of 16,092 registers, 141 macro inputs
     - pass: 16,293 registers, 1,385 macro inputs
   * - structure
     - fail: 28 constant outputs, 8 unread inputs
     - unchanged
   * - bench (``lock,design,bench``)
     - pass
     - pass, 14 of 14; 16.42 cycles per token, BIST 5,363 cycles
   * - cells synthesized
     - 65,726 (12,704 um2)
     - 65,037 (12,632 um2), 16,142 flops, 150 clock gates
   * - cells placed
     - 70,422
     - 69,718
   * - setup after placement (flow)
     - -8.80 ps, TNS -11.04 ps
     - -3.72 ps, TNS -17.76 ps
   * - scan shift, placed top
     - 16 of 16 (final top)
     - 16 of 16 (31,908 flops, longest chain 1,995)

The placed setup is not a measure of this change alone. The top's flow of
8e93415 also differs from T8's in its clock trunk, the ``test_mode`` repair and
the channel blockages.

What was not checked
--------------------

* Detailed placement of the committed flow fails on this netlist. Four
  cells (three repair buffers and one AND) stand in the channel between
  partitions 0 and 1 at mid-height, more than 100 rows from the end of the
  blockage that the post-global-placement step puts in each channel, and
  ``check_placement`` then fails on 2,508 end caps inside the blockages
  (DPL-0004, DPL-0033). The run was completed with a pre-detailed-placement
  step kept in the build folder only, which legalizes with a displacement of
  27 um by 45 um and then removes the channel blockages. The flow as
  committed has not reached placement with these blockages.
* The top was not taken past placement, so timing after the clock tree,
  routing and the other sign-off checks were not run.
* Crossings, mutants and coverage were not rerun.
