# The placement repair's buffers that stand between the bands go to the bands before
# the detailed placement legalizes them (flow/attn_slice/band_cells.tcl).
source $::env(FLOW_DIR)/attn_slice/band_cells.tcl
::cells_to_bands
