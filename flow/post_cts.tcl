# PORT BUDGETS ON THE BUILT TREE
# The port delays count from the mean clock arrival at the registers, which exists only
# once the tree is built, so the level's constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

# SUPPLIES OF NEW CELLS
global_connect
