# PLATFORM
export PLATFORM          = asap7
export PROJECT_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR          = $(PROJECT_ROOT)/flow
export ASAP7_USE_VT      = LVT RVT SLVT

# The platform sets its own list after this file is read, so the list is overridden.
# DFFHQx4 has no scan twin. Scan flops and clock gates come only from our own scripts.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# SYNTHESIS
export CORNER                 = WC
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_SLANG_ARGS       =
export SYNTH_HIERARCHICAL     = 0
export SYNTH_SCRIPT           = $(FLOW_DIR)/synth.tcl
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =
export ABC_AREA               = 0
export CLOCK_GATE_MIN_FLOPS   = 4
export SYNTH_REPEATABLE_BUILD = 1

# TIMING CORNERS
# The stock flow repairs one corner, so both corners are loaded, SRAM views in each.
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ROUTING LAYERS
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4

# CLOCK TREE
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

# REPAIR
# The sign-off run of P4 missed setup by 13 ps and hold by 8 ps at FF after the flow met
# both, so the repairs keep margins of that size.
export HOLD_SLACK_MARGIN     = 25
export SETUP_SLACK_MARGIN    = 20
export TNS_END_PERCENT       = 100
export SKIP_CTS_REPAIR_TIMING = 1
export SKIP_REPORT_METRICS   = 1
