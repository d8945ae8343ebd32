include = "signoff/attn_partition.limits.toml"
design = "designs/attn_partition.json"
patience = 4

[files]
synth = "build/flow/results/asap7/attn_partition/base/1_synth.v"
odb = "build/flow/results/asap7/attn_partition/base/6_final.odb"
gds = "build/flow/results/asap7/attn_partition/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/attn_partition.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/attn_partition.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[mode]]
name = "capture"
sdc = ["constraints/attn_partition.sdc"]
vars = { SIGNOFF_MODE = "capture" }

[[mode]]
name = "bist"
sdc = ["constraints/attn_partition.sdc"]
vars = { SIGNOFF_MODE = "bist" }

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after floorplan"

[power]
mode = "func"
workload = "test=workload"
