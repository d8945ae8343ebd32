P4: partition on the merge unit's RTL, to GDS
=============================================

The merge work of run T3 rebuilt the shared exp unit (``fp32_exp`` from
``fp_exp_front`` and ``fp_interpolate``, same results, two more flops), so
the partition was synthesized again and taken through the whole flow with
the clock tree of run P3. RTL of d77e3c6, 8 threads, 3,403 s from synthesis
to the final report.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - clock tree
     - setup skew 366 ps before repair; setup +0.08 ps and hold met after it,
       1,077 hold buffers
   * - global route
     - overflow 0 on every layer (M2 29.0%, M3 30.5%, M4 10.0%, M5 5.4%,
       M6 6.7% used)
   * - detailed route
     - 13,798, 1,993, 1,341, 62, 9, 9, 4, 0 violations by iteration
   * - final
     - 126,447 instances with fill (3,943 flops, 36,679 logic cells, 4,979
       repair buffers, 817 clock buffers, 34 clock gates), 22,189 um2,
       7 macros of 6,447 um2
   * - scan shift simulation on the final netlist
     - 8 chains, 3,943 flops, every chain passes (``make scan-sim-partition``)

The flow's own drop analysis (slow corner, its default activity, fed at every
M6 pin) gave a worst drop of 17.0 mV on VDD and 19.3 mV on VSS, 2.7% and 3.1%
of 0.63 V, against 0.67 mV on average. That is far above the partition's
share of 1.0%; the sign-off run with the workload's activity and the
requirements' macro power is the figure of record.

The pins moved by up to 4 um against P3 (the pin placer follows the logic),
so the top's placement from P3's abstract could not be kept.
