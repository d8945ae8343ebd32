include = "signoff/attn_partition.limits.toml"
design = "designs/attn_partition.json"
patience = 4

# A run of the flow other than the rebuild: signoff run ... -D variant=NAME (the threshold
# ECO's is "vt", from make partition-vt, and is the partition's final database)
[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/attn_partition/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/attn_partition/$variant/6_final.odb"
gds = "build/flow/results/asap7/attn_partition/$variant/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/attn_partition.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/attn_partition.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/attn_partition.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/attn_partition.sdc"]

# PORT BUDGETS
# Every partition port is registered at both ends, so each side takes half the period.
[[timing.port]]
name = "*"
modes = ["func", "shift", "capture", "bist"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/macro_fault_pkg.sv", "models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macro_fault_pkg.sv", "models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macro_fault_pkg.sv", "models/fakeram7_128x64.v"]

# The bench runs the partition where it stands in the top, whose RTL holds these two.
[[macro]]
name = "fakeram7_256x256"
model = ["tb/macro_fault_pkg.sv", "models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macro_fault_pkg.sv", "models/fakeram7_256x32.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after floorplan"

[power]
mode = "func"
workload = "test=workload"

# COVERAGE
# The log2 table is a ROM written as case statements, one item an entry. The bench
# reaches only the entries that its data needs; the FP unit bench (tests/fp) drives both
# edges of every table segment against the reference model.
[[coverage.exclude]]
module = "fp_log2_table"
reason = "ROM entries; every segment is driven by the FP unit bench in tests/fp"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["split_last_tokens[4]"]
reason = "the last block's token count (1 to 16) is kept as count - 1 in four bits, which bit 4 does not change"
