include = ["signoff/attn_slice.limits.toml", "signoff/attn_slice.bumps.toml"]
design = "design.json"
patience = 6

# A run of the flow other than the rebuild: signoff run ... -D variant=NAME (the timing
# ECO's is "eco", from make slice-eco)
[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/attn_slice/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/attn_slice/$variant/6_final.odb"
gds = "build/flow/results/asap7/attn_slice/$variant/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/attn_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/attn_slice.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/attn_slice.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/attn_slice.sdc"]

# MACROS
[[macro]]
name = "attn_partition"
lef = "build/attn_partition/views/attn_partition.lef"
gds = "build/flow/results/asap7/attn_partition/vt/6_final.gds"
report = "build/so/attn_partition/report.json"
lib = { slow = "build/attn_partition/views/attn_partition_slow.lib", fast = "build/attn_partition/views/attn_partition_fast.lib", typical = "build/attn_partition/views/attn_partition_typical.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/macro_fault_pkg.sv", "models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macro_fault_pkg.sv", "models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macro_fault_pkg.sv", "models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/macro_fault_pkg.sv", "models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macro_fault_pkg.sv", "models/fakeram7_256x32.v"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func", "bist"]
reason = "asserted asynchronously, released through reset_sync"

# AHB handshake, fabric_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.cross_req", "u_core_regs.ahb_ack"]
modes = ["func", "bist"]
reason = "four-phase request and acknowledge, each a level that passes a sync_2ff without reset (ahb_req_sync in the core, ack_sync in the slave)"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.cross_addr", "u_ahb_slave.cross_write", "u_ahb_slave.cross_wdata"]
modes = ["func", "bist"]
reason = "payload loaded with the address and data phases before cross_req rises and held until the acknowledge returns; the core samples it only in the cycle that ahb_req_sync first shows the request (ahb_new)"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.ahb_rdata", "u_core_regs.ahb_error"]
modes = ["func", "bist"]
reason = "written in the edge that raises ahb_ack and held until the next request; the slave takes them only in WAIT once ack_sync shows the acknowledge"

# TAP handshake, tck and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_tap_ctrl.cross_req", "u_core_regs.tap_ack"]
modes = ["func", "bist"]
reason = "four-phase request and acknowledge, each a level that passes a sync_2ff without reset (tap_req_sync in the core, ack_sync in the TAP)"

[[crossing]]
scheme = "qualified"
from = ["u_tap_ctrl.cross_start"]
modes = ["func", "bist"]
reason = "set with cross_req and held while it is up; the core reads it only with tap_new, the first cycle that tap_req_sync shows the request"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.tap_map"]
modes = ["func", "bist"]
reason = "map snapshot written in the edge that raises tap_ack and held until the next request; the TAP loads snapshot and dr_shift from it only with fetch_done, which needs ack_sync high while its own request is up"

# TAP reset
[[crossing]]
scheme = "other"
from = ["trst_n"]
modes = ["func", "bist"]
reason = "IEEE 1149.1 asynchronous reset of the TAP state, instruction and tdo registers, with no synchronizer; its release is a TCK input with half the tck period before the rising edge (interface note, port budgets), so no rising edge meets it, and the falling-edge tdo register has 0 at its input in Test-Logic-Reset, so a release at a falling edge leaves it at 0"

# Capture: the test muxes put the fabric and TCK domains on core_clk, and test_mode takes
# core_rst_n past reset_sync, so the resets reach plain register inputs.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "trst_n"]
modes = ["capture"]
reason = "test_mode hands both resets to the tester, which holds them steady through each capture pulse; a pattern changes them only while the clocks are stopped"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after floorplan"

# CONSTANT OUTPUTS AND UNREAD INPUTS
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]"]
reason = "every read is a 64-byte aligned beat: kv_base[5:0] is reset to 0 and never written, and the fetch unit adds multiples of 64"

[[allow]]
what = "constant_output"
names = ["axi_arid", "axi_arlen", "axi_arsize", "axi_arburst", "axi_arcache", "axi_arprot"]
reason = "fixed AR fields of the single 64-byte INCR read with ARID 0, tied in attn_slice as the interface note's port table gives them"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot"]
reason = "the slave handles every beat as a single 32-bit access and has no protection checks, so burst type and protection are not read"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "a transfer is taken when htrans[1] is high (NONSEQ or SEQ); IDLE and BUSY both get the zero-wait OKAY, so bit 0 is not needed"

# LOCKUP LATCHES
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches, inserted where a chain passes from one clock tree to another"

[power]
mode = "func"
workload = "test=workload"

# COVERAGE
# The function tables are ROMs written as case statements, one item an entry. The bench
# reaches only the entries that its data needs; the FP unit bench (tests/fp) drives both
# edges of every table segment against the reference model.
[[coverage.exclude]]
module = "fp_log2_table"
reason = "ROM entries; every segment is driven by the FP unit bench in tests/fp"

[[coverage.exclude]]
module = "fp_lnadd_table"
reason = "ROM entries; every segment is driven by the FP unit bench in tests/fp"
