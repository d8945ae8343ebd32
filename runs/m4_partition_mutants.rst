M4: partition mutants, proofs of the survivors
==============================================

We repeated the partition's mutant check on 5dd7697 with ``signoff run
signoff/attn_partition.toml --only lock,design,bench,mutants -j 2``. It drew
the same 30 mutants as M3 and caught the same 25 (26 needed), with the same
five survivors (11, 18, 24, 25 and 32) and 19 of 20 in control logic::

    PASS  bench        8 of 8 items passed, 108 s
    OPEN  mutants      1 of 2 items passed, 422 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)

The whole run took 7 min 3 s. No bench was changed, so the figure stays at
25 of 30.

What the ports can see
----------------------

We asked again, for each survivor, whether an output of the partition can
change under inputs that the interface note allows. None can, so no test at
the top's ports and no bench of the partition's own would catch them. For
mutant 32 the M3 record described a different change, and for mutant 24 the
sign-off proof reports a difference that is not at a port.

* Mutant 11 inverts every read of ``rescale`` bit 8, the register's hold
  path included, so the bit toggles on every open edge of the softmax clock.
  The PV unit samples alpha 4 edges after the capture, and the softmax gate
  is open for all of them. The score unit sends a token at most every 64
  cycles, whatever its inputs, so no later capture falls in between.
* Mutant 18 makes ACC0 read on every PV read, also during ACC1 passes. The
  emitter's address has priority, the emitter takes the read word exactly
  one cycle after its own read, and the PV unit's old word takes ACC1's data
  in those passes. Only the read enables of ACC0 change.
* Mutant 24 holds the PV gate cell open. The registers on ``pv_clk`` are
  operand, weight and pipeline registers. Every accumulator write uses
  operands loaded after the gate opened for its token, and every edge in
  between is open in both designs. The mutant changes the accumulators'
  write data only in cycles without a write.
* Mutant 25 turns the first token's -0 into 0x80000800. ``fp32_add`` reads
  both as zero. The raw bits enter only the magnitude compare, which then
  differs only for a b that is itself zero or denormal, and then the adder
  returns the signed zero ``a[31] & b[31]`` either way.
* Mutant 32 inverts bit 1 of the ACC sequencer's next drain count in every
  cycle, not only its reset value. After a core reset the count runs
  2, 3, 0 and repeats, so the sequencer's done stays low until an element
  has run. After an element the done rises one cycle after the last access
  instead of three. ``bist_done`` also waits for the 256-word and 128-word
  shapes, which end at least 64 cycles later. The M3 hand copy set only the
  reset value to 2, so the BIST unit check that M3 counts against mutant 32
  was run on another change. We did not rerun the unit benches.

Sign-off's proof log for mutant 24 reports "Networks are not equivalent"
at frame 0. Every partition output is driven from a flop (interface note,
Partition ports), and that proof starts both copies from zeros, so no port
can differ in frame 0. The difference must be at one of the points that the
proof compares besides the ports, where it cuts out the macros and the gate
cells. In frame 0 the mutant changes only the ENA pin of the cut PV gate
cell, which is 1 in the mutant and 0 in an idle PV unit. On our own miter
of the PV unit, which models the gate cell, PDR reached frame 10 without a
trace (below). Mutants 11, 18, 25 and 32 stop undecided at sign-off's
8-frame limit.

Equivalence proofs
------------------

``make mutant-proofs`` runs ``tests/mutants/run.sh``, which proves each
survivor against the RTL as written, in the smallest module that contains
the mutant and hides it. Each mutant is written by hand as a patch of a copy
of the RTL in ``build/mutant-proofs``.

* Yosys reads both copies with ``read_slang`` and flattens them.
* The miter compares every output of the module in every cycle, from a
  free start state that both copies share. The reset is held for 4 cycles
  and then left free, like every other input.
* A gate cell becomes an enable (ENA or SE) of the flops on its clock.
* A macro becomes a model with free contents. Both copies read the same word
  when they read the same address in the same cycle, or when both have been
  idle since such a read. A write that differs in enable, address or data
  fails the proof, and so does an output that differs.
* ABC runs ``&scorr`` and then ``pdr``. A proof passes when PDR reports
  "Property proved", or when ``&scorr`` alone leaves the constant 0 as the
  output. A trace fails an equivalence, and a proof that runs out of time
  fails as undecided.
* The ten proofs run one at a time (``MUTANT_JOBS=1``) and take about
  50 minutes, most of it in the three proofs that reach their limit.

Mutant 32 needs the drain count written as one next-state value, so the
patch moves the count into its own process with the mutation as a
parameter. A separate proof checks that this rewrite, with the mutation off,
is equivalent to the RTL.

Each module also has a proof against a mutant that the bench catches, and
that proof must return a trace.

.. list-table::
   :header-rows: 1

   * - proof
     - module
     - expected
     - result
     - time
   * - 25
     - ``pv_lane``
     - equivalent
     - proved
     - 9 s
   * - 32
     - ``part_bist``
     - equivalent
     - proved
     - 3 min 26 s
   * - drain count rewrite
     - ``part_bist``
     - equivalent
     - proved (``&scorr`` alone)
     - 1 s
   * - 24
     - ``pv_unit``
     - equivalent
     - undecided, PDR in frame 10 at the limit
     - 900 s
   * - 18
     - ``attn_partition``
     - equivalent
     - undecided, PDR in frame 17 at the limit
     - 900 s
   * - 11
     - ``attn_partition``
     - equivalent
     - undecided, PDR in frame 7 at the limit
     - 900 s
   * - 29 (caught by ``merge_order``)
     - ``pv_lane``
     - trace
     - trace in frame 2
     - 6 s
   * - 23 (caught by ``mbist``)
     - ``part_bist``
     - trace
     - trace in frame 1
     - 2 s
   * - 110 (caught by ``merge_order``)
     - ``pv_unit``
     - trace
     - trace in frame 13
     - 22 s
   * - 23 (caught by ``mbist``)
     - ``attn_partition``
     - trace
     - trace in frame 1
     - 58 s

The first attempt at the proof of the PV unit returned a trace in frame 1,
because the macro model then gave both copies their own free word in every
idle cycle and ``emit_data`` shows the idle read port. The model now keeps
the two copies in step while both stay idle, as described above.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - draw
     - 5dd7697
   * - partition mutants
     - all
     - 25 of 30
   * - partition mutants
     - control
     - 19 of 20
   * - survivors proved equivalent by the project's proofs
     -
     - 2 of 5 (25 and 32)

The bench did not change, so the sign-off figure stays at 25 of 30. We did
not raise the configuration's patience or change the draw. No
``[[extra_bench]]`` was added, since no port of the partition shows any of
the five, and it would not count at a release anyway.

Not run or not settled:

* Mutants 24, 18 and 11 stay open. Their proofs did not finish within
  900 s, and we count them as failures of ``make mutant-proofs``, which
  therefore ends with 7 passed and 3 failed. In these three ``&scorr``
  leaves 2,445 (24), 6,999 (18) and 4,348 (11) latches for PDR, against 54
  for mutant 32. The proof of 11 ran while ``prove.sh`` was being edited,
  so the script stopped after ABC without writing its verdict. ABC's own
  log of that run ends in "Property UNDECIDED" after 900 s, and the proof
  was not repeated.
* The partition unit benches were not rerun, so the M3 figure for mutant 32
  there still rests on the earlier hand copy.
* The slice's mutant check was not run. No file that it reads has changed.

Tools: Yosys 0.69+post with ``read_slang``, ``proc``, ``flatten``,
``memory_map``, ``setundef -init -zero``, ``aigmap`` and ``write_aiger``, and
``yosys-abc -c "read_aiger miter.aig; strash; &get -n; &scorr; &put; pdr -T
SECONDS"`` with the time limit of each proof in ``tests/mutants/proofs.txt``.
