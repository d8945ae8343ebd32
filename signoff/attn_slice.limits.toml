kind = "block"
kit = "asap7"
cells = 64000                     # top's own logic as specified, corrected at RTL freeze

[limits]
ir_drop_pct = 1.4                 # top share of 2.4% at 1x power (3% at 1.25x)

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.111              # any crossing or asynchronous input

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "fabric_clk"
modes = ["func", "shift", "capture", "bist"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture", "bist"]
period_ns = 40.0
uncertainty_ns = [0.008, 0.030]

# NORTH EDGE
[[timing.port]]
name = ["query_*", "result_*"]
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# SOUTH EDGE
[[timing.port]]
name = ["axi_*"]
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# WEST EDGE
[[timing.port]]
name = ["ahb_*"]
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 1.110]
output_ns = [0.0, 1.110]

# test ports take half the period of the clock that times them
[[timing.port]]
name = ["tms", "tdi", "tdo", "scan_in*", "scan_out*"]
modes = ["func", "shift", "capture", "bist"]
input_pct = [0, 50]
output_pct = [0, 50]

# DRIVERS AND LOADS
[[timing.port]]
name = "*"
modes = ["func", "shift", "capture", "bist"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# MACRO POWER FOR IR
[power]
macro_mw.fakeram7_256x256 = 8.0
macro_mw.fakeram7_256x32 = 1.5

# THROUGHPUT AND MEMORY TEST
[[goal]]
figure = "bench_token_cycles"     # 16 cycles per cached token at LANES = 2
max = 16.5

[[goal]]
figure = "bench_max_mbist_cycles"
max = 50000

# OUTLINE AT RTL FREEZE
[[goal]]
figure = "die_area_um2"           # 4:1 strip of 838.08 x 209.52 um
max = 175600
