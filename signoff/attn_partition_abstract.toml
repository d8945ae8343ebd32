kind = "analog"
kit = "asap7"

# The partition's abstract, which the top places, against the partition's own GDS.
[library]
cells = ["attn_partition"]
layout = "build/handoff/attn_partition/attn_partition.gds"
lef = ["build/handoff/attn_partition/attn_partition.lef"]
