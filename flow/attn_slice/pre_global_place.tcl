# Timing-driven placement reweights the critical nets only at 64% and 20% overflow by
# default. In run T17 the merge unit's table cone then spread from the west edge of the
# merge fence to its east edge before the end, and placement missed by 1.05 ns on it.
# Reweighting down to 15% overflow holds such cones together. A first reweight at 79%
# comes while the cells still sit in one heap, and repair_design then stops on a
# zero-length wire (RSZ-2008, run T18).
set ::env(GLOBAL_PLACEMENT_ARGS) "-timing_driven_net_reweight_overflow {64 49 29 21 15}"
