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
