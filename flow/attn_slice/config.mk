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

# Synthesis keeps every register apart, so that the RTL comparison of sign-off can pair
# each with its RTL register. With the stock steps the pipe stages were packed into wide
# words, the BIST controller's state was recoded and equal registers were merged, and
# 10,321 of 16,092 registers stayed unpaired (run L1).
export SYNTH_KEEP_REGISTERS   = 1

# PARTITIONS
# The four partitions are one hardened block, synthesized here as a black box and
# placed from its abstract and timing views.
export SYNTH_BLACKBOXES = attn_partition
PARTITION_VIEWS = $(PROJECT_ROOT)/build/attn_partition/views

# SRAM MACROS
# The partition's SRAMs are listed too, so that its RTL elaborates around the black box.
SRAMS = fakeram7_256x256 fakeram7_256x32 fakeram_256x128 fakeregfile_64x64 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lef/$(m).lef) \
                         $(wildcard $(PARTITION_VIEWS)/attn_partition.lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY = fake.*
# The partitions' layout comes from the partition's final GDS, the threshold ECO's.
export ADDITIONAL_GDS  = $(PROJECT_ROOT)/build/flow/results/asap7/attn_partition/vt/6_final.gds

# The views are taken only once they exist, so the top can be synthesized first.
# The partition's Liberty goes to each corner alone. In ADDITIONAL_LIBS it would also
# reach synthesis, which must keep the partition a black box.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(wildcard $(PARTITION_VIEWS)/attn_partition_slow.lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(wildcard $(PARTITION_VIEWS)/attn_partition_fast.lib)

# FLOORPLAN
# Four partitions of 156.06 um at a pitch of 164.16 um take 648.54 um. The south band is
# 27.0 um and the north band 24.3 um, so the core is 207.36 um high (768 rows) and the
# die 209.52 um. A 4:1 strip of that height is 838.08 um long, which leaves a control end
# of 181.98 um on the west after 5.4 um on the east.
export DIE_AREA  = 0 0 838.08 209.52
export CORE_AREA = 1.08 1.08 837.00 208.44
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/attn_slice/macros.tcl
# The query broadcast's beat register and word select belong with the query intake that
# feeds them: left free, their 470 gates and the 256 row_data nets stood in the north band
# over partition 0's west end, where global routing kept 43 tracks of overflow after 40
# rounds (run T23). Only its band chain stays free.
export MERGE_UNITS         = u_merge_unit u_query_intake u_query_bcast
export CONTROL_END_UNITS   = u_scheduler u_block_table u_ahb_slave u_tap_ctrl u_core_regs u_bist_ctrl \
                             u_store_bist_seq u_table_bist_seq
export FENCE_EXCLUDE       = u_scheduler.u_chain u_query_bcast.u_chain
export FETCH_UNITS         = u_fetch_unit u_read_staging
export NORTH_BAND_PIPES    = g_partition*.u_part_valid_pipe g_partition*.u_part_data_pipe \
                             g_partition*.u_bist_result_pipe
export FETCH_FENCE_WIDTH   = 320
export MACRO_PLACE_HALO    = 2 2
# The part of each channel between partitions, at either band, where cells may stand.
export CHANNEL_MOUTH       = 18.0
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(FLOW_DIR)/attn_slice/pdn.tcl

# ROUTING
# Global routing stops the flow while overflow remains, since a detailed route on an
# overflowing global route does not converge (run T8: 14,270 violations after six passes).
export MAX_ROUTING_LAYER = M7
export GLOBAL_ROUTE_ARGS = -congestion_iterations 15 -congestion_report_iter_step 5 -verbose
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/attn_slice/pre_grt.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/attn_slice/pre_drt.tcl
# Repair on global-route parasitics. The placement estimate knows no detour round the
# macros and partitions: run T16, repaired on it alone, came to sign-off with 1.43 ns of
# slew on query broadcast nets that round partition 0, and a gated clock branch 265 ps
# late at FF (hold -171 ps). The clock leaves are balanced again on the global route
# first (flow/attn_slice/pre_grt.tcl). Run T7 had skipped this repair, when hold repair
# on the spread of the old register tree took 40 minutes on 18,660 endpoints.
export SKIP_INCREMENTAL_REPAIR = 0
# The kit has no antenna rules, and on the congested route repair_antennas left no
# routes for the parasitics estimate after it (EST-0005), so it is skipped.
export SKIP_ANTENNA_REPAIR = 1

# PINS
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/attn_slice/pins.tcl
export IO_PLACER_H     = M4
export IO_PLACER_V     = M5

# SCAN
# The first stage of every synchronizer stays out of the chains. Reset synchronizers and the
# TAP's state, instruction and tdo registers have asynchronous resets and no scan twin.
export SCAN_CHAINS  = 16
export SCAN_EXCLUDE = *.meta*
export SCAN_CLOCK_PORTS = core_clk fabric_clk tck
export SCAN_TERMINALS   = 1
export SCAN_GATE_OUTPUTS = 1
export POST_FLOORPLAN_TCL            = $(FLOW_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/attn_slice/scan.tcl

# RESET CLONES
export RESET_CLONE_REGISTERS = u_reset_tree.top_rst_n*
export RESET_CLONE_TILE      = 40

# PLACEMENT
# The control units are fenced into the control end, where they fill about half of the
# free rows, so the target density must sit above that.
export PLACE_DENSITY   = 0.60
# GLOBAL PLACEMENT (run T21)
# The top's global placement diverged in most runs: HPWL rose from about 9e5 um to 6e6
# to 1.2e7 um within a few hundred iterations, and T14 and T17 were good only because
# the placer's divergence check took it back to an earlier snapshot. Three causes were
# seen in the logs. (1) With the resizer's buffers kept from the first timing reweight
# on, the same inputs gave different placements run to run, even at one thread. (2) The
# routability mode, which never reached its target here, ended by restoring the
# inflation of its least congested round, and HPWL rose 2.5 times in the next 50
# iterations. (3) With neither, the density penalty still grew too fast for the
# partitions' narrow channels at the stock step bound of 1.05. With the reweights kept
# virtual, the routability mode off and a step bound of 1.02, the placement converged
# to an overflow of 0.10 at an HPWL of 1.08e6 um. Routability is judged at global route.
export GPL_KEEP_OVERFLOW      = 0
export GPL_ROUTABILITY_DRIVEN = 0
export MAX_PLACE_STEP_COEF    = 1.02
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/gpl_threads.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/attn_slice/pre_gpl.tcl
# Port buffers join the fence at their pin, and the placement repair's buffers between the
# bands go to the bands (run T23).
export POST_RESIZE_TCL = $(FLOW_DIR)/attn_slice/post_resize.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/attn_slice/post_gpl.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/attn_slice/post_place.tcl

# CLOCK TREE
export PRE_CTS_TCL        = $(FLOW_DIR)/attn_slice/pre_cts.tcl
export POST_CTS_TCL       = $(FLOW_DIR)/attn_slice/post_cts.tcl
export PARTITION_SLOW_LIB = $(PARTITION_VIEWS)/attn_partition_slow.lib

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/pre_final_report.tcl
