include = ["signoff/attn_slice.limits.toml", "signoff/attn_slice.bumps.toml"]
design = "design.json"
patience = 6

[files]
synth = "build/flow/results/asap7/attn_slice/base/1_2_yosys.v"
odb = "build/flow/results/asap7/attn_slice/base/6_final.odb"
gds = "build/flow/results/asap7/attn_slice/base/6_final.gds"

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
gds = "build/flow/results/asap7/attn_partition/base/6_final.gds"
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

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after floorplan"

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
