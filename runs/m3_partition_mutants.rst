M3: partition mutants, survivors after M2
=========================================

We repeated the partition's mutant check on 95a3812 with
``signoff run signoff/attn_partition.toml --only lock,design,bench,mutants
-j 3``. It draws the same 30 mutants as M2 and again catches 25 (26
needed), with 19 of 20 in control logic::

    fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
    note: survivor 11 (all): rtl/softmax_unit.sv:179: u_softmax.rescale[8] inverted (Yosys's $dff, pin Q, bit 8 of 32)
    note: survivor 18 (all): rtl/pv_unit.sv:155: u_pv.tag[8] stuck at 0 in 'tag.entry == 1'(i)', in the logic of u_pv.accumulators[0].reading
    note: survivor 24 (all): rtl/clock_gate.sv:9: u_pv.u_gate.enable stuck at 1 at pin ENA of u_pv.u_gate.gate
    note: survivor 25 (all): rtl/pv_lane.sv:36: bit 11 of a constant inverted in 'first ? F32_NEG_ZERO : kept', ...
    note: survivor 32 (all): rtl/bist_seq.sv:50: bit 1 of the value after 'if (!rst_n) begin' inverted, in the logic of u_bist.u_acc_seq.drain ...

What a bench can see
--------------------

The sign-off bench drives and reads the top's ports only. It may not reach
into the design, so assertions bound onto the partition's clock gates or
macro pins are not open to it. The mutated partition is also simulated from
Yosys's rewrite of the RTL, which leaves assertions out, so an assertion
inside the partition's RTL would not be present in the mutant runs either.
A bench of the partition's own would see its ports and nothing more.

We therefore asked of each survivor whether any output of the partition can
change under inputs that the interface note allows, not only the slice's
ports as in M2:

* Mutant 11 inverts Q bit 8 of ``rescale``, and the hold path takes the
  inverted bit, so the bit toggles on every open edge. The PV unit samples
  alpha exactly 3 edges after the capture, and the softmax gate stays open
  until 5 edges after it for every token, so the sampled value is always
  the true one.
* Mutant 18 reads ACC0 on every PV read, also while the pass works on ACC1.
  The emitter's address has priority on ACC0, the old word takes ACC1's
  data, and the emitter's word register loads only after its own reads.
  It breaks the rule that a macro is enabled only for an access (design
  spec, Memories), which only power can show.
* Mutant 24 holds the PV gate cell open. Every register on ``pv_clk`` has
  its own enable or is loaded again before a pass uses it.
* Mutant 25 turns the first token's -0 into 0x80000800. The adder reads it
  as -0, and the raw bits change only the magnitude compare against a
  denormal b, which the product p x v never is.
* Mutant 32 is not an early done after an element, as M2 had it. It sets
  the ACC sequencer's drain count to 2 at reset, so that sequencer raises
  its done two cycles after every core reset with no element run. The
  partition's ``bist_done`` also needs the 256-word and 128-word shapes,
  which stay low after a reset until their own element ends, and every
  start clears all three.

By this argument, which is not a proof, none of the five can change a
partition output, so no bench that keeps to the ports can catch them. The
check stays open with 25 of 30. Mutant 96 of the control draw survives as
in M2, and that draw passes.

Unit bench checks
-----------------

The partition unit benches (``tests/partition``) read internal state and are
not sign-off benches, but they run in ``make test``. Three checks were added
there, each from a rule that the design spec now states or already stated:

* No gated clock of the partition toggles in 16 idle cycles after a case
  (design spec, Clocking plan). The edges are counted at the gate cells'
  outputs. The old check read the gate modules' enable ports, which a fault
  at the cell's ENA pin does not reach.
* The two accumulator macros together see exactly 64 read-enable and 64
  write-enable cycles per valid token (design spec, Online softmax and PV,
  and Memories).
* No BIST sequencer reports done during 16 cycles after a core reset, both
  at the start and after a finished element (design spec, Memory BIST).

To see the checks fail, we wrote each survivor by hand into a copy of the
RTL in the build folder and ran ``tests/partition/run.sh`` (18 partition
runs and the BIST run) with the old and the new benches. The copies are not
committed.

.. list-table::
   :header-rows: 1

   * - mutant
     - old benches
     - new benches
     - failing check
   * - 11
     - pass
     - pass
     -
   * - 18
     - pass
     - 11 of 18 runs fail
     - accumulator count (5,773 reads for 4,032 expected in ``back``). The
       seven one-split cases use ACC0 alone
   * - 24
     - pass
     - 18 of 18 runs fail
     - PV gated clock, 16 edges in 16 idle cycles
   * - 25
     - pass
     - pass
     -
   * - 32
     - pass
     - BIST run fails
     - sequencer done 010 from cycle 8 after each reset

The unmodified RTL passes all 19 runs with the new benches. The unit run
took 57 s before and 54 s after (``-j 3``), so ``make test`` does not grow.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - draw
     - 95a3812
     - 78b4207
   * - partition mutants
     - all
     - 25 of 30
     - 25 of 30
   * - partition mutants
     - control
     - 19 of 20
     - 19 of 20
   * - slice mutants
     - all
     - 27 of 30
     - 27 of 30
   * - slice mutants
     - control
     - 17 of 20
     - 17 of 20
   * - unit benches, hand copies of partition survivors
     - 
     - 0 of 5
     - 3 of 5

The slice's check (``signoff run signoff/attn_slice.toml --only
lock,design,bench,mutants,coverage -j 3``) on 95a3812 passed design, all 14
bench items, coverage and mutants in 13 min 48 s, with the survivors of M2
(8, 21 and 29 of the full draw, 98, 107 and 111 of the control draw). No
file that it reads has changed since. The partition's check took 4 min
45 s on 95a3812 and 5 min 3 s on 78b4207, which carries the unit bench
checks, with the same 25 of 30 and the same survivors.

The sign-off figure does not move, because the five survivors change no
port. We did not raise the configuration's patience or change the
draw to have them proved or replaced. Mutants 11 and 25 are caught by no
check at all, since the value that mutant 11 delivers is right and no input
reaches mutant 25.
