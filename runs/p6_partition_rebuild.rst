P6: partition rebuilt from the committed files
==============================================

Run P5 had been restarted by hand from P4's placement. The stage stamps of
``flow/stamps.sh`` no longer matched the committed flow scripts, so ``make
slice-place`` on 5fc7a09 deleted the partition's results from placement on
and rebuilt them at 8 threads: placement, clock tree, routing (37 minutes of
detailed routing), fill, final report and GDS, then ``flow/views.sh``.

The LEF and the three Liberty views came out equal, byte for byte, to those
of P5, and ``signoff run signoff/attn_partition.toml -j 4`` (28 minutes)
ended as P5 did::

    SIGNOFF OPEN attn_partition (not signed off): 25 passed; open: mutants, clocks, electrical
    figures: ... power_mw=63.411 period_ns=1.111 setup_slack_ns=0.012338 hold_slack_ns=0.007911 timed_endpoints=35108

The ``record`` check, which holds the run's figures to within 2% of
``runs/signoff.csv``, passed all 16. The open items are those of P5, with
the same figures. The top runs from T6 on use these views.
