I2: IR maps and peaks per level and flat
========================================

``make ir-maps`` (``flow/ir_maps.py``) reads the sign-off IR output of each
level (``ir/VDD.voltage.csv``, ``ir/VSS.voltage.csv``, the run's IR script and
log, and the DEF in ``layout/``) and writes one map per rail for the
partition, the top and the flat slice into ``build/ir``. It also writes
``ir_peaks.txt`` with the peak of each map. The flat map is the top's map
with each partition drawn as the partition's own map, lifted by the worst top
node over that partition. This is the sum that ``make flat-ir`` bounds, so
the flat peak is the same figure. Macro sizes come from the kit's LEF files,
and the partition's size from its own run's die.

We ran it on the sign-off output of run P8 (the partition's full run, whose
inputs include the same ``6_final.odb`` as the flow's results), first with
``IR_LEVELS=partition``. The top has no IR run from the current scripts, so
the top and flat paths were run on run T8's IR output (the ``--only ir`` run
that run I1 started from) together with P8. T8's partitions share P8's
abstract.

.. list-table::
   :header-rows: 1

   * - level
     - rail
     - peak (mV)
     - of 0.70 V
     - share of 3% at 1.25x
     - place (um)
     - node and nearest macro
   * - partition (P8)
     - VDD
     - 5.49
     - 0.785%
     - 32.7%
     - 150.80, 140.83
     - ``u_pv.accumulators[1].u_acc.macro``
   * - partition (P8)
     - VSS
     - 5.52
     - 0.788%
     - 32.8%
     - 150.80, 140.83
     - ``u_pv.accumulators[1].u_acc.macro``
   * - top (T8)
     - VDD
     - 13.17
     - 1.881%
     - 78.4%
     - 168.88, 22.27
     - ``u_block_table.g_bank[0].u_sram.macro``
   * - top (T8)
     - VSS
     - 11.91
     - 1.701%
     - 70.9%
     - 168.88, 65.90
     - ``u_block_table.g_bank[1].u_sram.macro``
   * - flat (T8 with P8)
     - VDD
     - 13.17
     - 1.881%
     - 78.4%
     - 168.88, 22.27
     - ``u_block_table.g_bank[0].u_sram.macro``
   * - flat (T8 with P8)
     - VSS
     - 11.91
     - 1.701%
     - 70.9%
     - 168.88, 65.90
     - ``u_block_table.g_bank[1].u_sram.macro``

The share is the drop at 1.25 times the virus's power (1.25 times the drop)
over 3% of the supply. The partition's figures agree with its IR logs
(``Worstcase IR drop: 5.49e-03 V`` and ``5.52e-03 V``) and with sign-off's
``ir_drop_mv`` of 5.516. The top's agree with run I1's rebuild of T8. In the
flat map the worst point inside a partition is P8's peak in
``g_partition[1]``, 1.27 mV over it on VDD and 0.98 mV on VSS, so the top's
own peak at the block table stays the flat peak. ``flow/flat_ir.py`` on the
same pair gives 13.17 and 11.91 mV.

The maps use the binning and colours of ``flow/ir_map.py``, and each is scaled
to its own peak. The partition's maps and the T8 top's maps are byte for byte
those of ``flow/ir_map.py`` on the same files. ``runs/attn_partition_ir_vdd.png``
and ``runs/attn_partition_ir_vss.png`` now come from this P8 run and replace
P5's. ``runs/attn_slice_ir_vdd.png`` and ``runs/attn_slice_ir_vss.png`` are
still T8's.

The target fails when an input of a named level is missing, and it removes
its old results first. It was seen to fail on a top run with no DEF and on a
partition run with no ``VSS.voltage.csv``::

    error: missing input build/so/attn_slice/layout/final.def
    IR MAPS FAIL

Not checked
-----------

* No top IR run comes from the current scripts, so the top and flat rows are
  T8's and are no result for the current top.
* The maps show the solver's nodes, which are the cells' and macros' supply
  pins. Drops along the straps between pins are not drawn.
* The text judges nothing. The limits are judged by sign-off and by
  ``make flat-ir``.
