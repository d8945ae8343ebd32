M1: first mutant run
====================

``signoff run signoff/attn_slice.toml --only lock,design,bench,mutants`` on
47609a9 passed lock, design and all nine bench runs, and caught 25 of 30
drawn mutants (26 needed) and 16 of 20 in control logic (14 needed)::

    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

Three of the five survivors sit on NaN and infinity detection (``fp32_lnadd``
``is_nan``, ``fp32_max`` and ``fp32_exp`` exponent compare), which no case
reaches because the bench's KV data is random BF16 of moderate size. The run
took 704 s for the mutants.

Fix. The edges run gained eleven queries with special values spread over 2
to 8 splits each: NaN and infinite keys, scores that overflow, denormal q, K
and V, infinite V, and exp arguments that sit on table boundaries. Every one
agrees with the model. The mutant run then caught 27 of 30 (26 needed) and 16
of 20 in control logic. The three left cannot change a result: a NaN log-add
input only arises with a NaN partial row, a score never reaches the exponent
that the inverted NaN test would match, and the inverted hold bit is reloaded
before it is read.
