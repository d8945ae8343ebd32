# GATE CLONING
# The setup repair below cloned the read staging clock gate _107573_ and left the clone's
# CLK pin unconnected (3_5 of runs T24c, T25 and T26: "Cloned 11 instances"), so it stays
# off here as after the clock tree.
set ::env(SKIP_GATE_CLONING) 1

# TEST CONTROL NETS
# The flow holds test_mode at 0, so the placement repair saw no slew on it and left one
# unbuffered net along the strip (1.42 ns at SS in run T8). Its case analysis is lifted
# for one more repair of slew and capacitance.
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design
read_sdc $::env(LEVEL_SDC)

source $::env(FLOW_DIR)/attn_slice/band_cells.tcl
source $::env(FLOW_DIR)/post_place.tcl
source $::env(FLOW_DIR)/attn_slice/buffer_chains.tcl
source $::env(FLOW_DIR)/attn_slice/gain_trees.tcl

# HIGH-FANOUT TREES
# Nets with at least 64 loads behind six or more buffers in a row get their trees built
# again by gain (flow/attn_slice/gain_trees.tcl); the plain repair then takes the new
# trees to the slew and wire-length limits. On T25's placement this took the merge
# intake's write request from 14 buffers deep to 4, and the placement's setup after the
# repair below from -6.25 ps to 0 (record T26).
estimate_parasitics -placement
gain_trees 64 6 4.0
estimate_parasitics -placement
repair_design

# SETUP REPAIR AFTER THE CHAINS
# The estimate is made again first: after global_connect, remove_buffers stopped on an
# inconsistent parasitics state (EST-0104).
estimate_parasitics -placement
remove_buffer_chains
estimate_parasitics -placement
repair_timing_helper -setup
::cells_to_bands
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
global_connect
