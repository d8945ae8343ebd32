include $(dir $(lastword $(MAKEFILE_LIST)))../asap7.mk

# DESIGN
export DESIGN_NAME     = attn_partition
export DESIGN_NICKNAME = attn_partition
RTL_DIR               ?= $(PROJECT_ROOT)/rtl
# The partition's own file list, so that a change to the top's RTL does not make the
# partition out of date.
export VERILOG_FILES   = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c \
  "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/designs/attn_partition.json'))['files']))"))
export SDC_FILE        = $(PROJECT_ROOT)/constraints/attn_partition.sdc
export SIGNOFF_MODE    = flow
export LEVEL_SDC       = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1111

# The log2 and exp tables are ROMs that map to logic, and the largest holds 10,752 bits.
export SYNTH_MEMORY_MAX_BITS = 12288

# SRAM MACROS
SRAMS = fakeram_256x128 fakeregfile_64x64 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY = fake.*

# FLOORPLAN
# Synthesis gives 5,590 um2 of cells, 5,880 with scan flops, and the SRAMs take 6,447.
# A core of 153.9 um square (570 rows) holds that at 52%, and at 53% once placed, inside
# a margin of four rows.
export DIE_AREA  = 0 0 156.06 156.06
export CORE_AREA = 1.08 1.08 154.98 154.98
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/attn_partition/macros.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(FLOW_DIR)/attn_partition/pdn.tcl
export MAX_ROUTING_LAYER   = M6

# PINS
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/attn_partition/pins.tcl
export IO_PLACER_H     = M4
export IO_PLACER_V     = M5

# SCAN
export SCAN_CHAINS             = 8
export POST_FLOORPLAN_TCL      = $(FLOW_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl

# PLACEMENT
export PLACE_DENSITY   = 0.62
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/post_place.tcl

# CLOCK TREE
export PRE_CTS_TCL     = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL    = $(FLOW_DIR)/attn_partition/post_cts.tcl

# REPAIR
# In run P6 the K/V write-data select net read 298 ps at global route and 332 ps once
# routed, against the 320 ps of sign-off. Slew repair aims 15% under the 300 ps target.
export SLEW_MARGIN     = 15
