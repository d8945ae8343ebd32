T1: first synthesis of the top
==============================

The top was synthesized with the partition as a black box. Its own netlist
holds 73,228 cells (13,653 um2 with the partial store and the two block-table
macros), against the planned 16,000 and the bar of 1.5 x 32,000 = 48,000.

Diagnosis. The merge unit alone maps to about 39,000 cells in a unit
synthesis: the element path has two FP32 multipliers and an adder, the pair
path an exp, a log-add and two adders, and each partition's intake keeps two
slots for the first beat of a store word. The read staging adds about 4,600
flops for its input register and eight 512-bit entries.

Not done yet. Sharing one multiplier in the element path (it runs at one
element every 2 cycles) and giving the scale factors the element path's idle
adder cycles are the next steps. The miss stands in the pending list.
