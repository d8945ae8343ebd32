P5: partition clock tree and routing with repair margins, and its sign-off run
==============================================================================

The sign-off run on P4's database missed by small amounts that the flow had
met: setup -12.7 ps at SS (15 endpoints), hold -8.3 ps at FF (``core_rst_n``
into the partition's reset register, ``scan_in[2]`` into a scan input), and
slew on 28 pins (0.337 ns against 0.32). A timing ECO on the routed database
(``flow/eco.tcl``) repaired all three in the flow's own view (setup +5.3 ps,
hold +10.0 ps, 17 hold buffers) but its detailed route stopped twice on
``DRT-1231`` (``u_score.u_acc.small_aligned_q[10]`` has no access point to
its SE pin), also after the neighbours' nets were routed again. We then
rebuilt the partition from its placement with repair margins of 20 ps for
setup and 25 ps for hold and a 300 ps slew target in the flow mode. The pins,
and so the abstract, are the same as P4's. The run restarted from P4's
placement, whose synthesis had read the constraints before the flow-mode
slew target was added; synthesis uses them only for the clock period, so a
rebuild from the committed files gives the same placement.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - clock tree and repair
     - setup +20.1 ps, hold +25.0 ps, 2,812 hold buffers
   * - detailed route
     - 13,762, 1,983, 1,369, ..., 8, 8, 0 violations
   * - sign-off, slack
     - 72 of 72 items pass: every mode (func, shift, capture, bist) at SS, TT
       and FF; worst setup +12.3 ps, worst hold +7.9 ps
   * - sign-off, IR
     - 0.788% (5.52 mV of 0.7 V) on the worst rail, limit 1.0%; peak at an
       accumulator macro's supply pin (150.8, 140.8 um)
   * - sign-off, power
     - 63.4 mW in the workload run, 49.8 mW of it the requirements' macro power
   * - sign-off, gate level
     - every run passes on the synthesized and the final netlist, from three
       random starts and all ones, ``+test=mbist`` with its planted faults
       among them
   * - scan shift simulation
     - 8 of 8 chains pass on the final netlist

The run's verdict, and again with the three rows in the pending list::

    SIGNOFF FAIL attn_partition (not signed off): 24 passed; failed: mutants, clocks, electrical
    SIGNOFF OPEN attn_partition (not signed off): 24 passed; open: mutants, clocks, electrical

* electrical: 27 pins over the 0.32 ns slew limit, at most 0.341 ns at FF,
  all B inputs of the K/V write-data multiplexers on one select net of 64
  loads behind ``place7233`` (BUFx6f). The 300 ps target held at global
  route, where the net's wires are estimated.
* clocks: 8 of 337 port registers more than 5% of a period from the mean
  arrival (60.2 ps against 55.6), the BIST element registers behind their
  clock gate (``u_bist.element_count[0]`` at 465 ps, mean 405 ps).
* mutants: 25 of 30 caught (run M2); the five survivors are argued in the M2
  record.

IR maps: ``attn_partition_ir_vdd.png`` and ``attn_partition_ir_vss.png``
(worst drop per 1 um bin, blue to red; white where no node lies, mostly the
SRAMs). Run I2 replaced them with the maps of run P8.
