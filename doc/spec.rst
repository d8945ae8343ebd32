=========================
Markdorf-ATTN design spec
=========================

Markdorf-ATTN is the split-KV decode attention slice of the inference
accelerator. A slice takes one BF16 query row of 128 dimensions per head,
walks the query's paged KV cache in splits, runs an online softmax over each
split in one of four identical partitions and merges the partial outputs into
one BF16 result row. The accelerator carries 16 slices. The slice is built in
ASAP7 for 900 MHz at the SS corner (0.63 V, 100 C).

The ports, the register map and the outcome of requests that meet on one
resource are given in the interface note (Markdorf-ATTN interface).

Levels and units
================

.. list-table::
   :header-rows: 1
   :widths: 14 20 8 58

   * - Level
     - Module
     - Count
     - Contents
   * - top
     - ``attn_slice``
     - 1
     - query intake and broadcast, scheduler, block table, fetch unit, read
       staging, K/V lanes, merge unit with the partial store, result unit,
       AHB-Lite slave, TAP, register block, BIST controller, reset tree and
       test clock muxes
   * - partition
     - ``attn_partition``
     - 4
     - query buffer, two K/V buffer sets, score unit, online-softmax unit,
       PV lanes, two output accumulators, partial emitter, BIST sequencers

The partition is hardened once and placed four times (``u_partition0`` to
``u_partition3``). The sizing parameter ``LANES`` in ``attn_pkg`` is 2. The
RTL accepts 1 and 2 and stops elaboration on any other value, because the
64-bit accumulator port carries two FP32 values a cycle and 128 dimensions do
not divide by 3.

Normal operation
================

We describe one query from its arrival to its result.

* The tensor engine sends a descriptor beat and eight data beats on the
  north query port. The descriptor gives the context length in tokens, the
  first block-table index and the split length in blocks. Up to four queries
  are in flight, one per query slot.
* The query row is broadcast to all four partitions as 32 words of 64 bits,
  one word every 2 cycles. Each partition holds the word in a register and
  writes it into its query buffer in a cycle that the score unit leaves free.
* The scheduler cuts the context into blocks of 16 tokens and the blocks
  into splits of the descriptor's split length, the last split shorter. Each
  split is dealt to one partition and then reserves a partial tag from a
  ring of 12, in deal order. The last block of the context carries its count
  of valid tokens (1 to 16).
* The scheduler deals splits round-robin over the partitions. It skips a
  partition that has two dealt blocks whose K/V sets are not yet free,
  unless every split that waits for its split slot has its tag and its
  query row has been broadcast, and one that has three. A deal does not wait for a tag, so a merge that falls behind
  holds back only descriptors. The reads of a split's first block start when
  a set is free, or up to 256 cycles before its credit is due if the split
  was dealt ahead (see Fill time and fabric latency). The split descriptor
  follows on the partition's split port as soon as the split
  has its tag, the partition has a free split slot and the query row has been
  broadcast, so the reads of the next split overlap the emission of the
  partial before it. A partition holds up to two dealt splits that wait for a
  slot.
* For each block the fetch unit looks up the page number in the block table,
  forms the address ``kv_base + page * 8192`` and issues 128 single-beat
  64-byte reads, 64 for K and then 64 for V. All reads use ARID 0 and return
  in issue order, and a 256-entry queue of partition numbers routes each
  returning beat.
* The read staging unit at the centre of the south band takes every beat
  into an input register, holds it in one of two 512-bit entries of its
  partition and writes it out as four 128-bit words over the partition's K/V
  lane. The first word of a block waits for the set's credit.
* The partition computes the blocks of a K/V set in fill order, one token
  every 64 cycles, and returns the set's credit when the block's last valid
  token has been read from K. At the end of a split it normalizes the output
  row and emits the partial (m, r, out) as 65 beats of 64 bits.
* The merge unit takes the partials of all queries in tag-ring order, which
  is deal order, so each query's partials are merged in split order. When a
  query's last partial is merged, the row is rounded to BF16 and returned on
  the north result port. Results leave in query arrival order.

Numerics
========

Every value is a bit pattern, and the RTL and the reference model agree on
every input. FP32 is IEEE binary32 and BF16 is the upper half of a binary32
pattern.

Formats and rounding
--------------------

* Rounding is to nearest, ties to even, everywhere.
* A denormal input is read as zero of the same sign (DAZ).
* A result is first rounded to 24 significant bits with an unbounded
  exponent. If its magnitude is then below 2^-126 it becomes zero of the same
  sign (FTZ). If it is above the largest finite value it becomes infinity of
  the same sign.
* Every NaN result is the canonical quiet NaN, 0x7FC00000 in FP32 and 0x7FC0
  in BF16. Inf - Inf and 0 x Inf give NaN.
* Zero signs follow IEEE for round to nearest: x + (-x) = +0, and a product
  takes the XOR of the signs.
* max(a, b) is NaN if either input is NaN and otherwise the larger one, with
  max(+0, -0) = +0 and max(-Inf, x) = x.

Elementary operations
---------------------

.. list-table::
   :header-rows: 1
   :widths: 22 18 10 50

   * - Operation
     - RTL module
     - Latency
     - Definition
   * - ``bf16_to_f32(h)``
     - (wiring)
     - 0
     - h shifted left by 16, then DAZ
   * - ``bf16_mul(a, b)``
     - ``bf16_mul``
     - 2
     - exact product of two BF16 values (16-bit significand product, no
       rounding), then FTZ and overflow
   * - ``f32_add(a, b)``
     - ``fp32_add``
     - 2
     - IEEE sum with the rules above. ``f32_sub(a, b)`` flips the sign of b
       (port ``subtract``)
   * - ``f32_mul(a, b)``
     - ``fp32_mul``
     - 3
     - IEEE product with the rules above
   * - ``f32_max(a, b)``
     - ``fp32_max``
     - 0
     - as defined above
   * - ``f32_to_bf16(x)``
     - ``fp32_to_bf16``
     - 0
     - round to nearest even from 24 to 8 significant bits, overflow to Inf,
       NaN to 0x7FC0, a result below 2^-126 flushed to zero
   * - ``f32_exp(x)``
     - ``fp32_exp``, ``fp32_exp_lnadd``
     - 6, 7
     - table algorithm below (3 multiply, 3 table and add). The merge unit's
       ``fp32_exp_lnadd`` registers the table index before the table is read
       and adds the index carry there, so its table has no next-base column
   * - ``f32_ln(x)``
     - ``fp32_ln``
     - 6
     - table algorithm below (3 table, add and convert, 3 multiply)
   * - ``f32_lnadd(d)``
     - ``fp32_exp_lnadd``
     - 3
     - ln(1 + exp(-\|d\|)) by the table algorithm below. The unit has one
       interpolation stage for both functions, so an exp argument given 4
       cycles before a log-add argument has no result
   * - ``f32_recip(x)``
     - ``fp32_recip``
     - at most 32
     - correctly rounded 1/x with DAZ and FTZ, iterative with a start and
       done handshake. 1/±0 = ±Inf, 1/±Inf = ±0, NaN gives NaN

Pipelines have no enable and no reset. A result appears exactly its latency
in clock edges after the inputs were applied.

The constants are 1/sqrt(128) = 0x3DB504F3, log2(e) = 0x3FB8AA3B and
ln(2) = 0x3F317218.

Table functions
---------------

All three tables are computed with exact rational arithmetic and rounded
half to even. ``round(x)`` below means that rounding to an integer. A slope
entry is the difference of two neighbouring table entries, and every
interpolation shifts the slope product right by 16 with floor rounding (an
arithmetic shift for a negative slope).

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Table
     - Entries
     - Definition
   * - E_TAB
     - 0 to 128
     - round(2^(k/128) x 2^23), so E_TAB[128] = 2^24
   * - G_TAB
     - 0 to 128
     - round(log2(1 + k/128) x 2^23), so G_TAB[128] = 2^23
   * - H_TAB
     - 0 to 256
     - round(ln(1 + exp(-k/16)) x 2^24)

The slope tables E_SLOPE, G_SLOPE and H_SLOPE hold TAB[k+1] - TAB[k] for
k = 0 to 127 (255 for H). The ROM modules ``fp_*_table`` are generated from
these definitions by ``model/gen_tables.py``.

**Exponential.** ``f32_exp(x)``:

#. t = f32_mul(x, log2(e)).
#. If t is NaN the result is NaN. If t >= 128 (including +Inf) it is +Inf.
   If t < -126 (including -Inf) it is +0.
#. T = floor(t x 2^23) as a signed integer, taken from the exact value of t.
   i = floor(T / 2^23) and f = T - i x 2^23, so 0 <= f < 2^23 and i is in
   -126 to 127.
#. k = f >> 16 (0 to 127) and u = f & 0xFFFF.
   mant = E_TAB[k] + ((E_SLOPE[k] x u) >> 16).
#. The result is ((i + 127) << 23) | (mant - 2^23).

**Natural logarithm.** ``f32_ln(x)``:

#. If x is NaN or x < 0 (but not -0) the result is NaN. ±0 gives -Inf and
   +Inf gives +Inf.
#. Write x = 2^e x (1 + f / 2^23) with 0 <= f < 2^23.
#. k = f >> 16 and u = f & 0xFFFF.
   L = G_TAB[k] + ((G_SLOPE[k] x u) >> 16).
#. Z = e x 2^23 + L as a signed integer, and y = Z x 2^-23 rounded to FP32
   (an exact zero gives +0).
#. The result is f32_mul(y, ln(2)).

**Log-add.** ``f32_lnadd(d)`` = ln(1 + exp(-abs(d))):

#. a = abs(d). If a is NaN the result is NaN. If a >= 16 (including Inf) it
   is +0.
#. D = floor(a x 2^20), so 0 <= D < 2^24. k = D >> 16 (0 to 255) and
   u = D & 0xFFFF.
#. val = H_TAB[k] + ((H_SLOPE[k] x u) >> 16).
#. The result is val x 2^-24, exact in FP32 (val = 0 gives +0).

Score
-----

The score of token t against query row q is summed in a fixed order, so that
two FP32 accumulators can alternate behind a two-stage adder:

#. For c = 0 to 63 the pair sum is
   s_c = f32_add(bf16_mul(q[2c], k[2c]), bf16_mul(q[2c+1], k[2c+1])).
#. A0 = s_0, then A0 = f32_add(A0, s_c) for c = 2, 4, ..., 62 in this order.
#. A1 = s_1, then A1 = f32_add(A1, s_c) for c = 3, 5, ..., 63 in this order.
#. raw = f32_add(A0, A1) and s = f32_mul(raw, 1/sqrt(128)).

The same order holds at ``LANES`` = 1, which only takes twice as long.

Online softmax and PV
---------------------

The partition runs one recurrence per split over the split's valid tokens in
order. It starts with m = -Inf (0xFF800000) and l = +0. For each token:

* m_new = f32_max(m, s)
* alpha = f32_exp(f32_sub(m, m_new))
* p = f32_exp(f32_sub(s, m_new))
* l = f32_add(f32_mul(l, alpha), p)
* m = m_new

For every dimension d the PV lanes update the output row o. The first valid
token of the split writes o[d] = f32_mul(p, bf16_to_f32(v[d])) and does not
read the old accumulator word. The accumulator holds whatever the previous
split or the power-up state left in it, possibly NaN, and 0 x NaN would
poison the row. Every later token writes
o[d] = f32_add(f32_mul(o[d], alpha), f32_mul(p, bf16_to_f32(v[d]))).

Tokens past the valid count of the split's last block are skipped. They are
still fetched (every block is fetched whole), but they are not read from the
K/V buffers and change none of m, l or o.

Partial
-------

At the end of a split the partition forms:

* rl = f32_recip(l)
* out[d] = f32_mul(o[d], rl) for d = 0 to 127
* r = f32_ln(l)

The partial is (m, r, out[0..127]). The running max m and the log of the sum
r = ln(l) are kept apart and never added. A sum m + ln(l) in FP32 loses ln(l)
when m is large (at m = 2^25.5 the FP32 step is 4), and partials with equal
scores would then be summed instead of averaged.

Merge
-----

The merge unit keeps a running triple (M, R, O) per query slot and takes the
query's partials in split order.

* The first partial is copied: (M, R, O) = (m, r, out).
* A later partial (m_i, r_i, o_i) first updates the pair:
  d = f32_add(f32_sub(M, m_i), f32_sub(R, r_i)).
  If the sign bit of d is 0 (NaN included), M' = M and
  R' = f32_add(R, f32_lnadd(d)). Otherwise M' = m_i and
  R' = f32_add(r_i, f32_lnadd(d)).
* Then the scale factors are
  scale_run = f32_exp(f32_add(f32_sub(M, M'), f32_sub(R, R'))) and
  scale_part = f32_exp(f32_add(f32_sub(m_i, M'), f32_sub(r_i, R'))).
* Each element is O'[d] = f32_add(f32_mul(O[d], scale_run),
  f32_mul(o_i[d], scale_part)).

The pair update is the only recurrence. One adder takes every add and
subtract of the pair in turn, from operands registered when the partial
enters, and one ``fp32_exp_lnadd`` takes the log-add and both exps. The loop
is the operand register (1), the second subtract one cycle behind the first
(1 + 2), the add (2), the log-add (3) and the final add (2), 11 cycles. The
next partial of the same query may use the updated pair 12 cycles after the
previous one entered the loop, so the loop has 1 cycle of slack. The scale
factors are computed outside the loop, on the same adder after the pair is
written.

Merging in split order makes the result independent of memory latency. FP
addition is not associative: three one-block splits with V = 2^26, -2^26 and
1 and equal scores give 1/3 in order 0, 1, 2 and 0 in order 0, 2, 1.

Result
------

result[d] = f32_to_bf16(O[d]) for d = 0 to 127.

A query whose descriptor is bad, or any of whose partials is marked in
error, returns 128 x 0x7FC0 in its place in the order.

Pipeline
========

The slice is pipelined for 1.111 ns at SS, about 25 FO4 per stage. Each
stage is kept to that depth with scan, clock gates, 5% OCV and 30 ps of
setup uncertainty in the budget.

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Path
     - Cycles
     - Notes
   * - score: query and K read to pair sum
     - 1 + 2 + 2
     - buffer read, ``bf16_mul``, ``fp32_add``
   * - score accumulators A0 and A1
     - 2-cycle loop
     - each accumulator takes a pair sum every second cycle
   * - score: final add and scale
     - 2 + 3
     - overlapped with the next token
   * - running max
     - 1-cycle loop
     - ``fp32_max`` and select in one registered stage
   * - alpha and p
     - 2 + 6
     - subtract, ``fp32_exp``
   * - l update
     - 3 + 2
     - once per token, 64 cycles apart
   * - PV lane
     - 1 + 3 + 2 + 1
     - accumulator read, two ``fp32_mul``, ``fp32_add``, write back.
       One token touches a word 64 cycles after the previous token
   * - partial normalization
     - up to 32 + 3
     - ``fp32_recip``, then one ``fp32_mul`` per element. ``fp32_ln`` (6)
       runs beside the multiply
   * - partial emission
     - 2 per beat
     - 65 beats, 130 cycles
   * - merge pair loop
     - 11 (12 allowed)
     - see Merge
   * - merge scale factors
     - 8 + 7
     - four subtracts and two adds on the pair adder, then the exp of
       ``fp32_exp_lnadd``. Outside the loop, both ready 27 cycles after the
       partial enters
   * - merge element
     - 2 per element
     - one ``fp32_mul`` takes O[d] x scale_run and then o_i[d] x scale_part,
       so ``fp32_add`` starts 4 cycles after the issue and the sum is ready
       after 6. 256 cycles per partial, overlapped with the next pair update
   * - result rounding
     - 0
     - ``fp32_to_bf16`` between the store output and the result beat register

Rates
=====

These figures are for ``LANES`` = 2. At ``LANES`` = 1 every compute figure
doubles.

Token rate
----------

A partition computes one token in 64 cycles: 64 pair sums for the score and
64 accumulator words for PV, one of each per cycle. A block of 16 tokens
takes 1,024 cycles. Four partitions together take one token every 16 cycles.
One token is 4,096 bits of K and V, so the slice reads 256 bits a cycle, half
of the 512-bit read port, and issues on average one read every 2 cycles.

A KV macro is read one cycle in four while its set is computed, because one
128-bit word serves 8 dimensions for 4 cycles. Over two blocks it takes 256
writes and 256 reads, so on average it is accessed one cycle in four. The
query buffer is read one cycle in two.

Fill time and fabric latency
----------------------------

We define the fabric latency L as the number of core cycles from the
handshake of a read address to the handshake of its data beat at the slice's
pins. A partition's reads are issued at most once every 4 cycles with at
most 64 outstanding. Reads 0 to 63 go out at cycles 0 to 252. When L is 256
or more, read 64 waits for the return of read 0 and the last read leaves at
L + 252. The last beat of the block is then back at 2L + 252. Below 256 the
issue spacing dominates and the last beat is back at L + 508. We add about
30 cycles. About 18 of them pass from the credit to the first read, through
the scheduler and the table lookup, and about 10 from the last beat to a full
set. The fill time is

  T_fill(L) = 30 + max(L + 508, 2L + 252)

The score unit frees a set at the last K read of its block's last token,
one cycle before the next block starts. The scheduler deals a partition's
next split while two blocks are still dealt, if the splits before it have
their tags and their query rows, so its page is known before the set is
freed. The fetch unit
forecasts the credit, one block (1,024 cycles) after the one before it, or
after the last beat of a block that came late, and starts the reads of such
a split's first block 256 cycles before it. Such a block's reads also skip
the 18 cycles of scheduler and lookup. The read staging unit holds the words
until the credit arrives, so a fill never writes a set before its credit. A
short block's credit comes before the forecast, and its set is filled on the
credit. A partition keeps its pace when the next block is full before the
current one ends, that is T_fill(L) - 18 <= 1,024 + 256 for a split's first
block dealt ahead and T_fill(L) <= 1,024 for the other blocks, which start
on the credit. With one-block splits this holds for L up to about 500 (the
stream measures 15.95 at L = 500 and 16.33 at L = 520), with longer splits
for L up to about 370. At L = 300, T_fill is 882 cycles. When L is short, a
block's first beats reach the staging unit before the credit and hold the
return channel until it comes.

The credit that such early words wait for never waits on a merge or on
query beats, which the slice does not control: while they wait they hold
the return channel for every partition. A split dealt ahead follows splits
that all have their tags and whose query rows have been broadcast, so the
block whose credit it waits for computes without waiting for a later
query's beats or for ``result_ready``. A later block of a split, whose
credit may wait for the split's own tag, is not read ahead.

The PV unit reads the V words of the freed set for another 88 cycles, a
fixed pipeline delay behind the score unit. A fill writes all 256 K words of
a block before its first V word, at most one word a cycle, so the V half
reaches the set at least 256 cycles after the credit, and a fill never meets
a compute read. An assertion in ``part_kv_buffers`` checks both rules.

A block with t valid tokens computes in only 64t cycles. The reads of the
block after it start up to 256 cycles before the short block starts, ahead
of the credit of the block before, so the partition then idles for about
T_fill - 18 - 256 - 64t cycles, about 550 after a block of one token at
L = 300. A run whose queries end in partial blocks therefore measures more
than 16 cycles a token for the same compute. The workload case measures
15.99 and its three further draws 16.15 to 16.24 (bench run
``+test=workload``).

Two split slots let the next split's descriptor be sent while the current
one computes. A split slot is held until the partial's last beat has left, so
with one-block splits both slots are taken at the start of each block, by the
split that computes and by the one before it, which is still emitting. The
slot comes back about 220 cycles into the block (PV drain about 70, emission
130, and the pulse's way to the scheduler with the descriptor about 20). The
reads of the next split therefore start ahead of the K/V credit, before the
start of the block, and only its descriptor waits for the split slot (see
Normal operation). A scheduler that started the reads on the split slot would need
220 + T_fill(L) <= 1,024. That fails above L = 261 and gives about 17 cycles
a token at L = 300 with one-block splits. With splits of two blocks or more
the reads of the next split wait for the K/V set anyway, and the two rules
give the same rate.

Shortest context
----------------

The 16-cycle rate also needs enough queued work, and four query slots limit
it for short contexts. At full rate the slice starts a block every 256
cycles. A query of n blocks (context 16n tokens) cut into splits of b blocks
keeps the partitions busy from the start of its first block to the end of
its last for

  (n - b) x 256 + b x 1,024 = 256n + 768b cycles.

Before that the query spends T_head in intake and table lookup and T_fill(L)
on its first block, and after it T_tail in normalization, emission, merge
and result. The four slots keep the slice busy only if one query's slot time
is no longer than the slice's time for four queries, 4 x 256n cycles:

  T_head + T_fill(L) + 256n + 768b + T_tail <= 1,024n

  n >= b + (T_head + T_fill(L) + T_tail) / 768

From the stage counts above we estimate T_head at 20 cycles (descriptor, check,
lookup, request to the AXI unit) and T_tail at 570 cycles (PV drain about 70,
normalization 40, emission 130, merge 300, rounding and eight result beats
30). At L = 300 and one-block splits (b = 1) the bracket is
20 + 882 + 570 = 1,472 cycles and n >= 2.92. The shortest context at which
16 cycles a token holds is therefore still 3 blocks, **48 tokens** per query.
The estimate has about 65 cycles of slack, so the throughput run uses
contexts of 64 tokens or more. A single split per query (b = n) never
reaches the rate, because the query's own split then takes the whole 1,024n
cycles.

Two further limits hold at full rate and need no larger context:

* The merge unit takes one partial every 256 cycles without a gap. With
  one-block splits the four partitions deliver exactly that, so the merge
  unit is busy all the time.
* A tag is held from its reservation to the end of its merge. The merge
  unit takes one partial every 256 cycles and the partials of a round wait
  for it in ring order, so with one-block splits the ring is often full.
  A split then waits for its tag after the deal, while its reads go on, and
  only its descriptor waits. In the workload runs no block waits for its
  descriptor.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 10 20 7 63

   * - Level
     - Macro
     - Count
     - Use
   * - partition
     - ``fakeram_256x128``
     - 4
     - K0, K1, V0, V1. One 16-token block each: word = token x 16 + dim / 8,
       dim 8w + i in bits [16i+15:16i]. Sets (K0, V0) and (K1, V1) are filled
       in the order 0, 1, 0, 1 regardless of split boundaries
   * - partition
     - ``fakeregfile_64x64``
     - 2
     - ACC0, ACC1. One output row of 128 FP32 values, word i = {o[2i+1],
       o[2i]}. Splits alternate between them, so a partial is emitted from
       one while the next split accumulates in the other
   * - partition
     - ``fakeram7_128x64``
     - 1
     - query buffer. Slot s holds words 32s to 32s + 31, word w = dims 4w to
       4w + 3
   * - top
     - ``fakeram7_256x256``
     - 1
     - partial store. 16 rows of 16 words: rows 0 to 3 are the running rows
       of the query slots, rows 4 to 15 the partial slots of tags 0 to 11.
       Word j of a row holds elements 8j to 8j + 7. The pairs (m, r) and
       (M, R) are kept in registers
   * - top
     - ``fakeram7_256x32``
     - 2
     - block table, entries 0 to 255 and 256 to 511, one 32-bit page number
       each

That is 7 macros a partition and 31 in all. Every macro sits behind an
``sram_*`` wrapper that holds the BIST multiplexer and the per-macro
comparator. A macro is enabled only for a functional or BIST access and
never while ``scan_en`` or ``test_mode`` is high.

No macro is reset. The block table keeps its contents over a core reset and
is undefined after power-up. A BIST run overwrites every macro, the block
table included, so software reloads the table after BIST. The accumulators
and the partial store need no clearing, because the first token of a split
and the first partial of a query overwrite them.

The fakeram Liberty files are typical only, so timing takes a 10% derate on
their arcs, and figures that rest on them are estimates. The kit has no
usable models for ``fakeram7_128x64`` and ``fakeregfile_64x64``, so the
project keeps behavioural models of all five macros in ``models/`` with the
LEF pin names.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 16 34 36

   * - Clock
     - Port
     - Period
     - Domain
   * - core
     - ``core_clk``
     - 1.111 ns (func, bist), 10 ns (shift, capture)
     - everything but the two below
   * - fabric
     - ``fabric_clk``
     - 2.222 ns
     - AHB-Lite slave
   * - TCK
     - ``tck``
     - 40 ns
     - TAP controller and its data registers

``fabric_clk`` runs at up to 450 MHz and ``tck`` at up to 25 MHz, at any
phase to ``core_clk``. The core reset's minimum length also depends on
``tck`` (section Resets). The three clocks are asynchronous to each other.
Every crossing is a
request and acknowledge handshake. The request and the acknowledge each pass
a ``sync_2ff`` synchronizer, and the data they qualify is held stable while
the request is up. The constraints limit the delay of every crossing path to
one core period (1.111 ns) and time no crossing as a synchronous path.

Clocking plan
-------------

The top's ``core_clk`` registers hang on a trunk of fixed buffers, and the
tree builder builds only below the trunk's taps (review S17). Over a 4:1
strip the builder's own H-tree turns north and south at every level and
balances gated against free branches with delay chains at its root. In run
T8 that tree spread the top's registers from 450 to 1,102 ps (1% to 99%) at
SS and needed 10,010 hold buffers.

The trunk is built before the tree by ``flow/attn_slice/clock_trunk.tcl``
from the placed partitions and the ``core_clk`` pin. Every trunk and tap
buffer is a BUFx12.

* Root. ``core_clk`` enters in the channel between partitions 1 and 2
  (x = 507.3 um), beside the AXI pins. The root buffer stands above the pin
  at mid-height of the south band and drives the band root and the feeder.
* South spine. The band root drives a chain of trunk buffers 100 um apart
  along the middle of the south band, three to the west and three to the
  east.
* Riser and north spine. A riser buffer at mid-height in the centre channel
  drives a buffer in the middle of the north band, which drives three trunk
  buffers 100 um apart to each side.
* Feeder. A second chain of trunk buffers at the same 100 um steps, 6 um
  above the south spine, carries the clock west to a driver at the centre of
  the control end (92.1, 106.1 um). That driver feeds six taps in two
  columns (x = 46.6 and 137.6 um) and three rows (y = 54.1, 106.1 and
  158.1 um).
* Taps. The band root, every spine buffer and the north band buffer each
  drive a tap buffer beside them. The root, the riser, the feeder and the
  control end driver have no tap.
* Sinks. Every register, clock gate and test clock mux input leaves the
  port net and joins its nearest tap. A sink in the control end joins a
  control end tap and any other sink a band tap. The tree builder then
  builds below each tap and each clock gate, and the trees of ``fabric_clk``
  and ``tck``, from the list of nets given to it (``-clk_nets``).
* Wires. Trunk nets are routed at twice the width and spacing (non-default
  rule ``clock_trunk``). Before global routing the rule is taken off every
  other clock net and kept on the trunk (run T16).

After the tree is built, ``flow/attn_slice/post_cts.tcl`` balances it in the
order below. Each step inserts a chain of BUFx4 cells at the input it
delays. The first buffer is measured (26.6 ps at SS in runs T10 and T12), and
the chain length follows from that step.

#. The band root is delayed until the bands' mean arrival meets the control
   end's.
#. Each tap is delayed to the mean of the latest tap.
#. Each leaf buffer whose registers are early on the mean of the top's
   registers by more than half a step gets a chain at its input. This brings
   the registers behind a clock gate and the free registers of one tap
   together (review S20). Fabric and TCK registers, which ``all_registers
   -clock core_clk`` also returns behind the test clock muxes, are left out
   of every mean (run T14).
#. With ``test_mode`` at 1, the core input of each test clock mux is moved
   to the trunk or tap net within 120 um from which its domain's registers
   arrive closest below the core registers' mean. A chain makes up the rest
   less 15 ps. Shift and capture then see one clock with one mean arrival.
#. The four partition clock pins, which leave the clock net before the tree
   is built, get a short trunk of their own in the south band: a BUFx12
   beside the port drives one BUFx12 midway between each pair of partitions,
   and each of those a BUFx12 beside each clock pin. The two pairs stand
   equally far from the port (review S23).
#. The partitions' registers see the edge 316 to 441 ps after their clock
   pin at SS (the shortest and longest clock tree paths of the partition's
   slow view, run P6), so each pin must lead the top's registers by the
   midpoint, 378.8 ps. Whichever side is early gets a chain of BUFx8 beside
   the port, in up to three passes, until the top's mean and the
   partitions' mean are within 12 ps. In run T8 the register tree was the
   later side by 227 ps, and 9 buffers went into the partition trunk.
#. The SRAM clock pins are held out of the tree builder. Each SRAM then gets
   a BUFx12 beside its clock pins, fed from the input of the nearest leaf
   buffer that drives flops and reaches the SRAM's own clock root through
   buffers alone. A leaf behind a clock gate is never chosen (review S21).

Hold repair follows with the flow's 25 ps margin, with the HB hold buffers
allowed.

Once the global route exists, ``flow/attn_slice/pre_grt.tcl`` balances the leaves
again on its parasitics, ahead of the repair there: every leaf buffer whose top
registers arrive early on the mean by more than half a step of 30 ps gets BUFx4
cells at its input, in up to two passes. In run T24c, the first to run it to its
end, 705 buffers moved the earliest 1% of the top's registers from 800.1 to
817.3 ps (median 836.6 ps), and the core_clk port registers then met the port
skew bar at sign-off. Gate cloning is left out of every repair from the tree
on. The placement repair's gate cloning copied the read staging clock gate
``_107573_`` and left the copy's clock pin unconnected (runs T24c to T26,
record T26), so the detailed route's hook (``flow/attn_slice/pre_drt.tcl``)
connects every clock gate clone without a clock to its original's clock net
and gives that net its guides before the router starts. From run T27 gate
cloning is left out of the placement repair too, so that hook finds nothing.

Three more steps run at the global route from run T27 (record T27):

* Before the balance, a leaf buffer with a clock pin more than 60 um away
  gets a BUFx4 at the centre of its far pins, which then drives them. The
  worst clock slew at sign-off was at such a pin, 113 um from its leaf.
* The repair aims at 240 ps of slew, 20% under the flow's 300 ps, because
  the extraction gives about 1.3 times the estimate's wire capacitance.
* After the repair, ``test_mode`` is set to 1 for one step. Every register
  input then under 30 ps of hold, and not so with ``test_mode`` at 0, gets
  BUFx2 cells at its input until it reaches 30 ps. These are the crossings
  from the TAP and the AHB slave into ``core_clk``, which the test clock
  muxes put on one clock in shift and capture. tdo gets two BUFx2 before
  its port for its output hold in those modes.

``fabric_clk`` and ``tck`` enter on the west edge with their
interfaces and drive small trees in the control end.

Timing ECO at the global route
------------------------------

A scripted ECO stage (``make slice-eco``: ``flow/eco.sh`` with
``flow/eco_sdc.tcl`` and ``flow/eco.tcl``, into the flow's ``eco``
variant) takes the top's global route database (the base variant's
5_1_grt.odb) and writes the eco variant's 5_1_grt.odb and route.guide; the
stock detailed route, fill, final report and GDS steps then make that
variant's 6_final. It starts from the global route because the detailed
router has no incremental mode: on the routed database (run T25's ECO,
record T25) it took up every net again from its first pass with the kept
wires in its way and did not converge. So the stage pays for one full
detailed route and starts it as the flow does. Both corners are loaded, and
the functional mode's constraints are read:

1. Constraints. A first session reads them on the placement estimate and
   writes them out with the port budgets' reference pins that
   ``at_mean_arrival`` chose. Read without wires, it chose a pin about
   220 ps early at FF, and a hold repair then went after 744 port inputs
   that sign-off passes (record E1).
2. Trees. Every register output whose tree has at least 64 loads behind at
   least 4 buffers in a row (ports aside, at most 4,096 loads) loses its
   buffers and gets a tree built from its loads' places: groups of up to 16
   loads, each driven by a BUFx12f at its centre, then groups of up to 6 of
   those under a BUFx16f, until at most 6 are left, which one BUFx16f
   beside the register drives. The choice is by structure, since the
   placement estimate did not show the setup miss: the placement's gain
   trees had been strung out again by the later repairs, and run T27's
   setup miss (-156 ps) came through twelve buffers in a row below
   ``u_read_staging.read_sel[0]`` (design review S30).
3. Clock leaves whose register clock pins see more than 55 ps at SS in the
   placement estimate are sized up one step (run T27: 67.1 ps at TT on one
   pin, 80.7 ps at SS).
4. The whole top is routed globally with the flow's settings, then slew and
   capacitance are repaired to 65% of the limit, and setup and hold with the
   flow's margins (20 and 25 ps), gate cloning left out.
5. Each partition input other than the clock under 45 ps of hold at FF
   gets BUFx2 cells at the pin while its setup slack stays over 40 ps: run
   T27's sign-off missed hold by 4.8 ps at partition 2's ``split_blocks``
   where the flow had kept 25 ps, and flat timing put the partition's
   registers behind that port 11 ps lower still.
6. A last full global route gives every net its guides. Setup and hold are
   repaired once more on it, and the nets that this changes are routed
   again incrementally.

The stage reruns when the content of one of its inputs changes. Run E1
(record E1) is its run on T27.

Threshold ECO on the routed partition
-------------------------------------

The partition's final database is the ``vt`` variant of a second scripted
stage (``make partition-vt``: ``flow/vt_eco.sh`` with ``flow/vt_eco.tcl``).
Sign-off extracts the routed base variant (``signoff run --only
parasitics``), and the stage times it on that extraction in the functional
mode, both corners loaded. While a path misses setup at SS by less than
10 ps, its slowest cell that has a faster flavour of the same size is
swapped (RVT to LVT, LVT to SLVT), unless hold at FF through the cell would
fall under 20 ps. The flavours share footprint and pins, so no wire moves
and the extraction stays valid. The stock final report and GDS steps then
make the variant's 6_final. On run P12 it swapped 16 cells and took setup
from -3.0 to +10.9 ps in its own timing (record P12). An own session with
the flow's extraction and constraints put the endpoint of sign-off's worst
path 118 ps clear, with about half the load on the clock buffers' nets;
that difference was not traced, so the stage times on sign-off's extraction.

Every register group with an enable sits behind a ``clock_gate`` (an ICGx1
cell) whose test enable is ``scan_en``: query and partial buses, staging
entries, score, softmax, PV, merge, BIST and the AHB registers. A gate is
open only while its unit has work in flight, so outside shift no gated clock
of an idle partition toggles.

Inside the partition the tree builder builds the whole tree. The partition's
own hook (``flow/attn_partition/post_cts.tcl``) then moves a clock gate
whose port registers arrive late by more than half the 55.6 ps bar up its
trunk. A port register still more than 27.8 ps from the mean, or one with
more than 45 ps of clock-pin slew, gets a buffer of its own beside it (run
P8).

Clock targets
-------------

The flow reports the top's figures at the clock tree stage (FLW-0967,
FLW-0975, FLW-0978 and FLW-0979 in the stage's log). All figures in the
table are at SS at the placement estimate, except the port registers' figure
of run T8, which is sign-off's on the routed top. Run T16 routed T15's tree
database, so its clock figures are those of T15. Run T16's sign-off on the
routed and extracted top gives core_clk's mean arrival at 779 ps (SS) and
476 ps (FF), a clock skew of 282 ps over the top's own registers (sign-off's
figure), port registers up to 63 ps from the mean (66 ps at FF), and one
gated branch, the merge intake's, 265 ps after the partition data pipes
that feed it at FF.

.. list-table::
   :header-rows: 1
   :widths: 24 20 14 14 14 14

   * - Figure
     - Target
     - T8 (tree builder)
     - T10 (trunk, taps only)
     - T14
     - T15
   * - Insertion delay, top registers
     - no limit of its own
     - 867.7 ps (mean)
     - 764.7 ps (median)
     - not recorded
     - 792.2 ps (median)
   * - Top registers, 1% to 99%
     - within 150 ps
     - 450 to 1,102 ps
     - 505 to 828 ps
     - not recorded
     - 760 to 858 ps
   * - Tap means
     - within one step (26.6 ps)
     - no taps
     - 735 to 764 ps
     - not recorded
     - not recorded
   * - Partition registers against top registers
     - within 12 ps
     - 9.6 ps
     - not recorded
     - not recorded
     - not recorded
   * - Port registers against their mean (func)
     - 55.6 ps
     - 177 ps
     - not measured
     - not measured
     - not measured
   * - Fabric and TCK registers in ``test_mode`` against the core mean
     - within 100 ps
     - not recorded
     - 18 ps early
     - 700 ps late
     - 5.7 ps early
   * - Hold buffers after the tree
     - under 3,000
     - 10,010
     - 16,267
     - 15,949
     - 15,949

* The insertion delay has no limit of its own. It must stay above the
  partitions' 378.8 ps and their pin trunk, so that the root chain can go
  into the partition trunk, and every 100 ps that two regions do not share
  costs a path between them about 10 ps through the 5% derates (review
  S25).
* The 55.6 ps bar is 5% of the period, the port-register bar of sign-off's
  clocks check.
* The spread target is met in T15. The hold buffer target is missed in every
  run: a hop from Q to the next SI has 20 to 30 ps of delay at FF against
  the 25 ps margin, so nearly every one of the 16,000 scan flops needs a
  buffer, whatever the skew (run T14).

Resets
======

Each domain has its own reset.

* ``core_rst_n`` is asserted asynchronously and released through
  ``reset_sync`` (two stages). It reaches the partitions through a registered
  tree of two stages and the partition's boundary stage. All core registers
  use a synchronous reset, because no ASAP7 scan flop has an asynchronous
  one.
* ``ahb_hresetn`` is the AHB-Lite bus reset. It is released synchronously to
  ``fabric_clk`` as AMBA defines it and is timed as an AHB input, so the
  slave serves a transfer in the first cycle after release.
* ``trst_n`` resets the TAP controller, the instruction register and the
  ``tdo`` register asynchronously, so ``tdo`` is 0 from the assertion of
  ``trst_n``, with or without ``tck``. The other TCK registers reset
  synchronously from it.

A reset of one domain alone has the following effect.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Inside the domain
     - Seen by the other domains
   * - ``core_rst_n``
     - Drops every query, split, read and partial. Clears kv_base, the
       sticky error bits and the BIST state (DONE reads 0 and the map reads
       0). The block table keeps its contents. ``query_ready``,
       ``result_valid``, ``axi_arvalid`` and ``axi_rready`` fall at once and
       rise only after every partition has left reset. The tensor engine's
       query and result ports and the fabric router's AXI port are reset
       with it, and both ends discard partial transfers.
     - The AHB slave ends an access that needs the core, and any pending
       one, with ERROR while it sees the core in reset. The TAP marks its
       BIST map snapshot with ERR. The core's request detectors reset to the
       seen state, so a request held across the reset is never carried out.
   * - ``ahb_hresetn``
     - Clears the slave's state and its request flop. Address, write flag
       and write data registers are not reset. ``ahb_hreadyout`` is high and
       ``ahb_hresp`` is OKAY from the first rising edge of ``fabric_clk``
       with ``ahb_hresetn`` low.
     - None. A request that the core has already seen is carried out with
       the unchanged payload, and its acknowledge is ignored. Whether a
       request raised just before the reset is carried out is free.
   * - ``trst_n``
     - The TAP goes to Test-Logic-Reset with IDCODE selected. Its fetch
       request flop is cleared. ``tdo`` is 0.
     - None. A BIST start that the core has already seen runs to the end.

Minimum lengths
---------------

Each minimum covers the clocks, pipelines and handshakes that the reset must
clear. The bench applies every reset at exactly its minimum.

* ``core_rst_n``: **160 ns and 4 tck cycles, with tck running** (144 core
  cycles at 25 MHz). The core itself needs 4 cycles, one clean edge after
  the three register stages of the tree. The
  fabric side sees the reset through its own two-flop synchronizer and needs
  it for at least two of its cycles (4.4 ns). The TCK side needs the
  synchronized reset for two of its own cycles, one to end a pending fetch
  and drop its request and one to mark the snapshot as cut short. With one
  period for the sampling uncertainty of the first flop that is 3 tck periods
  plus the flop's aperture, which we round up to 4 periods, 160 ns. The TCK
  side is the longest of the three. If ``tck`` is slower or stopped during a
  core reset, the TAP never sees it, so the TAP must be reset (``trst_n`` or
  five TMS = 1) before its next BIST_MAP or BIST_START access.
* ``ahb_hresetn``: **4 fabric_clk cycles** (8.9 ns). The request flop clears
  at the first edge of the reset. A request already in the core's
  synchronizer is taken, payload included, at most 3 core cycles (3.3 ns)
  after the request rose, and the core sees the request fall at most 3 core
  cycles after it fell. A new transfer after release can change the payload
  at the end of its address phase, one fabric cycle after release. Four
  cycles cover both with more than twice the margin. The slave raises a new
  request only after its synchronized acknowledge has fallen, so a late
  acknowledge of the old request is never taken for the new one.
* ``trst_n``: **2 tck cycles** (80 ns). The TCK registers that reset
  synchronously need one clean rising edge inside the pulse, which one
  period plus the flop's aperture guarantees.

Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 18 48

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - BIST select
     - Clocks
   * - ``func``
     - 0
     - 0
     - free
     - core 1.111 ns, fabric 2.222 ns, TCK 40 ns
   * - ``shift``
     - 1
     - 1
     - free
     - core 10 ns, driving the fabric and TCK domains through the test muxes
   * - ``capture``
     - 1
     - 0
     - free
     - core 10 ns, driving the fabric and TCK domains through the test muxes
   * - ``bist``
     - 0
     - 0
     - free
     - core 1.111 ns, fabric 2.222 ns, TCK 40 ns

The BIST select is the controller's ``bist_active``, set by a BIST start and
cleared at DONE. It is left free in every mode. Besides the macro muxes it
drives control registers that switch at speed at a BIST start and at DONE,
so ``func`` and ``bist`` time all its paths and hold the same case values.
In ``shift`` and ``capture`` the macro enables are held off by
``test_mode`` and ``scan_en``. In ``test_mode``
the output of ``reset_sync`` follows ``core_rst_n`` directly, so the tester
controls the core reset. Capture is timed in its own mode because one clock
then drives all three domains, and a path from an AHB holding register into
a core register becomes a synchronous path with a hold check.

Floorplan
=========

The slice is a 4:1 strip between the tensor engine to the north and the
fabric router to the south. Query and result traffic stays in a north band,
K/V traffic in a south band, and the four partitions sit in a row between
them. The control end on the west holds the AHB slave, the TAP, the BIST
controller, the scheduler, the block table, the merge unit with the partial
store, and the north query and result pins.

::

   north: query and result pins
   +---------+-------------------------------------------------------+
   | control | north band 24.3 um: query broadcast, splits, partials |
   | end     +----------+---+----------+---+----------+---+----------+
   | 182 um  |  part 0  | 8 |  part 1  | 8 |  part 2  | 8 |  part 3  |
   | AHB TAP | 156.06 um|   |          |   |          |   |          |
   | BIST    |          |   |          |   |          |   |          |
   | merge   +----------+---+----------+---+----------+---+----------+
   | table   | south band 27 um: K/V lanes <- staging, AXI -> lanes  |
   +---------+-------------------------------------------------------+
   west: AHB, TAP, scan           south: AXI pins and core_clk at centre

Rows are 0.27 um high, and both levels keep a core margin of four rows
(1.08 um) on every side.

Partition
---------

The partition's macros take 4 x 16.72 x 84.0 (K and V) + 2 x 8.36 x 28.0
(accumulators) + 16.72 x 21.6 (query buffer) = 6,447 um2. The plan sized the
partition at 135 um for 26,000 cells, but the first synthesis gave 47,360
cells and 5,880 um2 of standard cells with scan flops (run P2). At 54% with
the macros counted as cells, (6,447 + 5,880) / 0.54 = 22,800 um2 of core is
needed, about 151 um square. The core is 570 rows, 153.9 um square, so the
die is 153.9 + 2 x 1.08 = 156.06 um. It places at 53.0% (run P2) and reaches
55.7% routed (run P6).

The four K/V macros stand on the south edge in two facing pairs with a
20 um channel in each: K0 (mirrored, pins east) at the west corner and K1
(pins west), then V0 (mirrored) and V1 (pins west) at the east corner. The
query buffer (mirrored) takes the north-west corner, and the two
accumulators face each other across a 10 um channel at the north-east
corner. The score unit sits north of the K channel, the PV lanes north of
the V channel and the softmax between them. Every macro keeps a 2 um halo.

Strip
-----

The height is set by the partition and the two bands, and the width by the
4:1 ratio:

* Height: 27.0 (south band) + 156.06 (partition) + 24.3 (north band) =
  207.36 um of core (768 rows), 207.36 + 2 x 1.08 = 209.52 um of die.
* Width: 4 x 209.52 = 838.08 um.
* Partitions: 4 x 156.06 + 3 x 8.1 = 648.54 um at a pitch of 164.16 um. The
  channels of 8.1 um are within the 10 um limit. Every partition connects to
  the bands on its north and south edges, so no signal needs a channel.
* Control end: 838.08 - 2 x 1.08 - 648.54 - 5.4 (east margin) = 181.98 um
  wide. Partition 0 starts at x = 183.06 um.

The control end (181.98 x 207.36 um) holds the partial store (33.25 x
84.0 um) and the two block-table banks (8.36 x 42.0 um each), 3,495 um2 of
macros, and the control logic. The banks stand against the south edge,
10 um west of partition 0, and the store stands on them with its top edge
11 um below the partitions' north edge. The north band therefore runs on
above the store into the control end through a passage 35 um high, which a
soft blockage keeps free of cells during global placement. All three macros
face west into the control logic.

Cells are guided by fences during global placement only, and every fence is
released afterwards:

* the merge unit and the query intake, in the control end north of the
  block table,
* the other control units, in the control end south of it,
* the fetch unit and the read staging unit, in 320 um of the south band
  centred on the AXI pins (their traffic to the control end passes
  registered pipes),
* the pipes that return partials, done flags and BIST results, in the
  north band east of the control end's fences.

The split chain, one register stage per partition pitch, is left free. The
flow buffers every port just before global placement; each port buffer
joins the fence whose box holds its pin, so that it stands beside the pin
(the placer keeps a cell that is not in a fence's group out of the fence,
and in run T22 it put 186 ``axi_rdata`` input buffers 120 to 160 um east of
their pins, at the fetch fence's east end).

Each channel between partitions carries a soft blockage during global
placement, from 18 um above the south band to 18 um below the north band
(the channel mouths stay open). The placer counts every blockage in full
against each fence's area, and with all three channels blocked over their
full height the fetch fence failed that count (run T23).

Two groups of cells are fixed by the scan hook after the first global
placement:

* Every stage of the north band pipes. Partition p returns its data over
  p + 1 stages, and stage k stands in the north band at the west edge of
  partition p - k, two columns of one register a row from the first row
  above the partitions (``flow/attn_slice/band_pipes.tcl``).
* The lockup latches and gates of each scan hop between partitions, one row
  for each chain, above the channel west of the partition that they serve
  (see Scan).

Only M7, which runs north to south, crosses a partition at the top, so a
cell in a channel at mid-height whose nets lead to the control end forces
them across a partition against that direction. In run T8 the legalizer put
64 stages of partition 3's partial pipe and about 320 repair buffers in the
channel west of partition 1, and detailed routing left rows of violations
across partitions 0 and 1. The fixed pipe stages remove the first cause
(run T14). Cutting the channels' rows at mid-height kept repair buffers out,
but global placement then spread the merge unit over the strip (run T13, a
setup miss of several nanoseconds after placement), so the rows stay whole.
Instead, after the placement repair and before the last legalization of the
placement and clock tree steps, every movable cell east of the control end
that stands between the channel mouths goes to the nearer band at its own x
(``flow/attn_slice/band_cells.tcl``), where the legalizer places it.

The placement repair buffers a net with many loads for slew and wire length
along its loads, which strings the buffers one behind another. In run T25 the
merge intake's write request reached the partial store through eleven BUFx16f
in a row, the top's worst setup path. From run T27 the trees of nets with at
least 64 loads and six or more buffers in a row (46 nets, 1,400 buffers) are
taken out after that repair and built again by gain
(``flow/attn_slice/gain_trees.tcl``), with every other net held. The write
request's tree went from ten buffers deep to three.

Bands
-----

Band registers are grouped at the partition boundaries, and every long bus
is registered at every partition boundary: the K/V lanes, the query
broadcast, the split ports, the partial buses, the fetch requests and the
BIST bus. No lane is longer than two partition pitches from the staging
unit.

The horizontal layers are M2, M4 and M6. The track counts below are those
of ``flow/track_budget.tcl`` on run T8 (see Track budget).

* North band, 24.3 um (90 rows): 631 + 507 + 380 = 1,518 tracks, of which
  the M2 rails take 83 and the M6 straps 60, leaving 1,372. By the RTL's
  widths the band carries about 500 wires at the control end: the query
  broadcast (72), four split ports of 23, four partial buses of 71 and the
  BIST bus with its results (about 50). At the router's 75% of T8 that is
  about half of the free tracks, but the band's own registers and the merge
  unit's wiring take more (see Track budget). The plan's 12 um band
  overflowed global routing there (review S11).
* South band, 27.0 um (100 rows): 701 + 562 + 422 = 1,685 tracks, 1,530
  after power. Its busiest cut carries 791 nets (run T8), so its width is
  set by area. It holds the K/V lanes, the fetch requests and, in the
  320 um fence at the centre, the read staging unit (5,783 cells, 2,107 um2)
  and the fetch unit. The fence is 320 x 27.0 = 8,640 um2. At 18.09 um
  about 40% of the staging unit's area was placed outside the band, and its
  512-bit read data climbed over the centre partitions (run T7, review
  S18).

Track budget
------------

The top has no horizontal layer over the partitions, so every horizontal top net
crosses each vertical cut of the strip in a band or, at the control end, in the
passage above the partial store. We count at each cut the nets whose route crosses
it on M2, M4 or M6, against the tracks of those layers that the band offers there
less the tracks under the M2 rails and the M6 straps. ``make track-budget`` makes
the count from the guides of a global-routed database, the wires of a routed one or
the pin boxes of a placed one. The figures below are those of run T8 (global route
and the detailed route stopped after its fifth iteration). The cuts lie on the
partitions' edges and centres, and the cut on partition 0's west edge is also the
control end's east edge. No later run has been counted, so the figures describe
T8's placement, before the pipe stages were fixed in the north band.

The north band offers 631, 507 and 380 tracks on M2, M4 and M6. The rails take 83 M2
tracks and the straps 60 M6 tracks, which leaves 1,372. The south band leaves 1,530
of 1,685.

North band, 24.3 um:

.. list-table::
   :header-rows: 1

   * - cut
     - nets (global route)
     - tracks after power (M2 / M4 / M6)
     - ratio
     - nets (detailed route)
     - ratio
   * - p0 west (control end east)
     - 1,239
     - 547 / 506 / 319
     - 0.90
     - 1,323
     - 0.96
   * - p0 centre
     - 456
     - 547 / 506 / 319
     - 0.33
     - 456
     - 0.33
   * - p0 east
     - 358
     - 548 / 507 / 320
     - 0.26
     - 351
     - 0.26
   * - p1 west
     - 384
     - 547 / 506 / 319
     - 0.28
     - 385
     - 0.28
   * - p1 centre
     - 377
     - 547 / 506 / 319
     - 0.27
     - 377
     - 0.27
   * - p1 east
     - 291
     - 548 / 507 / 320
     - 0.21
     - 284
     - 0.21
   * - p2 west
     - 297
     - 547 / 506 / 319
     - 0.22
     - 296
     - 0.22
   * - p2 centre
     - 300
     - 547 / 506 / 319
     - 0.22
     - 300
     - 0.22
   * - p2 east
     - 206
     - 548 / 507 / 320
     - 0.15
     - 198
     - 0.14
   * - p3 west
     - 192
     - 547 / 506 / 319
     - 0.14
     - 192
     - 0.14
   * - p3 centre
     - 88
     - 547 / 506 / 319
     - 0.06
     - 88
     - 0.06
   * - p3 east
     - 0
     - 548 / 507 / 320
     - 0
     - 0
     - 0

South band, 27.0 um:

.. list-table::
   :header-rows: 1

   * - cut
     - nets (global route)
     - tracks after power (M2 / M4 / M6)
     - ratio
     - nets (detailed route)
     - ratio
   * - p0 west (control end east)
     - 160
     - 607 / 562 / 361
     - 0.10
     - 155
     - 0.10
   * - p0 centre
     - 195
     - 607 / 562 / 361
     - 0.13
     - 195
     - 0.13
   * - p0 east
     - 415
     - 608 / 562 / 362
     - 0.27
     - 403
     - 0.26
   * - p1 west
     - 679
     - 607 / 562 / 361
     - 0.44
     - 662
     - 0.43
   * - p1 centre
     - 578
     - 607 / 562 / 361
     - 0.38
     - 578
     - 0.38
   * - p1 east
     - 542
     - 608 / 562 / 362
     - 0.35
     - 526
     - 0.34
   * - p2 west
     - 580
     - 607 / 562 / 361
     - 0.38
     - 557
     - 0.36
   * - p2 centre
     - 791
     - 607 / 562 / 361
     - 0.52
     - 791
     - 0.52
   * - p2 east
     - 507
     - 608 / 562 / 362
     - 0.33
     - 491
     - 0.32
   * - p3 west
     - 335
     - 607 / 562 / 361
     - 0.22
     - 338
     - 0.22
   * - p3 centre
     - 190
     - 607 / 562 / 361
     - 0.12
     - 190
     - 0.12
   * - p3 east
     - 19
     - 608 / 562 / 362
     - 0.01
     - 19
     - 0.01

The passage is cut at x = 168.9 um, through the block-table banks and the store.
Over the macros only M6 is open, apart from the 2 um gaps between them.

.. list-table::
   :header-rows: 1

   * - region at the cut
     - nets (global route)
     - tracks after power (M2 / M4 / M6)
     - ratio
     - nets (detailed route)
     - ratio
   * - passage, 173.1 to 208.4 um
     - 1,233
     - 793 / 736 / 468
     - 0.62
     - 1,239
     - 0.62
   * - over the macros, 1.1 to 173.1 um
     - 901
     - 101 / 81 / 2,304
     - 0.36
     - 893
     - 0.36

In T8 the global router kept 75% of every layer's tracks (layer adjustment 0.25),
and the nets that end near a cut take tracks there without crossing it, so a cut
above about 0.75 was overfull. Only one cut was: the north band at partition 0's
west edge, at 0.90 in the global route and 0.96 in the detailed route (M4 at 1.04,
M6 at 0.98). The pin boxes of the placed database give 1,413 nets there (1.03).
Every other cut of both bands stands at 0.52 or less, and the passage at 0.62. The
estimate of about 500 wires at the control end (see Bands) is low by a factor of
2.5. Since run T16 the router kept 82% (``flow/attn_slice/pre_grt.tcl``), and
T16's global route, with the pipe stages fixed, ended with no overflow. Since run
T24 it keeps 85% and has up to 40 rounds against overflow (record T23).

* The demand at that cut falls from 1,239 to 456 nets within half a partition,
  so most of it is short wiring into the band above partition 0 and back. That
  part of the band holds 3,830 cells in run T8: 1,634 unnamed gates, 769 hold
  buffers, 652 placement buffers and the query broadcast's 351 registers. Of the
  unnamed gates that touch a named cell, most belong to the query broadcast and
  the merge unit.
* The merge unit drives 607 of the 1,239 nets, and 362 of them end on its own
  cells again. The query intake's nets to the broadcast are 137, and the partial
  pipes of the four partitions drive 224, about 56 each, nearly all into the merge
  unit.
* At the router's 75% the cut needs about 280 more tracks, or 5 um more band at
  56 free tracks a micron. With the merge unit's gates and buffers kept west of
  the cut, its 362 nets that return to it would no longer cross, which is more
  than that shortfall. The merge fence cannot do that as it stands, because it
  holds only gates whose whole fan-out is fenced and is released after global
  placement.

Some nets cross a partition at mid-height, where no horizontal layer is open. In
the detailed route, 19 nets cross partition 0's centre this way (17 on M6), which
shorts them against the partition's obstruction. Most of them are the partial data
of partition 2 to the merge unit and its BIST results to the BIST controller, whose
placement buffers stand at mid-height in the 10 um strip between the control end's
macros and partition 0 and in the channel east of partition 0.
Between 40 and 170 um of height, the global-routed database holds 569 repair and
placement buffers in that strip, 320 in the channel between partitions 0 and 1, 59
in the centre channel and 6 in the east channel. Of these 954 buffers, 184 have nets
with pins on both sides of a partition's centre. Most of them carry the partial data
of partitions 1 to 3 and partition 2's BIST results, and K/V lane 1's data into
partition 1. The centre channel and the passage carry soft blockages, which only
global placement keeps, and the 59 buffers in that channel and 90 hold buffers in
the passage came in after it. The fixed pipe stages (from run T14) take the partial
and BIST result pipes out of the channels. Repair buffers can still be placed
there, and how many cross a partition has not been counted since T8.

Budget of run T24c
~~~~~~~~~~~~~~~~~~

``make track-budget`` on the global route of run T24c (guides, with 15% of each
layer held back) gives the nets at each cut against the free tracks (1,372 in the
north band, 1,530 in the south band, 1,997 in the passage):

.. list-table::
   :header-rows: 1

   * - cut
     - north band nets
     - ratio
     - south band nets
     - ratio
   * - p0 west (control end east)
     - 687
     - 0.50
     - 158
     - 0.10
   * - p0 centre
     - 745
     - 0.54
     - 181
     - 0.12
   * - p0 east
     - 662
     - 0.48
     - 396
     - 0.26
   * - p1 west
     - 675
     - 0.49
     - 729
     - 0.48
   * - p1 centre
     - 540
     - 0.39
     - 640
     - 0.42
   * - p1 east
     - 454
     - 0.33
     - 573
     - 0.37
   * - p2 west
     - 465
     - 0.34
     - 597
     - 0.39
   * - p2 centre
     - 344
     - 0.25
     - 687
     - 0.45
   * - p2 east
     - 254
     - 0.18
     - 438
     - 0.29
   * - p3 west
     - 245
     - 0.18
     - 182
     - 0.12
   * - p3 centre
     - 89
     - 0.06
     - 142
     - 0.09

The passage into the control end carries 841 nets (0.42). No cut stands above
0.54, against 0.90 at the north band's west end in T8: the query broadcast's
beat register and word select now stand in the control end (merge fence), so
that its 256 ``row_data`` nets no longer cross into the band. At the three cuts
that lie on a partition's east edge the guides of 13, 17 and 17 nets run on M2
or M4 along the partition's edge; no cut through a partition's centre has any.

Pins
----

Pins are placed by ``flow/attn_slice/pins.tcl`` and
``flow/attn_partition/pins.tcl`` in regions derived from the placed macros.
Pins on the north and south edges are on M5 and pins on the west edge on M4.

.. list-table::
   :header-rows: 1
   :widths: 14 34 10 42

   * - Edge
     - Ports
     - Pins
     - Region
   * - north
     - ``query_*``, ``result_*``
     - 516
     - over the control end, from 3 um inside the core's west edge to 3 um
       short of partition 0
   * - south
     - ``core_clk``, ``core_rst_n``
     - 2
     - within 1 um of the centre of the channel between partitions 1 and 2
       (x = 507.3 um)
   * - south
     - ``axi_*``
     - 591
     - within 45 um of the same centre
   * - west
     - ``ahb_*``, ``fabric_clk``, ``tck``, ``tms``, ``tdi``, ``tdo``,
       ``trst_n``, ``scan_*``, ``test_mode``
     - 154
     - anywhere on the edge

The partition's pins follow the bands. On the south edge ``kv_*`` take the
widest span free of macros, between the K and V pairs, with ``core_clk`` and
``core_rst_n`` within 1 um of its middle. On the north edge the widest free
span is cut into eighths, which take from west to east ``qry_*`` (three),
``split_*`` (one), ``bist_*`` (one) and ``part_*`` (three). The scan ports
and ``test_mode`` are on the west edge. Every span keeps 3 um from the
macros.

Power grid and IR drop
======================

Bumps sit on a 50 um grid over the slice, VDD and VSS alternating as a
checkerboard, each landing as a 16 um square pad on M9. The slice holds 17
columns and 4 rows of them, 34 of each net, centred at x = 13.24 + 50i and
y = 29.76 + 50j um, with VDD where i + j is even. ``flow/bumps.py`` moves the
grid from the die's centre by the least amount that puts a strap of each net
under every pad and writes the feed points for the IR check. M8 and M9 carry
power only.

Grid
----

The straps of each net run in pairs, VSS first. Offsets are from the core
edge. Every layer runs in its preferred direction.

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 12 14 14 24

   * - Level
     - Layer
     - Width (um)
     - Pitch (um)
     - Offset (um)
     - VDD to VSS (um)
     - Use
   * - both
     - M1, M2
     - 0.018
     - 0.54
     - rows
     -
     - rails under the rows
   * - both
     - M5
     - 0.12
     - 2.7
     - 0.3
     - 0.072
     - vertical straps, also over every SRAM
   * - both
     - M6
     - 0.288
     - 5.4
     - 0.513
     - 0.096
     - horizontal straps, the partition's supply pins
   * - top
     - M7
     - 0.544
     - 10.8
     - 2.0
     - 0.352
     - vertical straps over the partitions onto their M6 pins
   * - top
     - M8
     - 1.6
     - 25.0
     - 5.0, 11.25, 17.5 and 23.75
     - 0.8
     - horizontal mesh, four sets
   * - top
     - M9
     - 1.6
     - 25.0
     - 5.0, 11.25, 17.5 and 23.75
     - 0.8
     - vertical mesh under the bumps, four sets, the top's supply pins

* The second set of M8 and M9 straps (offset 17.5 um) halved the mesh
  pitch, because most of the drop at the top's SRAMs lay in the mesh (run
  I1), and took VDD from 1.88% to 1.50% (run T16), still over the top's
  1.4%. Two more sets halve it again (run T23). The first set keeps its
  offset, which the bump grid follows. The first VSS strap on M9 is at
  x = 6.08 um and VDD 2.4 um east of it. The sets stand 6.25 um apart (run
  T27): at 10.5 and 23.0 um (runs T23 to T26b), 1.5 um from the VDD strap of
  the set before, pdngen left out both sets' VSS straps on M8 and M9 without
  a message, so VSS had half of VDD's straps.
* A bump pad feeds every strap of its net under it: with the set at 11.25 um
  a VDD pad covers two VDD straps and a VSS pad three VSS straps (the set at
  17.5 um reaches under the VSS pads too), each fed at four points 4 um
  apart (``flow/bumps.py``).
* Vias: M1 to M2, M2 to M5, M5 to M6 and M7 to M8 are stock. M6 to M7 uses a
  cut pitch of 0.34 x 0.08 um, because stock cuts stand 34 nm apart, and M8
  to M9 a cut pitch of 0.114 um, because stock cuts break the stream-out
  rules.
* Partition grid at the top: the top's M7 straps drop onto the partitions'
  M6 pins.
* SRAM grids: every SRAM carries its supply on M4 straps under an M1 to M4
  blockage. M5 straps at the core's width and pitch are drawn over each SRAM
  within a 2 um halo and dropped to M4 and up to the core's M6. This holds for
  the store and both block-table banks at the top and for the seven macros
  of each partition.

The partition has no layer above M6, and its supply pins are its M6 straps.

IR budget
---------

The limit is a static drop of 3% of the supply per rail at 1.25 times the
power-virus power. Static drop scales with current, so at the power virus
itself the limit is 3 / 1.25 = 2.4%. A partition's cell sees the top's drop
from the bumps to the partition's M6 pins plus the partition's own drop from
those pins, so the two shares must add to 2.4%. The partition's pins cover
it at a 5.4 um pitch, and the top carries the current of all four
partitions and its own logic from the bumps, so we give the partition 1.0%
and the top 1.4%. Flat IR (``make flat-ir``) checks that the sum stays
within 2.4%. The analysis runs at 0.70 V.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - At the power virus
     - At 0.70 V
     - At 1.25 times
     - Measured
   * - partition (to its M6 pins)
     - 1.0%
     - 7.0 mV
     - 1.25%
     - 0.785% VDD, 0.788% VSS, 5.5 mV (P9)
   * - top (bumps to partition pins)
     - 1.4%
     - 9.8 mV
     - 1.75%
     - VDD 1.51%, VSS 1.36% (T16 sign-off, with the second M8 and M9
       set); T8 1.88% and 1.70%
   * - flat
     - 2.4%
     - 16.8 mV
     - 3.0%
     - VDD 1.51%, VSS 1.36% (T16 with P9, ``make flat-ir``)

The top's peaks sit at the block-table banks beside partition 0, where only
the SRAM grid's M5 straps reach the macros' M4 supply. Over the partitions
the flat drop of T8 is 6.8 mV (0.97%), and the flat worst node is the top's
own peak. The I1 figures come from the project's rerun of sign-off's
analysis on T8's database with the committed grid, not from a sign-off run,
and the top misses its share on VDD there by 0.7 mV.

The power virus is the bench run ``+test=workload``: all four partitions
stream at full rate on random BF16 data, the AXI model returns at full rate
and one-block splits keep the merge unit busy. In this data flow a KV macro
is accessed one cycle in four, so the virus cannot access every macro each
cycle. The IR analysis therefore adds the per-macro power to every macro
instance whatever the logic's duty: 5 mW for each 256x128, 8 mW for the
256x256, 2.5 mW for each 64x64 1R1W, 2 mW for each 128x64 and 1.5 mW for each
256x32. That is 27 mW a partition and 119 mW for the slice. These powers are
estimates, so every IR figure is an estimate too. The partition's sign-off
run reports 63.5 mW (run P8). No sign-off run of the top has recorded
its total yet.

Test
====

Bench runs
----------

The self-checking bench drives the top's ports only. Expected result rows
come from the reference model through vector files in ``tests/cases/``, and
every run compares every result bit for bit. The behavioural macro models
in ``models/`` carry a stuck-at fault hook, set through variables in a
package that the bench writes and off by default, so that the BIST run can
model a fault without reaching into the design. The RTL assertions, among
them one in the merge unit that checks that the next partial of a query
never uses the pair earlier than 12 cycles after the previous partial entered
the loop, are switched on in every run once the first core reset has been
held for 8 core cycles. Before that the reset tree is still unknown from a
random start state.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Content and pass condition
   * - ``+test=workload``
     - The power virus and the throughput run. Six queries of 241 to 292
       tokens on random BF16 data in one-block splits, 1,591 tokens in 102
       blocks, five of the queries ending in a partial block. The AXI model
       returns in order with latencies of 40 to 300 cycles and holds its
       returns for 200 cycles in every 2,500, which bunches them. The result
       port never stalls. The run prints ``FIGURE token_cycles`` (cycles
       between the first and the last K/V read beat, divided by the tokens)
       and fails above **16.5**. Three further draws of the same workload
       from other seeds (``workload_draw1`` to ``workload_draw3``, with 23 to
       31 tokens in their partial blocks) follow in the same run, each after
       a core reset, print ``FIGURE draw1_token_cycles`` to
       ``draw3_token_cycles`` and fail above **16.5** too.
   * - ``+test=mbist``
     - BIST started from AHB-Lite and from the TAP. The run prints ``FIGURE
       mbist_cycles`` (core cycles from the start to DONE) and fails at
       **50,000** or more, or if any of the 31 map bits is 0. A last pass
       with modelled stuck-at bits in two macros, V1 of partition 2 and the
       high block-table bank, must clear exactly those two bits. The map is
       read over AHB-Lite and through the TAP data register, and a map read
       before DONE or after a core reset during BIST must not read as a
       pass. A table access and a second start during BIST get ERROR. The
       run also checks IDCODE and BYPASS. Last, BIST runs once more with
       ``test_mode`` at 1 and the AHB-Lite master on the core clock, as in
       capture: no macro may be enabled, so no comparator sees a read, and
       the run must reach DONE with all 31 map bits at 1.
   * - ``+test=resets``
     - Every reset at its minimum length, with queries running. A core reset
       within a query's beats and within a result row, an AHB reset in each
       cycle of a table write and a TAP reset in a shift. A core reset in
       each cycle of an AHB table write and read and of a TAP map fetch, and
       a TAP BIST start that the core reset drops. An AHB access during a
       core reset ends with ERROR, and the reset clears kv_base and the
       sticky bits. Last, all three resets together at a query beat that
       ``+seed`` picks, followed at once by an AHB access, an IDCODE scan and
       new queries. The handshake outputs are checked low in every core
       reset, and every finished result is compared.
   * - ``+test=edges``
     - Contexts of 1, 15, 16, 17, 32, 90 and 1,000 tokens, split lengths of
       1, 2, 3, 8 and 1,023 (more than the context), table entries 510 and
       511, and a query whose table entries are written while the lookups of
       earlier queries run. The AXI model answers after 20 to 200 cycles,
       with ``arready`` low in 20% of the cycles and a gap before 10% of
       the returns, and ``query_valid`` has gaps in 20% of the beats.
       Results are held back at the start, which must fill all four query
       slots, and then taken in 30% of the cycles. Results compared with
       the model.
   * - ``+test=errors``
     - RRESP SLVERR and DECERR, RID other than 0 and a beat without RLAST,
       each in its own query, and bad descriptors (context 0, split length
       0, a walk past entry 511). AHB errors for unmapped addresses and
       sizes other than 32 bits, a write to ID that changes nothing, and a
       BIST start while a query is in flight. Error rows compared, the
       sticky bits checked and cleared, and every other query still
       correct.
   * - ``+test=shortctx``
     - Twelve queries of 16 tokens, one block each, with L fixed at 100
       cycles. Results compared. The run prints ``FIGURE
       shortctx_token_cycles`` (cycles from the first query beat to the
       last result beat, divided by the tokens) for the record, with no
       limit.
   * - ``+test=merge_order``
     - A query row of 2048 in every dimension. Two queries of 32 tokens over
       K = 2048 and V = 1, in one-block and in two-block splits, must return
       exactly 1.0. Queries of 48 and 33 tokens over one-block splits whose
       V rows start with 2^26, -2^26 and 1 (K = 0) have the second block's
       reads delayed by 600 cycles, so their partials finish out of split
       order. Results compared with the model, which merges in split
       order.
   * - ``+test=order``
     - The ``+test=merge_order`` checks above, then the held beats check: query 1
       of 400 tokens in splits of 8 blocks (8, 8, 8 and 1 block), query 2
       of 4 blocks in splits of 2 on other entries, whose descriptor and
       first data beat are taken and whose other seven beats are then held
       until query 1's result has left. Query 1's result must come within
       12,000 cycles of its last beat (alone about 9,800), with returns 1
       cycle after the address and again at 300, and both results are
       compared. ``+test=merge_order`` and ``+test=held_beats`` run the two
       parts alone.
   * - ``+test=stream``
     - Three streams of forty queries of 128 tokens (5,120 tokens) on random
       BF16 data, in splits of 1, 2 and 4 blocks (``+split`` runs one of
       them). The AXI model returns every read after ``+latency`` cycles
       (default 360, near the limit under Fill time and fabric latency), and
       the address, data and result channels are always ready. Results
       compared. A fourth stream of one-block splits runs at L = 460, which
       only the read-ahead of a split's first block keeps at full rate. For
       each stream the run prints ``FIGURE stream_token_cycles_S`` (S is 1,
       2, 4 or ``ahead``; cycles between the first and the last K/V read
       beat, divided by the tokens) and fails above **16.05**. The span
       leaves out the first fill and the last block's compute, so a stream
       at full rate measures just under 16.
   * - ``+test=bist_query``
     - A BIST start over AHB-Lite with a query waiting at the port, and BIST
       starts from the TAP and from AHB-Lite swept over the cycles around a
       descriptor beat. ``query_ready`` must stay low from the start until
       DONE, a start must either run with the descriptor taken after DONE or
       be refused with the descriptor in flight, each sweep must see both,
       and every row is compared. The block table holds the pattern that
       BIST leaves, so a row is the same before and after a run.
   * - ``+test=tap``
     - ``trst_n`` pulsed with ``tck`` stopped, at power-up and in Shift-DR
       with ``tdo`` at 1: ``tdo`` must be 0 from the assertion on. Then a
       BIST start from the TAP against a TABLE read or write at 20 offsets
       around the start's arrival in the core: BIST must run every time,
       and the access must end OKAY before the start or ERROR after it.

The runs ``+test=resets +seed=2`` and ``+test=edges +seed=2`` repeat two of
them with other random choices.

Other checks
------------

* Gate-level simulation of every run on the synthesized and the final
  netlists, from all ones and from random starts.
* Memory BIST on the final netlist (the ``+test=mbist`` run) reports a pass
  for all 31 macros within the cycle limit above, on the flat design as
  described under Gate-level BIST run below.
* A scan shift simulation on the final netlist of each level shifts a
  pattern through every chain (``shift`` mode, 10 ns) and checks the stream
  at each ``scan_out`` and the value in every flop, as described under Scan
  shift simulation below.
* A short four-state simulation in Icarus checks that no control output
  (``query_ready``, ``result_valid``, ``axi_arvalid``, ``axi_rready``,
  ``ahb_hreadyout``, ``ahb_hresp``, ``tdo``) is unknown once the resets have
  acted.
* Mutants and line and branch coverage are judged on the bench runs above.
* The partition unit benches (``tests/partition``) drive the partition's
  ports and also read its internal state, so they stay outside sign-off.
  Besides every partial bit for bit and every score, they check that no
  gated clock of the partition toggles in 16 idle cycles after a case, that
  the two accumulator macros together see exactly 64 reads and 64 writes per
  valid token, and that no BIST sequencer reports done after a core reset
  before it has walked an element.
* Timing is signed off in all four modes at the SS and FF corners, with port
  budgets from the interface note. The ``capture`` mode covers the hold paths
  between domains that share ``core_clk`` in test.

Scan
----

Flops are swapped for ``SDFHx*`` after the floorplan and stitched by
location after the first global placement (``flow/scan_swap.tcl``,
``flow/scan_stitch.tcl``). Each level orders its scan flops along a
serpentine of 10 um bands, keeps every clock domain together and cuts the
order into chains of equal length. Reset synchronizers, the first stage of
every synchronizer, and the TAP controller, instruction and ``tdo``
registers are left out of the chains.

.. list-table::
   :header-rows: 1
   :widths: 22 10 30 38

   * - Chain
     - Count
     - Length (scan flops)
     - Source
   * - partition
     - 8
     - 492 or 493 (3,943 flops)
     - ``SCAN_CHAINS`` of the partition's flow, runs P2 and P4
   * - top segment
     - 16
     - about 1,009 (16,136 flops)
     - ``SCAN_CHAINS`` of the top's flow, derived from the two rows below
   * - slice chain
     - 16
     - 1,994 or 1,995 (31,908 flops)
     - ``flow/attn_slice/scan.tcl``, runs T8 and L2 (scan shift
       simulation)

Chain k (0 to 7) runs from ``scan_in[k]`` through chain k of partition 0,
then chain k of partition 1, then the top's segment k to ``scan_out[k]``.
Chain 8 + k runs through partitions 2 and 3 and then the top's segment
8 + k. The top's segment comes last because a partition's ``scan_out``
would otherwise have to cross the strip to the west edge within half a
functional period. Each top segment ends on one of the core flops nearest
the west edge, where the scan outputs leave.

``attn_slice`` gates the chain input of every partition with ``scan_en``
(``chain_in``), so every partition ``scan_in`` pin is 0 outside shift and
case analysis removes the paths into the partitions' first scan flops from
``func`` and ``bist`` (run L2). The scan hook finds each gate as the AND
that drives the partition pin and places it. It makes no gates of its own.

A lockup latch (``DLLx1``, open while its clock is low) is added wherever a
chain changes clock tree, so that the next stage sees the shifted bit half a
cycle late:

* on each head partition's ``scan_out``, clocked by that partition's clock
  pin net, in front of the tail partition's gate,
* on each tail partition's ``scan_out``, clocked by its clock pin net, in
  front of the top's segment,
* inside a top segment where the chain passes from one domain to the next,
  clocked by the launching flop's clock.

The gates of partition 0 stand at its ``scan_in`` pins. The other hop cells
are fixed in the north band, one row a chain, so that every hop runs along
the channels and the band: the head latch above the channel west of the
head partition, the tail gate and tail latch above the channel west of the
tail partition, and for chains 8 to 15 the gate of partition 2 above its
west channel and a BUFx4 on the chain input above the channel west of
partition 0.

Each ``scan_out`` is the chain's last stage ANDed with ``scan_en``, so the
port stays low outside shift, as the RTL's tie does.

Scan shift simulation
---------------------

The sign-off run does not trace the chains, so we simulate a shift through
every chain of a level's final netlist. OpenROAD writes the netlist from the
level's database, and Icarus simulates it with functional models of the
standard cells that Yosys makes from the SS Liberty views of all three
threshold voltages. The clock gates have no function in the Liberty files, so
the bench models each ICG as a latch on ``ENA | SE`` that is open while
``CLK`` is low. The SRAM macros are empty modules because no macro is in a
chain.

By default only the shift cone is simulated, that is the fan-in of every
``scan_out`` and of the ``SI``, ``SE`` and ``CLK`` pins of every scan flop
(4,557 of the placed partition's 50,168 cells, tap cells included). The
``D`` pins are then open, and a flop whose ``SE`` is not 1 loads an unknown
value, so a cell missing from the cone can only make the run fail.
``SCAN_FLAGS=--full`` simulates every cell.

The bench holds ``test_mode`` and ``scan_en`` at 1 and every other input at
0, the other clocks included, so the fabric and TAP flops of the top shift
only through the test clock muxes. ``core_clk`` runs at 10 ns. The resets
are held low for the first four cycles, and then a pseudo-random bit goes
into every ``scan_in`` in each of 2L + 64 cycles, where L is the longest
chain. The run passes when every chain passes both checks:

* Stream. Every ``scan_out`` returns its ``scan_in`` stream after exactly
  the chain's length in cycles, inverted when the length is odd because
  every SDFH stage inverts. At least L + 65 bits are compared.
* Loads. In each of the last 32 cycles every flop named in the stitch
  script's chain list (``scan_chains.txt`` in the level's results) is read
  by its hierarchical name and must hold the bit that its position
  predicts. Flops that trade places keep the stream intact, so only this
  check finds them. The bench rejects a pattern that alternates for more
  than 32 bits, so two neighbours that trade places are always seen.

The run also fails on a missing file, a tool error, a netlist or chain-list
line it cannot parse, a scan flop that is in no chain and a listed flop that
is not a scan flop. It prints one line per chain and ends with ``SCAN PASS``
or ``SCAN FAIL``. The simulation has no delays, so shift hold is left to the
``shift`` timing mode.

For the slice, chain k is the two partitions given under Scan above followed
by the top's segment k, and the top's netlist is simulated with
the partition's final netlist in each of the four instances.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Target
     - Inputs (make variables)
   * - ``scan-sim-partition``
     - ``PARTITION_ODB``, ``PARTITION_CHAINS``
   * - ``scan-sim-slice``
     - ``SLICE_ODB``, ``SLICE_CHAINS``, ``PARTITION_ODB``,
       ``PARTITION_CHAINS``
   * - ``scan-sim-selftest``
     - ``PARTITION_ODB``, ``PARTITION_CHAINS``

The databases default to each level's final ``6_final.odb`` and the chain lists to the level's ``scan_chains.txt``. Work files go to ``SCAN_DIR``
(``build/scan``). The self-test must end with ``SELFTEST PASS``. It runs the
good partition netlist as a cone and in full, a copy with chain 2 opened at
the ``SI`` pin of position 200, a copy in which positions 300 and 301 of
chain 5 trade places, and a chain list with a malformed line. Each faulty
netlist must fail on the chain it was made on and on no other, and the bad
list must stop the run before the bench is built.

Memory BIST
-----------

One controller in the control end holds March C- as six march elements:
{any w0}, {up r0 w1}, {up r1 w0}, {down r0 w1}, {down r1 w0}, {any r0}. It
runs them with a solid background and then with a checkerboard, 12 elements
in all. Each element is encoded as address order, operation count and
operations and broadcast to every macro of a shape at once, as in "NOC-based
parallel test of memories with March test packets", Section 3 (Tables 1 and
2). Each shape's sequencer walks its own addresses. The per-macro fail flags
fold into a 31-bit pass map (Table 3 of the same paper), read over AHB-Lite
and through a TAP data register as in "A parallel memory test structure for
eDRAM-based TCM with boundary-scan chains", Section II.

The bit written or expected at word address a, bit j, is
pol ^ (checker & (a[0] ^ j[0])). A read compares the whole word. For the 1R1W
macros the write goes to the write port and the read to the read port at the
same address in separate cycles. A shape's sequencer raises its done once
the last compare of its element is in and holds it until the next start. A
core reset clears it, and it stays low until the sequencer has walked an
element. The controller waits for every shape's done before it broadcasts
the next element. The 256-word shapes set the time:
12 elements take 2 x (256 + 4 x 512 + 256) = 5,120 cycles plus about 20 a
element for the broadcast and the done, about 5,400 cycles.

Gate-level BIST run
-------------------

The sign-off run simulates each level's netlist with the other level as RTL,
so we also run ``+test=mbist`` on the flat gate-level design. OpenROAD writes
each level's netlist from its database, and the partition's netlist is placed
under all four instances ``g_partition[0].u_partition`` to
``g_partition[3].u_partition``. The standard cells are the Yosys models of the
SS Liberty views used by the scan shift simulation, with the same latch model
for every ICG and empty modules for the tap and filler cells. The lockup
latches (``DLLx1``) have a Liberty function and need no model of their own.
The SRAM macros are the behavioural models in ``models/``, so the bench's
last pass with two stuck bits is run on the netlists too. Verilator builds the
design with ``--binary --timing`` and 4 jobs, and the bench is used
unchanged.

The bench holds ``scan_en``, ``test_mode`` and ``scan_in`` at 0. A netlist
input that the bench does not connect would be held at 0 in a wrapper and
named in the log, and an unconnected netlist output stops the run. The run
passes when the log holds ``BENCH PASS``, one ``FIGURE mbist_cycles`` below
50,000 and no failed check. It prints ``GATE BIST PASS`` or ``GATE BIST
FAIL`` and also fails on a missing file, a cell with no model, a tool error
and a time-out (``GATE_BIST_TIMEOUT``, 3,600 s of simulation). The
simulation has no delays, so timing is left to the sign-off STA.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Target
     - Inputs (make variables)
   * - ``gate-bist``
     - ``GATE_SLICE``, ``GATE_PARTITION``, ``GATE_ARGS``
   * - ``gate-bist-selftest``
     - ``GATE_SLICE``, ``GATE_PARTITION``

Each input is a database (``.odb``) or a netlist and defaults to the
level's final ``6_final.odb``. ``GATE_ARGS`` are passed to the bench as plusargs,
for example ``+verilator+rand+reset+2 +verilator+seed+3`` for a random start
state. Work files go to ``GATE_DIR`` (``build/gates``), and a build whose
inputs have not changed is kept.

The self-test must end with ``SELFTEST PASS``. It ties bit 9 of the query
buffer's read data (``u_query.u_query.macro``) to 1 in a copy of the
partition netlist. The QBUF bit of every partition (map bits 6, 13, 20 and
27) must then fail, so the map reads ``77efdfbf`` over AHB-Lite instead of
``7fffffff``. The same build is then run with a 1 s time-out, and the last
two cases give a missing netlist and a netlist with a macro that has no
model.

Four-state run on the netlists
------------------------------

The four-state check also runs on each level's final netlist in Icarus. The
partition is simulated alone, and the top with the partition's netlist under
all four instances. OpenROAD writes each netlist from its database, and the
cells, clock gates and macros are modelled as for the gate-level BIST run.
The top runs the RTL bench unchanged. The partition has a bench of its own,
which also runs on the RTL under ``make xcheck``. It holds every valid input
low and applies the core reset for 160 ns. It then checks ``split_done``,
``kv_credit``, ``part_valid`` and ``bist_done`` at every falling clock edge
for 300 cycles, and again through one BIST write element over every macro.
``part_tag``, ``part_err`` and ``part_last`` are checked while ``part_valid``
is high.

Two outputs of the partition are not reset. ``bist_fail`` is sticky and only
``bist_clear`` clears it, so it is checked from the first clear on. In a
netlist ``scan_out`` is the last flop of each chain, so it is checked on the
RTL alone. The top's own ``scan_out`` is checked in the top's run.

A run prints ``XCHECK PASS`` only when the log holds ``BENCH PASS`` and no
``XCHECK ERROR``. It fails on a missing file, a cell with no model, a tool
error and a time-out (``XCHECK_TIMEOUT``, 3,600 s of simulation).

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Target
     - Inputs (make variables)
   * - ``xcheck-partition``
     - ``XCHECK_PARTITION``
   * - ``xcheck-slice``
     - ``XCHECK_SLICE``, ``XCHECK_PARTITION``
   * - ``xcheck-selftest``
     - ``XCHECK_PARTITION``, ``XCHECK_SLICE``

Each input is a database (``.odb``) or a netlist and defaults to the
level's final ``6_final.odb``. Work files go to ``XCHECK_DIR`` (``build/xcheck``).

The self-test must end with ``SELFTEST PASS``. It first runs the partition
netlist as given, which must pass. It then removes the reset of the partial
emitter's ``issuing`` flag in a copy of the partition netlist. The input of
the flag's logic that comes from the reset register is tied to its value
out of reset. ``part_valid`` and ``split_done`` must then be unknown after
reset. In the top it does the same to the four query slot flags
(``u_query_intake.slot_busy``), and ``query_ready`` must then be unknown.
The last two cases give a missing netlist and a netlist with a macro that
has no model.
