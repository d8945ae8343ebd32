# SETUP REPAIR ON THE PLACED DESIGN
# Setup is repaired once on ideal clocks, so that the repair after the tree starts
# close and hold repair sees the real tree.
repair_timing_helper -setup
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns

# SUPPLIES OF NEW CELLS
# Buffers added since the grid was built are tied to VDD and VSS.
global_connect
