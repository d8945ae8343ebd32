kind = "analog"
kit = "asap7"

# The top's abstract, which the chip places, against the top's GDS with the partitions merged in.
[library]
cells = ["attn_slice"]
layout = "build/handoff/attn_slice/attn_slice.gds"
lef = ["build/handoff/attn_slice/attn_slice.lef"]
