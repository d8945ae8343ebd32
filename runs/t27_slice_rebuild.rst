T27: the top rebuilt from the floorplan with the VSS straps, gain-built trees and the test modes' hold
====================================================================================================

Run T26b's sign-off (release 1.0) left the top open on ir, slack, clocks,
electrical, levels and record. This record gives what was read on T26b's
databases, the changes made for one rebuild from the floorplan, and the
rebuild (T27) with its sign-off. Logs are kept outside the repository; the
excerpts are from the stage logs and the analysis sessions named below,
which ran ``flow/orfs.sh attn_slice run`` on copies of T26b's databases.

What T26b's databases showed
----------------------------

**Half the VSS straps were missing.** The IR check stopped on VSS with
``power.sources: ['M9', 11.58, 73.76] lies on no wire of VSS``. T26b's DEF
has 133 VDD and 67 VSS strap pieces on M9 (32 and 17 on M8): the VSS
straps of the sets at 10.5 and 23.0 um (x = 11.58 and 24.08 um in each
25 um) are not there, while their VDD straps are. pdngen alone on the
floorplan database (``2_3_floorplan_tapcell.odb``, the project's
``pdn.tcl``) gives the same count and no message. With the sets at 11.25
and 23.75 um (6.25 um apart, so each set's VSS strap stands 2.25 um from
the VDD strap of the set before instead of 1.5 um) it gives 133 and 133 on
M9 and 32 and 33 on M8. The bump list (``flow/bumps.py``) places feed
points on every strap of a net under a pad, so it follows the new offsets;
each VDD pad still covers two VDD straps and each VSS pad three.

**The VDD drop sits at the partitions' nodes.** In T26b's VDD map the lowest
voltages are at the four partitions' instance nodes (0.67895 V at partition
3, 0.67916 V at 2, 0.68296 V at 0, 0.68547 V at 1, against 0.7 V), while
the worst standard cell is at 0.69233 V (1.1%) and the block table's SRAM at
0.69327 V. That drop is where sign-off puts each partition's own power into
the top's grid; the top's mesh itself stays near 1%.

**Slew at SS comes from weak drivers on long routed wires.** Of the 468
pins over 320 ps, 114 nets' drivers were read: 69 are scan flops (SDFHx1,
which the flow may not resize) with 40 to 124 um between their pins, 23 are
the clock tree step's hold buffers (HB4xp67), and 152 of the 468 pins are
register pins in the merge intakes. The worst, ``hold55057/Y``, has 7.6 fF of wire in the
placement estimate and 20.4 fF in the extraction (0.209 ns against
0.519 ns). On 376 nets sampled from the routed database the extraction has
1.3 times the estimate's wire capacitance (972 against 747 fF; median 1.13,
90th percentile 1.54). With the placement estimate on T26b's global route
database, 15 pins are over 300 ps, 1,486 over 250 ps and 4,666 over 200 ps.

**Hold in shift and capture is at the crossings into core_clk.** With
``test_mode`` set to 1 in the flow's own view of T26b's global route
database (placement estimate), 152 register inputs have hold slack under
50 ps that they do not have with it at 0; 76 are under 30 ps and 3 under 0:
``u_core_regs.tap_req_sync.meta`` (-68.0 ps), ``u_core_regs.ahb_req_sync
.meta`` (-66.7 ps) and ``u_core_regs.bist_start`` (-16.4 ps). Sign-off had
-86.3 ps at the first. tdo's output hold in shift and capture (-2.9 ps at
SS) is timed against core_clk's mean arrival at the core registers there and
against tck in the flow's constraints, so no repair saw it.

**Record T26's own reads at the global route left out the wires.** They
loaded ``5_1_grt.odb`` from disk and called ``estimate_parasitics
-global_routing``, but a database read from disk carries no global routes,
and on T26b's global route database that estimate gives no wire capacitance
at all (``net55040``: 0 fF, against 7.6 fF in the placement estimate and
20.4 fF in the extraction), even after ``read_guides``. T26's -130 ps and
GT1's -67.85 ps setup and +3.2 ps and +12.7 ps hold were therefore read
without wire load and compare only with each other. This record judges T27
by sign-off alone.

Changes for T27
---------------

Commit 7d09a26:

* ``flow/attn_slice/pdn.tcl``: M8 and M9 strap sets at 5.0, 11.25, 17.5
  and 23.75 um; ``flow/bumps.py`` and ``signoff/attn_slice.bumps.toml``
  with them.
* ``flow/attn_slice/post_place.tcl``: gate cloning off in the placement
  repair (the unclocked clone of T23 to T26b came from there), and the
  high-fanout trees built again by gain (``flow/attn_slice/gain_trees.tcl``,
  trial GT1 of record T26).
* ``flow/attn_slice/pre_grt.tcl``, at the global route:

  - a leaf buffer with a clock pin more than 60 um away gets a BUFx4 at the
    centre of its far pins, before the clock balance (on T26b's global route
    database: 8 such leaves, the farthest pin 111 um away);
  - the repair aims at 240 ps of slew (``SLEW_MARGIN`` 20);
  - after the stock repair, with ``test_mode`` at 1 for the step, every
    register input under 30 ps of hold that is not so with ``test_mode`` at
    0 gets BUFx2 at its input one at a time until it reaches 30 ps (on
    T26b's database: 76 inputs, the synchronizers with 7 and 8 buffers);
  - two BUFx2 between the TAP's tdo register and its port.

T27: make slice from the floorplan
----------------------------------

``make slice NUM_CORES=12`` at commit 7d09a26, from the floorplan (the
stamps found stage 2's ``pdn.tcl`` changed).
