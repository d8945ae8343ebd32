P12: RTL repairs and the partition laid out again
=================================================

Four faults of the RTL and two weak checks were found by directed runs
against the interface note and the design spec. This record gives each
fault, its cause and fix, the bench runs that show it, and the partition's
layout and sign-off on the repaired RTL (run P12). The RTL changes are in
commits ff463fa, b0f9a50 and 80fdb07, the SLVT check in ccfaada.

Faults and fixes
----------------

BIST start and the query port. ``query_ready`` stayed high through a whole
memory BIST run, so a descriptor sent just after a start was taken two core
cycles after the start's OKAY and its block-table lookups read the pattern
that BIST was writing. ``query_intake`` had no BIST input, and ``core_regs``
refused a start on ``busy``, which counts a query only from the cycle after
its descriptor is taken, so a start and a descriptor could also meet at one
edge. ``core_regs`` now decides a start one core cycle after it sees it,
against ``busy``, a run and a start, and its ``query_hold`` register closes
the port (``query_ready`` and the intake's valid in ``attn_slice``) from the
edge that sees the start until one cycle after DONE. A descriptor taken at
that edge or before refuses the start, so the two are exclusive at every
edge, from AHB-Lite and from the TAP alike.

TAP start against a table access. A start was refused while a table access
was open or decoded in the same cycle (``tbl_req`` and ``ahb_new &
table_access`` in the refusal), a condition that no document gives, and for
a start from the TAP the refusal was silent. Those terms are gone. The
access ends OKAY if it reached the table before the start and ERROR after
it, as during BIST.

``tdo`` under ``trst_n``. The falling-edge ``tdo`` register had no reset,
so with ``tck`` stopped it kept its value through ``trst_n``. It is now
reset asynchronously by ``trst_n``. In Test-Logic-Reset its input is 0, so a
release near a falling edge of ``tck`` cannot change it. It stays out of the
scan chains like the TAP's other asynchronously reset registers.

K/V set credit. The PV unit returned a set's credit once it had read the V
words of the block's last token, 89 cycles into the next block (partition 0
at L = 300), so the fill of the block after next had 935 cycles instead of
1,024. The score unit now returns it at the K read of the block's last
valid token, one cycle before the next block starts. A fill writes all 256 K
words before its first V word, at most one word a cycle, so the V half of a
refill arrives at least 256 cycles after the credit, while the PV unit's
reads of the old V words end 88 cycles after it. The PV unit runs a fixed
delay behind the score unit with no stall. Two assertions in
``part_kv_buffers`` check both rules; a copy of the RTL with the credit at
each block's first token (outside the repository) stopped on the first one.

BIST select. ``u_bist_ctrl.bist_active`` and ``u_bist.mem_active`` were
held by case analysis in ``func`` and ``bist``. Since they are also the
``running`` registers, that cut every path they launch (table block, start
refusal, ``ahb_error``, the BIST bus) from both at-speed modes. Both case
analyses are removed, so ``func`` and ``bist`` time every path of the select
and now hold the same values. The timing ECO repairs with the ``func``
constraints, so it covers those paths too.

SLVT share. It was counted on the placed partition of run P2 only.
``flow/check_vt.tcl`` now counts the logic cells of each level's final
database (``make vt-partition``, ``make vt-slice``), both part of ``make
signoff``'s own checks, and CI counts the placed partition (``make
vt-placed``). ``make vt-selftest`` swaps every logic cell of the database
to its SLVT twin in memory and sees the check fail (45,577 cells swapped,
100%).

Bench runs
----------

Each new run fails on the RTL before the repairs (commit 1f8930a, built with
Verilator) and passes after.

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - ``+test=bist_query``
     - FAIL, 629 errors (``query_ready`` high in cycle 438 during BIST, a
       descriptor taken at the edge of a TAP start, rows from reads in no
       block-table page)
     - PASS
   * - ``+test=tap``
     - FAIL, 3 errors with ``tck`` stopped (``tdo`` 1 with ``trst_n`` low in
       Shift-DR) and 6 errors in the table sweep (``BIST_STATUS 00000000,
       expected RUNNING`` at offsets 30 to 34)
     - PASS (11 accesses OKAY before the start, 9 ERROR after)
   * - ``+test=stream``, L = 360, splits of 1, 2 and 4 blocks
     - 16.49, 16.48 and 16.43 cycles a token: FAIL (limit 16.05)
     - 15.965, 15.920 and 15.928: PASS

The ``tck``-stopped power-up part of ``+test=tap`` passes on the old RTL in
Verilator, which starts ``tdo`` at 0; it fails only from a start of 1 or X.

Stream at fixed latency, cycles a token for splits of 1, 2 and 4 blocks (own
Verilator runs, latency as the memory model counts it, one less than L):

.. list-table::
   :header-rows: 1

   * - latency
     - before
     - after
   * - 300
     - 15.92, 15.90, 15.91
     - 15.91, 15.88, 15.89
   * - 330
     - 16.06, 16.01, 15.98
     - 15.94, 15.90, 15.91
   * - 340
     - 16.19, 16.17, 16.13
     - 15.95, 15.91, 15.92
   * - 370
     - 16.64, 16.63, 16.59
     - 15.98, 15.94, 15.94
   * - 380
     - 16.79, 16.79, 16.74
     - 16.13, 16.09, 16.05

With the credit repair alone the workload case measures 16.29 (16.42
before). Over 24 random draws of the workload as the Bench runs table
defines it (generated outside the repository), 6 draws stayed above 16.5
(16.53 to 16.72), against 10 before (16.13 to 16.71). Idle counts per
partition on those six draws (own probes in Verilator) gave the causes:

.. list-table::
   :header-rows: 1

   * - cause
     - idle cycles, four partitions together
   * - deals waiting for a partial tag (fetches started 120 to 580 cycles
       after the credit instead of about 15)
     - 455 to 1,207
   * - the fill after a partial block of t tokens, about 882 - 64t at
       L = 300
     - 1,739 to 2,568
   * - returns held by the AXI model, return back-pressure
     - about 0 on the fills that held a block up

A tag is held from its reservation to the end of its merge, the merge unit
takes one partial every 256 cycles, and with one-block splits the ring of 12
is often full, so deals waited. The set-credit repair made it worse on one
draw (16.56 to 16.72), since deals came earlier. The fix (commit b0f9a50)
has three parts. The scheduler deals without a tag and reserves tags later,
in deal order, so only the split descriptor waits for its tag. The fetch
unit forecasts each partition's next credit and starts a split's first block
up to 256 cycles before it. The read staging unit holds the first word of a
block until the set's credit, so the partition still receives words for a
set only with its credit. A split is dealt ahead only when the splits before
it in that partition have their tags, so a credit that held-back words wait
for never waits on a merge.

.. list-table::
   :header-rows: 1

   * - workload draws
     - credit repair alone: worst, above 16.5
     - with the read-ahead: worst, above 16.5
   * - 24 draws
     - 16.72, 6
     - 16.20, 0
   * - 100 further draws
     - 16.73, 17
     - 16.28, 0
   * - three built worst cases (five one-token partial blocks)
     - 16.91, 16.68, 16.67
     - 16.29, 16.34, 16.21

The ``+test=workload`` run now also runs three of the draws
(``workload_draw1`` to ``workload_draw3`` from ``model/gen_cases.py``), each
after a core reset and each held to 16.5. On the RTL before the read-ahead
they measure 16.57, 16.70 and 16.55 and the run fails. On b0f9a50 the
workload case measures 15.99 and the draws 16.18, 16.24 and 16.15, and
one-block streams keep 16 cycles a token up to L = 500. Queries that mix
split lengths of 1, 2 and 4 blocks in one stream measured 16.5 at L = 300
before these changes; that was not traced further.

The first placement of the top on b0f9a50 (flow mode, SS) showed the cost
of the read staging's new first-word test. Partition 2's drain clock gate
missed its enable check by 676 ps on the placement estimate (-371 ps after
the placement repair), from ``u_read_staging.word[2][0]`` through the word
select's tree of sixteen buffers, an AND4 and five 78 ps wire buffers. The
test now reads a ``block_open`` register of its own, kept equal to (word !=
0 or beat != 0) and checked by an assertion (commit 80fdb07, bench figures
unchanged), and the top was started again on it (run T28).

Not checked: the rest of the read-ahead's timing, which T28 will show, and
how it shares the return channel when L is under 256 (the early beats then
hold it until the credit; streams at L = 20 to 100 showed no loss).

The full bench through ``signoff run signoff/attn_slice.toml --only
lock,design,bench,mutants,coverage -j 4`` on ff463fa: lock, design (12
runs), bench (17 items), coverage and mutants pass. Mutants: 28 of 30 in
the whole draw and 15 of 20 in control logic (2 more proved equivalent).
Of the five survivors, one can be seen at the ports: an accumulator macro's
read enable stuck at 1 (107) lets reads through in ``test_mode``. The
``+test=mbist`` run now ends with a BIST in ``test_mode``, where no macro may
be enabled and the map must read all 31 passes. It reads 0x7FFFFFEF on that
mutant, and a second mutant run in its own folder caught 18 of 20 in control
logic. The other four change nothing at the ports:

* 8, ``u_score.acc_hold[18]`` inverted on the hold input: with two lanes
  the hold register is read only in the cycle after step 62, in which it is
  always reloaded from the sum, so the inverted hold path is never read.
* 21, the NaN compare of the running max taking exponent 0xFD for 0xFF:
  the largest finite score is about 2^124.5 (exponent 0xFB), and the only
  NaN that reaches that input is the quiet NaN, whose ordered key is above
  every other.
* 94, ``read_staging``'s ``occupied != 0`` stuck at 1: it only loads the
  K/V word registers of partition 1 in cycles where ``kv_valid`` is low, and
  the partition takes a word only with ``kv_valid``.
* 111, ``bist_seq``'s ``element_second`` stuck at 1 in a query buffer
  sequencer: the one-operation elements {w0} and {r0} become {w0, r0} and
  {r0, r0}. The added reads expect what the macro holds, a stuck bit is
  found by the other elements' reads either way, and the longer element
  still ends within the time that the 256-word shapes set (5,363 cycles
  with and without it).

The read-ahead (b0f9a50) changed the draw: 27 of 30 and 19 of 20, with
two new survivors in the fetch unit's credit forecast, 23 (the countdown
that never counts) and 90 (every beat counted as a block's last). Both only
turn the read-ahead off, which the bench's latencies did not need. The
stream run now ends with one-block splits at L = 460, where only the
read-ahead keeps full rate: hand copies of both mutants measure 17.232
there against 15.928 and fail. The mutant run on that bench (``--only
lock,design,bench,mutants``) caught 28 of 30 and 19 of 20, the survivors
being 8, 21 and 111 above.

``make units`` and ``make xcheck`` pass.

P12: the partition
------------------

``make partition-views NUM_CORES=10`` at ff463fa on a new machine with an
empty build folder, 49 minutes from synthesis to the views.

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - synthesis
     - 142 s
   * - global placement
     - 151 s
   * - clock tree
     - 288 s
   * - global route
     - 275 s
   * - detailed route
     - 1,536 s at 10 threads, 19.5 GB: 0 violations after seven passes
       (13,230, 1,912, 1,392, 45, 8, 8, 0)

SLVT on the routed partition (``make vt-partition``): 5,448 of 52,324 logic
cells, 10.4%.

Sign-off of the base variant (``signoff run signoff/attn_partition.toml -j
3``, stopped once slack had failed): setup -3.0 ps at SS in func and bist on
2 of 8,695 endpoints, every other check it reached passed::

    FAIL  slack        70 of 72 items passed, 1152 s
          fail setup/func/SS: -0.002992 ns (at least 0), _88644_/QN to
          u_emitter.u_log.partial_sum_q[20]$_DFF_P_/D; 2 of 8695 endpoints miss

The path is 27 cells in 0.98 ns of data arrival behind a 0.47 ns launch
clock, seven of them RVT.

Threshold ECO
-------------

``make partition-vt`` (``flow/vt_eco.sh``, ``flow/vt_eco.tcl``) has
sign-off extract the base variant (``--only parasitics``) and times it on
that extraction with the functional constraints, both corners loaded. Its
view of the worst endpoint equalled sign-off's (-3.0 ps). It swapped 16
cells from RVT to LVT, each the slowest cell with a faster flavour on the
path then worst, and stopped at the 10 ps margin::

    vt_eco: _81500_ XOR2x2_ASAP7_75t_R to XOR2x2_ASAP7_75t_L, worst setup -3.0 to -0.0 ps
    ...
    vt_eco: _67793_ OR3x1_ASAP7_75t_R to OR3x1_ASAP7_75t_L, worst setup 9.7 to 10.9 ps
    vt_eco: 16 cells swapped, worst setup 10.9 ps at slow, worst hold 7.3 ps at fast

An own session with the flow's extraction and the flow's constraints had put
that endpoint 118 ps clear, with about half the load that sign-off gives the
clock buffers' nets, so the stage does not use the flow's timing. The
difference was not traced.

Sign-off of the vt variant
--------------------------

``signoff run signoff/attn_partition.toml -D variant=vt -j 5 --out
build/so/attn_partition --record`` (``make signoff-partition``'s command),
1,103 s while the top's flow ran beside it: SIGNOFF OPEN, 27 checks passed,
mutants the only open item. A first run without ``--record`` failed record
only, on the figures that had changed since P11 (the workload's, the new
draws' and the exception count, 3 to 2 with the BIST select's case analysis
gone); the second run wrote them to ``runs/signoff.csv``::

    SIGNOFF OPEN attn_partition (not signed off): 27 passed; open: mutants

.. list-table::
   :header-rows: 1

   * - item
     - P11
     - P12
   * - setup, SS
     - +20.8 ps
     - +10.9 ps (base variant -3.0 ps)
   * - hold, FF
     - +10.1 ps
     - +7.3 ps
   * - cells synthesized
     - 47,633
     - 47,484
   * - power
     - 63.5 mW
     - 63.5 mW
   * - IR drop
     - 0.785% VDD, 0.788% VSS
     - 0.788% (5.5 mV)
   * - mutants, whole draw and control
     - 25 of 30, 19 of 20
     - 25 of 30 (the same five survivors), 18 of 20
   * - SLVT
     - 10.6% (P2, placed)
     - 10.4% of logic cells on the final database

Own checks on the vt variant: ``make xcheck-partition`` XCHECK PASS, ``make
scan-sim-partition`` SCAN PASS (8 of 8 chains), ``make vt-partition`` 5,448
of 52,324 logic cells SLVT (10.4%). The layout picture
``runs/attn_partition_route.png`` is P12's base variant
(``final_routing.webp.png``, shrunk four times by ``flow/shrink_png.py``),
which the ECO leaves unchanged in shape.

The control draw's two survivors change nothing at the ports under the
interface's rules (own Verilator runs with hand copies of each mutant,
outside the repository; no formal proof):

* 111, ``pv_unit``'s ``stage_valid`` without its reset: the register shifts
  in ``busy``, which keeps its reset, so it empties within 8 edges of any
  reset, and the core reset's minimum of 160 ns gives the partition more
  than 140. A core reset at 160 ns on the last token of a split, at 9
  positions, gave port traces equal to the clean RTL's. A 4.5 ns reset,
  below the minimum, gave wrong rows at 4 of the 9.
* 95, the accumulator sequencer's ``mem_pol`` on the edge where an element
  ends: ``mem_ce`` falls on the same edge, and the next start sets the
  polarity on the edge where ``mem_ce`` rises, so the changed value is never
  used. Stuck-at faults in partition 0's ACC0 and ACC1 gave the same maps
  with and without it.

A hand-off of P12 (``make partition-handoff``) wrote every view and failed
two of the own checks: the abstract's pins on 19 ports, as on P11 (the 18
west-edge M4 labels lie 18 nm off the drawn wire, and the unread
``split_last_tokens[4]`` has no metal), and the check that no two mode SDC
are equal, which had to let func and bist be equal in both orders (fixed in
the commit after this record's first version; ``make handoff-selftest``
passes). signoff's lef check stops on the kit, as before.
