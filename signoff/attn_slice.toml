include = "signoff/attn_slice.limits.toml"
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
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/attn_slice.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[mode]]
name = "capture"
sdc = ["constraints/attn_slice.sdc"]
vars = { SIGNOFF_MODE = "capture" }

[[mode]]
name = "bist"
sdc = ["constraints/attn_slice.sdc"]
vars = { SIGNOFF_MODE = "bist" }

# MACROS
[[macro]]
name = "attn_partition"
lef = "build/attn_partition/views/attn_partition.lef"
gds = "build/flow/results/asap7/attn_partition/base/6_final.gds"
lib = { slow = "build/attn_partition/views/attn_partition_slow.lib", fast = "build/attn_partition/views/attn_partition_fast.lib", typical = "build/attn_partition/views/attn_partition_typical.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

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

[power]
mode = "func"
workload = "test=workload"
