M2: partition mutants
=====================

``signoff run signoff/attn_partition.toml --only lock,design,bench,mutants -j 4``
on 6efd1f0 runs the slice bench with the mutated partition in all four places
of the top. It caught 22 of 30 drawn mutants (26 needed) and 19 of 20 in
control logic (14 needed)::

    fail all: 73.333 % (at least 85), 22 of 30 caught (3 others proved equivalent)

Three survivors change a result, but no case reached them:

* Mutant 22 inverts bit 4 of the old max's key in ``fp32_max``. The compare
  only changes when two scores share every key bit above bit 4, and random
  BF16 scores never come that close.
* Mutant 5 rounds the emitter's ln(l) up on an exact tie in its multiply by
  ln(2). That tie needs a log2 value with at most five significant bits, and
  then only a query of two or more splits reads r.
* Mutant 23 holds ``bist_done`` at 1. The controller then moves on when the
  top's own shapes report, about 11 cycles an element before partition 3 is
  done. No element is cut short, so the map still passes.

Fix. The edges case gained two queries, built in ``rounding_values`` in
``model/gen_cases.py``. In the first, two scores near 1.3e8 differ only in
key bits 4 to 0, and the later one must win the max, or else its weight
exp(b - a) overflows and the row reads NaN. The second has a split whose sum
is l = 1 + p = 0x3FF5258E, for which log2(l) times ln(2) is an exact tie with
an even kept bit. It is merged with a one-token split, and V values are
picked where the tie's rounding changes the BF16 row. The generator asserts
both properties on the finished case. The mbist run now also fails a full
BIST that ends sooner than 5,120 accesses plus 13 cycles an element, which is
the round trip to partition 3 (5 cycles out, a 3-cycle drain, 5 cycles back).
The unmutated design takes 5,363 cycles and mutant 23 takes 5,235.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - 6efd1f0
     - after
   * - partition
     - all
     - 22 of 30
     - 25 of 30
   * - partition
     - control
     - 19 of 20
     - 19 of 20

Five survivors of the full draw and one of the control draw remain. None of
them can change a slice port, so no bench can catch them:

* Mutant 11 inverts Q bit 8 of the softmax ``rescale`` register. The hold
  path also takes the inverted bit, so bit 8 toggles on every open edge. The
  PV unit samples alpha exactly 3 edges after capture, and the softmax clock
  is open all that time, so it always reads the true value.
* Mutant 18 reads accumulator 0 while the PV pass works on entry 1. The
  emitter's address takes priority, and the old word and the emitter's word
  register take no data from the extra read.
* Mutant 24 holds the PV clock gate open. Every register on ``pv_clk`` either
  has its own enable or is loaded again before each pass uses it, so only
  power changes.
* Mutant 25 turns the first token's -0 into 0x80000800. The adder reads a
  zero exponent as zero, and the raw bits only enter the magnitude compare,
  against a product that the multiplier never returns as a denormal.
* Mutant 32 inverts bit 1 of the accumulator sequencer's drain count. Its
  done then rises 2 cycles early after an element, or stays low after
  reset. ``bist_done`` also waits for the 256-word sequencer, which finishes
  at least 190 cycles later.
* Mutant 96 (control) loads op 0's polarity into ``mem_pol`` after the last
  write of a two-operation element. ``mem_ce`` is low by then, and the next
  start loads the polarity again, so no access uses it.

The partition level therefore stays at 25 of 30, one short of the bar. The
bench only sees the slice ports and must not reach into the design.

The slice's own check (``signoff run signoff/attn_slice.toml --only
lock,design,bench,mutants,coverage -j 4``) on 1ca6c9e passed every bench run
and coverage, and caught 27 of 30 and 17 of 20 in control logic, with the
same six survivors as the bench of 6efd1f0. The nine slice runs took 3.3 s
of RTL simulation together, and the edges run still ends at 44 us.
