=============
Design review
=============

The plan was checked by working concrete cases through it. Every fault below
was shown with a failing case, and the plan was fixed at the cause with no
requirement eased. Rows R and m are from the first round, rows S1 to S19
from the second, rows S20 to S27 from the review of the clock trunk plan
and rows S28 to S31 from the runs after it.
The last column names the bench run (``+test=...``) or sign-off item that
covers the fix. A status closes the fix column where the scripts or later
runs have settled the row or left it open.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two reads of one partition return in consecutive cycles while the
       first beat still drains into the partition, and a one-beat staging
       register can refuse the second only by decoding ``axi_rid`` into
       ``axi_rready`` in the same cycle (81 ps left).
     - serious
     - Input register for every beat, two 512-bit staging entries per
       partition, and a registered ``axi_rready`` that stays high while every
       partition with reads outstanding keeps a free entry.
     - ``+test=workload`` (bunched returns, ``token_cycles`` and every
       result row checked)
   * - R2
     - The pair update through subtract, exp, add, log and add takes 14 to
       16 cycles against the 12 allowed.
     - serious
     - One table unit for ln(1 + exp(-d)), scale factors outside the loop.
       The loop is 11 cycles.
     - merge-unit assertion in every run, bit-exact results in every run,
       setup timing of the merge unit in mode func
   * - R3
     - With 32 reads outstanding a block lands by 4L + 124 cycles, so at
       L = 400 the slice runs at about 27 cycles a token.
     - serious
     - 64 outstanding per partition. The fill takes 2L + 252 cycles and holds
       the rate up to L of about 380.
     - ``+test=workload`` with latencies up to 300 cycles
   * - R4
     - Two products a cycle into one FP32 accumulator behind a two-stage
       adder either halves the rate or needs a one-stage FP32 add.
     - serious
     - Feed-forward pair sums into two accumulators alternating by cycle,
       with the summation order fixed in the spec and the model.
     - bit-exact scores in every run, setup timing of the score unit in mode
       func
   * - R5
     - Four queries of 16 tokens at latency 100 hold their slots about 1,950
       cycles each, about 30 cycles a token.
     - serious
     - Two split slots per partition, reads started on the K/V credit, and
       the shortest context for the full rate stated in the spec (48 tokens
       at L = 300).
     - ``+test=shortctx`` (rate recorded), ``+test=workload`` at 64 tokens
       or more
   * - R6
     - A context of 1,000 tokens ends in a block with 8 valid tokens, and the
       stale 8 change m and l, or give NaN through 0 x Inf.
     - serious
     - Each split carries its last block's valid count, and tokens past it
       are skipped without a K/V read or an update.
     - ``+test=edges`` (contexts 1, 15, 17, 1,000)
   * - R7
     - The first token forms o x 0 + p x v, and o is whatever the
       accumulator held, so a NaN left there survives. The merge's running
       row has the same fault.
     - serious
     - The first token of a split writes p x v, and the first partial of a
       query is copied into the running row.
     - gate-level simulation from all ones and from random starts,
       ``+test=edges``
   * - R8
     - ``query_ready`` stays high until the edge after ``core_rst_n`` falls
       and a beat is lost. A synchronizer on ``ahb_hresetn`` or ``trst_n``
       loses the first transfer after release.
     - serious
     - Handshake outputs gated by the raw core reset, ready outputs raised
       only after every partition left reset, ``ahb_hresetn`` timed as an
       input, ``trst_n`` straight to the TAP.
     - ``+test=resets`` (mid-traffic, first cycle after each reset)
   * - R9
     - A core reset after the acknowledge of an AHB map read returns a
       cleared value with OKAY, or leaves the request up so the core repeats
       a table write or a BIST start after reset.
     - serious
     - The fabric and TCK sides see the core reset through their own
       synchronizers and end a pending access with ERROR or ERR. The core's
       request detector resets to the seen state.
     - ``+test=resets`` (core reset in each cycle of an AHB access and a TAP
       fetch, at the minimum length)
   * - m1
     - The single-port query buffer would take a broadcast write every cycle
       besides a score read every second cycle.
     - minor
     - Broadcast one word every 2 cycles, held in a register and written in
       the score unit's free cycle.
     - ``+test=workload`` (queries arrive while splits compute)
   * - m2
     - ``LANES`` of 3 or 4 cannot be fed by a 64-bit accumulator port, and
       128 does not divide by 3.
     - minor
     - The RTL accepts 1 and 2 and stops elaboration otherwise.
     - elaboration check in the RTL. No bench run, because the bench does
       not override parameters
   * - m3
     - An RRESP error or a bad descriptor had no outcome, and a dropped
       query would stall the in-order results.
     - minor
     - A quiet-NaN row in its place and a sticky error bit.
     - ``+test=errors``
   * - m4
     - A core reset during BIST could leave a map that reads as a pass.
     - minor
     - A DONE bit set by the last march element, and a map that reads 0
       until DONE.
     - ``+test=mbist`` (map read before DONE and after a core reset)
   * - m5
     - A 20 ns output delay on ``tdo`` against the rising edge leaves nothing
       for a falling-edge launch.
     - minor
     - The delay is written against the launching falling edge.
     - port budget check of ``tdo`` in mode func
   * - m6
     - The bands were at 84 to 86% of their tracks.
     - minor
     - Bands of 18 um (south) and 12 um (north), with the band registers
       grouped at the partition boundaries.

       Status: superseded by S11 and S18 (north band 24.3 um, south band 27.0
       um).
     - global and detailed routing of the top
   * - m7
     - Scan chains 0 to 7 carried all of the top's flops.
     - minor
     - The top's flops are spread over all 16 chains.
     - scan shift simulation through every chain
   * - m8
     - The merge unit was busy only half the time in the power virus, and no
       KV macro can be accessed every cycle in this data flow.
     - minor
     - The merge takes one element every 2 cycles. The IR analysis adds the
       per-macro power to every macro.
     - IR analysis at every level with the activity of ``+test=workload``
   * - m9
     - The partition estimate left out the second multiplier of each PV
       lane, and the top's left out the staging entries.
     - minor
     - The first synthesis sets the sizes, and ``LANES`` stays at 2 unless
       the count is far off.
     - floorplan check of utilization in CI
   * - S1
     - With q = k = 2048, V = 1 and 32 tokens in one-block splits, both
       partials carry the same m + ln(l) = 2^25.5, the ln 2 of the update
       rounds away, and the result is 2.0 instead of 1.0.
     - serious
     - Partials carry m and r = ln(l) apart, and the merge uses
       d = (M - m_i) + (R - r_i). The loop stays within 12 cycles.
     - ``+test=merge_order`` (this case, result 1.0 in every dimension)
   * - S2
     - Scan capture (``test_mode`` 1, ``scan_en`` 0) is in no timing mode,
       so a 60 ps path from an AHB register into a core register with the
       fabric tree 150 ps early fails hold unseen, and the macros make
       random accesses during capture.
     - serious
     - A ``capture`` mode with every domain on ``core_clk`` at 10 ns, and
       macro enables held off by ``test_mode`` as well as ``scan_en``.
     - setup and hold in mode capture at SS and FF
   * - S3
     - A core reset in the middle of a query or result row leaves the north
       ports out of step for good, because no beat marks a row's start.
     - serious
     - The core reset also resets the tensor engine's query and result
       ports. Both ends discard partial transfers.
     - ``+test=resets`` (core reset inside a query and inside a result row)
   * - S4
     - With ARID set to the partition, the router may return 64 beats of ID
       0 and then 64 of ID 1, and one partition drains a beat in 4 cycles,
       so the rate halves to 32 cycles a token.
     - serious
     - One ARID (0) for all reads and a 256-entry queue of partition numbers
       in issue order.
     - ``+test=workload`` (``token_cycles``), AR constants checked in every
       run
   * - S5
     - Merging in arrival order makes the result depend on memory latency:
       V = 2^26, -2^26 and 1 in three splits give 1/3 in order 0, 1, 2 and
       0 in order 0, 2, 1.
     - serious
     - A tag is reserved for each split when it is dealt, and partials are
       merged in deal order.
     - ``+test=merge_order`` (this case with split 1's reads delayed so the
       splits finish out of order), bit-exact results under random latency
       in every run
   * - S6
     - An AHB reset during a table write clears the request and its payload
       together while the core samples the payload, and a wrong entry is
       written.
     - serious
     - Only the request flop is reset, and the minimum ``ahb_hresetn`` length
       covers a request already in the core's synchronizer.
     - ``+test=resets`` (``ahb_hresetn`` in each cycle of a table write, at
       its minimum length)
   * - S7
     - The clock tree builder hangs every SRAM on the tree of the clock gates,
       so all nine SRAM clock pins of the partition share one leaf buffer
       (277 fF, 1,037 ps slew, 464 ps of wire delay) and 2,169 endpoints
       miss hold after the tree.
     - serious
     - The SRAM clock pins leave their net before the tree is built, and each
       SRAM then gets a clock buffer of its own fed from the branch above
       the nearest register leaf.
     - run P3 (partition clock tree, hold met after repair)
   * - S8
     - A partition's ``scan_out`` travels up to 600 um to the west edge
       within half a functional period (run T2, -235 ps), and chains pass
       between clock trees without a lockup latch.
     - moderate
     - Chains run through the partitions first and end on the top's
       segment, and a lockup latch stands on every hop out of a partition
       and at every change of clock domain inside a segment.
     - run T3 (placed timing), scan shift simulation
   * - S9
     - The top's registered core reset drives every unit from one register,
       and its buffer tree takes 1,162 ps across the control end.
     - moderate
     - The register is copied, after the first placement, once for each
       40 um tile of its loads (synthesis would merge copies written in the
       RTL).
     - run T3 (placed timing)
   * - S10
     - ``axi_arready`` arrives 500 ps into the cycle and reached the
       outstanding counters through ten levels of logic (-166 ps).
     - moderate
     - The pacing and outstanding counts take the handshake one cycle late,
       and the partition just handed over is held ineligible for that
       cycle, so the limits are unchanged.
     - ``+test=workload`` (16.42 cycles a token, unchanged), run T3
   * - S11
     - The plan's 12 um north band carries about 500 wires next to the
       control end beside its own registers, and global routing of the top
       overflowed there and over partition 0.
     - serious
     - The north band is 24.3 um, the strip 802.44 x 200.61 um, and the
       control units are fenced into the control end.

       Status: the strip has been 838.08 x 209.52 um since S18.
     - run T3 (global route)
   * - S12
     - The merge unit is one register stage wide across the control end: the
       pair path takes operands from the intake (north-east), the store and
       the scheduler (south) within one cycle, and placed across 100 x 198 um
       it misses setup by 213 ps (run T5).
     - serious
     - Closed without an RTL change. With the merge unit fenced north of the
       block table, the fetch unit at the AXI pins and the split chain left
       free, the top meets setup after placement.
     - runs T6, T7
   * - S13
     - The synthesized top merged the BIST select register into its equal
       twin, so the constraints' case analysis found no register and every
       timing mode stopped.
     - moderate
     - The running status is the select register itself.
     - ``signoff --early`` on the synthesized top in CI
   * - S14
     - A stitched top drives each chain's last stage onto ``scan_out`` in
       functional mode, while the RTL ties the port low, so every bench run
       on the top's netlist fails its ``scan_out`` check (run G1).
     - moderate
     - The flow ANDs each chain end with ``scan_en`` at the port.
     - run G2 (flat BIST run passes on the placed top)
   * - S15
     - The partial store against the north edge closed the end of the north
       band: its 500 wires into the control end had M6 over the store and
       a 4 um channel, and global routing spilled over partition 0, where
       only M7 crosses.
     - serious
     - The store's top edge is level with the partitions', and a soft
       placement blockage keeps the passage above it free of cells. From
       run T8 the store stands on the block-table banks, 11 um lower, which
       makes the passage 35 um high.
     - runs T6, T7, T8
   * - S16
     - A lockup latch on a chain hop into partition 1 or 3 opens on the
       falling edge, so in func mode the hop has half a period to reach the
       partition's first scan flop, and the partition's timing model keeps
       that arc whatever ``scan_en`` is (-109 ps after the tree).
     - moderate
     - The hop into each tail partition passes an AND with ``scan_en`` after
       the lockup latch, as the chain heads do, so case analysis removes the
       arc from func and bist.

       Status: the AND is in the RTL since run L2 (``chain_in``), and the scan
       script finds and places it.
     - run T8
   * - S17
     - The top's register tree spreads from about 800 to 1,170 ps at SS, so
       scan hops between its branches fail hold by up to 227 ps after
       12,552 hold buffers.
     - serious
     - The tree builder balanced gated branches against the free register
       tree with chains of about 12 delay buffers at both roots, and its
       H-tree over the 4:1 strip turned north and south at each level. The
       register tree is now a trunk of fixed buffers with taps, the tree
       builder builds only below the taps, and taps, leaves and the test
       clock muxes are balanced by measured arrival: 1% to 99% of the top's
       registers within 759 to 858 ps at the placement estimate (run T15,
       T8: 450 to 1,102 ps). The hold buffer count did not fall (15,949 in
       T14), because nearly every scan hop needs one against the flow's hold
       margin. Extracted skew and hold at every corner are not measured yet.

       Status: built as the design spec's Clocking plan describes. Open until
       a top routed with the trunk is measured.
     - runs T10 to T15 (clock tree stage log)
   * - S18
     - The read staging unit (about 4,600 flops, 2,100 um2) and the fetch
       unit do not fit the plan's 18 um south band beside the lanes: a tenth
       of the staging registers were placed in the north band, and 1,536 of
       the congested routing entries were 512-bit read data climbing over
       the centre partitions (run T7).
     - serious
     - The south band is 27 um, the strip 838.08 x 209.52 um, and the staging
       unit is fenced with the fetch unit into 320 um of the band at the AXI
       pins.
     - run T8 (global route)
   * - S19
     - The partitions' scan pins are on their west edges and only M7, which
       runs north to south, crosses a partition. Each chain hop from
       partition 0 to 1 and from 2 to 3, and each chain input for partition
       2, runs from one west edge to the next, and global routing left all
       of them across the partitions as overflow (run T8b).
     - moderate
     - The lockup latches and gates of each hop stand fixed in the north band
       above the channel west of the partition that they serve, so that
       every hop runs along the channels and the band.
     - run T8 (global route), scan shift simulation
   * - S20
     - Clock gates hang one level down in the tap trees, so the registers
       behind a gate and its own tree arrive up to 200 ps after the free
       registers of the same tap, which breaks the port registers' 55.6 ps
       bar and brings hold buffers back (review of the trunk plan).
     - serious
     - After the taps are balanced, every leaf buffer whose registers are
       early on the top registers' mean by more than half a buffer step gets
       a chain at its input. Gates are not cloned per tap.

       Status: in the scripts (FLW-0979). In run T12 it raised the 1% point of
       the top's registers from 612 to 767 ps. In run T14 it also delayed the
       fabric and TCK registers as early core registers, so those are now left
       out of every mean (T15: 5.7 ps from the core mean in ``test_mode``).
       The port registers against 55.6 ps are not measured yet.
     - clock tree stage log (FLW-0979), clocks check
   * - S21
     - An SRAM hung on the net that feeds its nearest leaf can end behind an
       unrelated clock gate and lose its clock when that group is idle or in
       BIST.
     - serious
     - No change. The flow walks back from each leaf through buffers only
       and takes a leaf only if that walk ends on the ``core_clk`` port net,
       so a leaf behind a gate is never chosen. The plan's text now says so.

       Status: settled by the SRAM step of the post-CTS script, which takes
       only a leaf that reaches the SRAM's own clock root through buffers. No
       record quotes the trunk runs' FLW-0952 lines, and gate-level BIST has
       not run on a trunk database.
     - gate-level BIST (all 31 macros), clock tree stage log (FLW-0952)
   * - S22
     - The feeder to the control end reads as one unbuffered wire, and the
       balancing chains are sized on the placement estimate at SS, so the
       control end can land 25 to 100 ps off the bands at FF and after
       routing.
     - serious
     - The feeder has a trunk buffer every 100 um, as the spines do (text
       fixed). Re-balancing on extracted parasitics after routing and a
       skew check at FF are open.

       Status: the feeder's buffers are in the trunk script. Re-balancing
       after routing and the skew at FF are still open, since no trunk top has
       been routed.
     - clocks check at every corner
   * - S23
     - A lopsided partition trunk would clock the east partitions 32 to
       125 ps after the west ones, which one chain at the root cannot fix.
     - moderate
     - No change. The port stands in the channel between partitions 1 and
       2, and the pair buffers at the middle of each pair, 164 um on either
       side, so both branches are equal by construction, behind a buffer at
       the port.

       Status: settled by the partition trunk step, which puts each pair
       buffer midway between its two partitions. The partitions against the
       top's registers are recorded only for T8 (9.6 ps).
     - clocks check (partition pins)
   * - S24
     - The partitions are balanced on the middle of their 316 to 441 ps
       clock paths, and their trunk shares no buffer with the top's, so a
       partition-to-merge path can lose about 245 ps to skew and derate
       where the plan counts 12 ps.
     - moderate
     - Open. Balancing on the partition's port registers and branching the
       partition trunk from the top trunk are the fixes in view.

       Status: open, no change in the scripts. Flat timing has run only on T8.
     - flat timing
   * - S25
     - Padding the near taps to the farthest one leaves about 0.8 ns of
       latency that no two regions share, about 70 ps of derate on paths
       between regions.
     - moderate
     - Open. The control end at the centre of the strip (the fallback plan)
       or more risers would shorten the trunk.

       Status: open. T15 puts the top's registers at a median of 792 ps at the
       placement estimate.
     - slack check
   * - S26
     - If a fabric or TCK register clocks before the core register that
       follows it in a chain, the shift hop fails hold.
     - moderate
     - No change. Every chain step between clock domains has a lockup latch
       (the scan stitching script), and the test clock muxes put the
       fabric and TCK registers within 10 ps of the core mean at SS.

       Status: the lockup latches are in the stitching script, and the test
       clock balance brings the fabric and TCK registers to 5.7 ps before the
       core mean in T15. Sign-off of T26b timed shift and capture on the
       trunk top and found -86 ps at the core synchronizers, where the TAP's
       and the AHB slave's registers launch about 0.18 ns before the core
       registers (S29). In T27 hold passes in shift and capture at SS and
       TT, and all 16 chains shift in the scan simulation.
     - hold check in shift and capture, scan shift simulation
   * - S27
     - In test_mode the TAP runs on ``core_clk`` while its ports keep half
       the TCK period.
     - minor
     - No change. Test ports take half the period of the clock that times
       them, 5 ns in shift and capture, and ``test_mode`` is a port, not a
       TAP register.

       Status: settled by the constraints. In ``shift`` and ``capture`` the
       TAP ports take half of the 10 ns period, counted from the TAP
       registers' own mean through the test clock muxes (interface note, Port
       budgets). Not yet timed by sign-off on a trunk top.
     - slack check in shift and capture
   * - S28
     - pdngen leaves out a strap that stands 1.5 um from another set's strap
       of the other net, without a message.
     - major
     - The four M8 and M9 strap sets stand 6.25 um apart (offsets 5.0,
       11.25, 17.5 and 23.75 um) and the bump list follows them.

       Status: fixed in T27. Up to T26b the VSS straps of the sets at 10.5
       and 23.0 um were missing, so VSS had half of VDD's straps and the IR
       check stopped on a VSS source on no wire. T27 has 133 straps of each
       net on M9, and its VSS drop is measured (2.88%).
     - ir check, the strap count in record T27
   * - S29
     - In shift and capture the crossings from the TAP and the AHB slave
       into ``core_clk`` are timed on one clock, but the flow's mode holds
       ``test_mode`` at 0, so no hold repair sees them.
     - major
     - At the global route ``test_mode`` is set to 1 for one step, and every
       register input under 30 ps of hold only in that state gets BUFx2 at
       its input; tdo gets two BUFx2 before its port.

       Status: fixed in T27 (114 buffers at 61 inputs, the synchronizers
       from -68.0 and -60.2 ps to +40.7 and +35.6 ps at the estimate).
       Sign-off passes hold in shift and capture at SS and TT.
     - slack check in shift and capture
   * - S30
     - The repairs after the placement's gain step string a high-fanout
       register tree out again: on run T27 ``u_read_staging.read_sel[0]``
       reached its 1,028 loads through twelve buffers in a row, 0.91 ns of
       the 1.111 ns period, and 206 of the 278 slew misses at SS sat on such
       trees' wires.
     - major
     - The timing ECO at the global route (``make slice-eco``) takes every
       register tree of 64 or more loads behind 4 or more buffers in a row
       out and builds it again from its loads' places, with one buffer
       beside the register (record E1).

       Status: partly fixed in run E1: setup from -156 ps on 359
       endpoints (T27) to -90.6 ps on 54, and slew misses at SS from 278
       to 43 pins. The worst path left runs through a gate's tree, which
       the ECO does not build again (record E1).
     - slack and electrical checks
   * - S31
     - The port budgets count from the register clock pin at the mean
       arrival, which the constraints pick when they are read. Read in a
       session without wires they picked ``u_read_staging.read_sel[3]``'s
       clock pin, 364 ps at FF against a mean of about 585 ps on T27's global
       route database, and a hold repair then went after 744 port inputs
       that sign-off passes.
     - major
     - The ECO picks the pins in a session of its own on the placement
       estimate and writes the constraints out with them
       (``flow/eco_sdc.tcl``).

       Status: open for the flow's own stages. They keep the pins that the
       clock tree step picked when it read the constraints before its
       placement estimate (``u_scheduler.u_chain.stage_data[0][22]`` for
       ``core_clk`` in T27's 5_1_grt.sdc); how far that pin's arrival lies
       from the mean was not measured.
     - slack check at the ports
