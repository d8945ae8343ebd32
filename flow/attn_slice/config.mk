include $(dir $(lastword $(MAKEFILE_LIST)))../asap7.mk

# DESIGN
export DESIGN_NAME     = attn_slice
export DESIGN_NICKNAME = attn_slice
RTL_DIR               ?= $(PROJECT_ROOT)/rtl
export VERILOG_FILES   = $(RTL_DIR)/attn_pkg.sv \
                         $(filter-out %/attn_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
export SDC_FILE        = $(PROJECT_ROOT)/constraints/attn_slice.sdc
export SIGNOFF_MODE    = flow
export LEVEL_SDC       = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1111

# The exp and log-add tables are ROMs that map to logic, and the largest holds 12,544 bits.
export SYNTH_MEMORY_MAX_BITS  = 16384

# PARTITIONS
# The four partitions are one hardened block. Until its views exist the top is
# synthesized with the partition as a black box.
export SYNTH_BLACKBOXES = attn_partition

# SRAM MACROS
# The partition's SRAMs are listed too, so that its RTL elaborates around the black box.
SRAMS = fakeram7_256x256 fakeram7_256x32 fakeram_256x128 fakeregfile_64x64 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY = fake.*

# ROUTING
export MAX_ROUTING_LAYER = M7

# SCAN
# The first stage of every synchronizer stays out of the chains. Reset synchronizers and the
# TAP's state and instruction registers have asynchronous resets and no scan twin.
export SCAN_CHAINS  = 16
export SCAN_EXCLUDE = *.meta*
