kind = "block"
kit = "asap7"
cells = 52000                     # twice the planned 26,000

[limits]
ir_drop_pct = 1.0                 # partition share of 2.4% at 1x power (3% at 1.25x)

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# CORE CLOCK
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

# MACRO POWER FOR IR
[power]
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeregfile_64x64 = 2.5
macro_mw.fakeram7_128x64 = 2.0

# OUTLINE AT RTL FREEZE
[[goal]]
figure = "die_area_um2"           # 156.06 um square at 54% utilization
max = 24400
