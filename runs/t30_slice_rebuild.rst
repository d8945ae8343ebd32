T30: the read-ahead's deal guard, and the top built again from an empty build folder
====================================================================================

An earlier query's result could wait for a later query's data beats. This
record gives the cause, the mend (ae8c648) and its bench runs, the slice
mutant that the mend's draw brought up (f7cfdf4), and the layout runs that
followed on a machine with an empty build folder: the partition (run P14)
and the top (run T30).

A result that waited for a later query's beats
-----------------------------------------------

Query 1 spans 25 blocks in splits of 8, 8, 8 and 1 block, dealt to
partitions 0 to 3. Query 2 follows with 4 blocks in splits of 2, and the
tensor engine holds its seven data beats after the first until query 1's
result has left. Partition 3 ends its one-block split first, takes query
2's first split into both of its K/V sets, and then query 2's second split
with two blocks owed. The fetch unit reads that split's first block ahead of
the set's credit, but the block in that set cannot compute, because a split
descriptor is sent only after its query row has been broadcast and query
2's row waits for the held beats. Partition 3's two staging entries fill,
``axi_rready`` stays low, partitions 0 to 2 get no more beats, and query 1's
result never comes.

The scheduler took a split ahead of its credit when the splits waiting for
a slot in that partition all had their tags. It now also needs their query
rows to have been broadcast (``rows_in``), so the credit that early words
wait for waits only on compute that can go on. The design spec's deal rule
and its section on fill time say so.

The new bench check ``+test=held_beats`` (case ``held_beats``, in the bench
as ``+test=order`` after the merge order checks) sends that input and
requires query 1's result within 12,000 cycles of its last beat, with
returns 1 cycle after the address and again at 300 cycles:

.. list-table::
   :header-rows: 1

   * - run
     - before the mend (0be1a39)
     - after it (ae8c648)
   * - held_beats, latency 1
     - timed out at 12,001 cycles
     - 9,798 cycles
   * - held_beats, latency 300
     - timed out at 12,001 cycles
     - 10,144 cycles
   * - held_beats at LANES = 1 (own build, limit raised to 40,000)
     - timed out
     - 18,054 and 18,400 cycles
   * - workload case and its three draws
     - 15.99, 16.18, 16.24, 16.15
     - the same
   * - streams at L = 360 (1, 2, 4 blocks) and L = 460
     - 15.870, 15.919, 15.928, 15.928
     - the same
   * - 128 further workload draws (scratch cases, not in the bench)
     - 15.63 to 16.31
     - the same, draw by draw

The runs above were made on Verilator builds of the bench outside sign-off;
``signoff run signoff/attn_slice.toml --only lock,design,bench,mutants,coverage``
then passed every item.

Slice mutant 30
---------------

The guard's new expression moved the slice draw. Mutant 2 (``wait_count[p]
!= 2'd2`` stuck at 1 in ``rows_in``) was proved equivalent, since a
partition with two waiting splits is never dealt to, and its replacement,
mutant 30 (``valid[1][8]`` of the leading zero count in partition 0's
emitter log stuck at 0), survived every run: 27 of 30. That node matters
only when log2(l) x 2^23 is below 128 with its leading one in bit 5 or 6,
that is for a split whose softmax sum l is 1 + 23 to 89 ulp. The edges case
now has a query whose four one-block splits have l = 1 + 23, 45, 67 and 89
ulp, merged with a one-token split whose V is -1, so each result is the
small difference of two merge weights. A hand copy of the mutant fails
``+test=edges`` with 32 errors at both seeds and passes the old case. The
mutant run then caught 28 of 30 and 19 of 20, with the survivors 8, 21 and
111 of record P12. The new query catches the mutant only while its 45 ulp
split is dealt to partition 0. That was read from a scratch copy of the
bench at seeds 1 and 2, the two seeds of the bench's edges runs, and a
change to the deal order could move it.

P14, the partition
------------------

The partition's RTL did not change, so P14 is P13 built once more from an
empty build folder (``make partition-vt NUM_CORES=10 SIGNOFF_J=3`` at
0be1a39, 04:49 to 06:23, with the bench, its mutant runs, the top's
synthesis and a CI run beside it; P13 took 57 minutes alone). The detailed
route ended with 0 violations, and the threshold ECO made the same 16
swaps as P12 and P13::

    vt_eco: 16 cells swapped, worst setup 10.9 ps at slow, worst hold 7.3 ps at fast

Its sign-off (``signoff run signoff/attn_partition.toml -D variant=vt -j 3
--out build/so/attn_partition --record``, 06:40 to 07:41, beside the top) ended ``SIGNOFF
OPEN attn_partition (not signed off): 27 passed; open: mutants``, with 25
of 30 caught (3 others proved equivalent) and the record item not applicable
("17 figures were written to runs/signoff.csv, not compared"). The figures
it wrote equal the committed ones (``git diff runs/signoff.csv`` is empty),
so setup +10.9 ps, hold +7.3 ps, 63.5 mW and the rest are P12's again.
The own checks on the vt variant's final database: ``make vt-partition``
SLVT 5,448 of 52,324 cells (10.4%), ``make scan-sim-partition`` 8 of 8
chains pass, ``make xcheck-partition`` pass. ``make partition-handoff``:
signoff's lef check stops again with ``error run: asap7 has no deck for
drawn layouts`` (signoff 1.6d), and the own abstract check fails pins on
the same 19 ports as P11 to P13 (the 18 west-edge M4 scan and test ports'
labels on no metal, and ``split_last_tokens[4]``).

T30, the top up to its clock tree
---------------------------------

``make slice-eco NUM_CORES=12 SIGNOFF_J=3`` at f7cfdf4 started at 06:24,
after P14. The scheduler's guard puts logic before ``owed``, which the
placement's timing repair met first (-48.0 ps on
``u_scheduler.owed[1][9]``) and then repaired: setup -3.86 ps, TNS
-23.62 ps after the placement repair (T29: -3.46 and -25.77). The clock
tree step put in 16,465 hold buffers (T29: 16,141) from 20,902 endpoints
under the hold margin, and ended at -57.8 ps on
``u_read_staging.kv_data[159]`` SI. After the leaf balance the top's
registers reach their clock at 771.3 to 921.0 ps (1% 775.4, median 801.4,
99% 906.0) at SS in the placement estimate.

Why the clock tree step puts in 16,000 hold buffers
---------------------------------------------------

Record T29 guessed that the spread of the top registers' clock arrivals
after the balance called for most of the hold buffers. Three scripts read
T30's databases (``flow/report_hold_buffers.tcl`` on ``4_cts.odb``,
``flow/report_chain_skew.tcl`` on ``4_cts.odb`` in the flow session, and
``flow/report_chain_hold.tcl`` on ``3_place.odb`` with ideal clocks), and
they show that the guess was wrong. The buffers sit on the scan chains, and
the flow's 25 ps hold margin calls for them whatever the skew:

* Of 16,452 hold buffers, 13,444 feed a scan flop's SI pin, and 13,753
  chain heads are driven by a scan flop's QN. The rest feed logic (2,547
  INVx1, 1,046 SDFHx1 D pins and others).
* On the 13,456 chain links with hold buffers, the capture flop's clock
  arrives a median 0.0 ps after the launch flop's (10% -18.9 ps, 90%
  +27.1 ps, 99% +116.2 ps), and 2,865 of these links have both flops on
  the same leaf net.
* With ideal clocks, the 15,590 direct chain links (QN straight to SI)
  have hold slack 13.4 to about 40 ps at FF (median 17.5 ps): clock to QN
  31.0 ps, less the 8 ps uncertainty and a 2.4 ps library hold time. So
  11,348 of them (73%) fall under the 25 ps margin with no skew at all,
  and none under 0.

One trial (variant ``h10``: T30's ``3_place.odb`` through the clock tree
step at 3 threads with ``HOLD_SLACK_MARGIN=10``, not the flow's setting)
found 12,719 endpoints under the margin instead of 20,902 and put in 9,686
hold buffers instead of 16,465, ending at the same -57.8 ps on
``u_read_staging.kv_data[159]`` SI. So about 7,000 of the buffers come
from the margin alone, and the rest from skew on the links and from logic
paths. The trial's database was not carried further, so how its shift and
capture hold would fare at sign-off is not known.

The margin dates from the partition's run P4, whose sign-off missed hold
by 8 ps at FF after the flow had met it. Whether the top's chain links need
it, and whether a smaller margin on them (or chains ordered by clock leaf
after the tree) would hold at sign-off, has not been tried. The two later
hold repairs (43 minutes in T29's global route stage, about 40 in its
ECO) met 2,157 and 1,961 endpoints; which of them are chain links was not
read.

T30, the global route stage
---------------------------

The stage started at about 07:35. The first route took 11.7 minutes and
ended without overflow after 18 extra rounds. After the far clock pins
(9 buffers) and the balance (810 and 96 delay buffers) the top's registers
reach their clock at 837.8 to 1,012.3 ps (1% 842.7, median 860.5, 99%
949.6). repair_design put in 1,691 buffers on 861 nets, and the setup
repair ended at -44.8 ps on ``g_partition[3].u_partition/scan_in[2]``, a
partition chain input that sign-off holds constant or times at 10 ns (T29:
-147.8 ps on partition 1's). The hold repair found 2,045 endpoints (T29:
2,157) and put in 492 hold buffers, and the test mode step put 185 BUFx2
at 89 endpoints (T29: 147 at 64). The stage ended at 09:56, about 141
minutes after it started (T29: 102 minutes, without a CI run and a
partition sign-off beside it).

The timing ECO started at once. Its functional view before any change (the
placement estimate) gave setup 0.0 ps and hold -21.6 ps (T29: -38.8 and
-24.9), with 2 slew misses, and it took 31 trees to build again (763 tree
buffers; T29: 29 and 751) and sized up one clock leaf. It was in its first
full global route when the session landed at about 10:15, so T30 has no
finished ECO, detailed route, sign-off or own checks on the top; the run
ends with the session.
