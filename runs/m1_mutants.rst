M1: first mutant run
====================

``signoff run signoff/attn_slice.toml --only lock,design,bench,mutants`` on
47609a9 passed lock, design and all nine bench runs, and caught 25 of 30
drawn mutants (26 needed) and 16 of 20 in control logic (14 needed)::

    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

Three of the five survivors sit on NaN and infinity detection (``fp32_lnadd``
``is_nan``, ``fp32_max`` and ``fp32_exp`` exponent compare), which no case
reaches because the bench's KV data is random BF16 of moderate size. The
answer is a set of queries with special values in the edges run. Until it
lands the miss stands in the pending list. The run took 704 s for the mutants.
