T3: merge unit timing and size at synthesis
===========================================

Run T2 missed setup in two merge paths: a flop of the merge unit through the
tag-ring and query-slot multiplexers into a pair adder (-210 ps, 131
endpoints) and the table stage of the pair path's exp (-76 ps). T1 had put
about 39,000 of the top's cells in the merge unit. We synthesized the merge
unit alone with the top's settings and timed it at SS with 5% late derate,
30 ps of setup uncertainty and a 1,111 ps clock, then synthesized the top
(partition as a black box) before and after the changes and timed both
netlists the same way. No wire load is in these figures.

Diagnosis. The pair adders took their first operands straight from
``pair_pointer`` through ``tag_qslot``, ``run_m`` and ``tag_m``, a 12:1
and a 4:1 multiplexer with fanout trees of seven buffers, ahead of the
alignment stage. The exp read its 128-entry table behind the fixed-point
shift in one stage. The path from the unit-level report::

    _74871_/QN (pair_pointer)  75.3   7 buffers  265.4   tag mux  421.7
    alignment  675.9   near difference  913.5   slack 149.1 ps
    endpoint u_pair.u_add_b.near_magnitude_q[5]

Fix. The pair operands are registered when a partial enters, and one adder
takes every add of the pair from one-hot selects registered a step ahead
(loop 11 of 12 cycles). The exp registers its index after the shift and
reads a table without the next-base column behind that register. Sizes came
down through one multiplier for both element products, one interpolation
stage shared by the exp and the log-add, the pair beat held in an intake
slot and the BF16 rounding moved into the result beat register.

.. list-table::
   :header-rows: 1

   * - figure
     - 13db7df
     - 71ce587
   * - merge unit cells (unit synthesis)
     - 41,668
     - 33,874
   * - top cells, own (partition black box)
     - 73,036
     - 65,446
   * - top area, own (um2, with 3 macros)
     - 13,652
     - 12,696
   * - worst merge slack, top netlist (ps)
     - +113.8, ``u_pair.u_add_a.sum[8]``
     - +182.1, ``u_pair.u_add.sum[12]``
   * - into the pair adder from outside it (ps)
     - +114.7 from ``pair_pointer``
     - +185.7 from ``not_negative``
   * - exp table stage (ps)
     - +192.0 (``biased_q``), +216.7 (``base_q``)
     - +249.2 (shift to index), +419.4 (table)
   * - element path (ps)
     - +157.6
     - +187.0

The unit figures of each step are in the commit messages. Flattened
unit synthesis with ABC's speed script moves by a few hundred cells for any
change, so a step below about 400 cells was also measured on its module
alone or with the area script.

Not done. The top is still 1.36 times its bar of 48,000 cells. The merge
unit's remaining cells are mostly its FP units (one adder and one
multiplier in the element path, one adder, the exp and the log-add in the
pair path), the tag registers and the staging. We kept the element path's
six 256-bit words: two hold the next part and run words, two are shifted
into the multiplier, one collects results and one waits for the store.
The four intakes have priority at the store and can hold it for 4 cycles,
so with fewer words the stream of one element every 2 cycles would stall,
and at one-block splits the merge unit has no spare time. Each intake keeps
five beat slots for the same reason: a word may wait 4 cycles while the
next word's first beat lands after 2. Placement and the post-placement
timing of these paths have not been run.
