# Hagenia-RCE partition: limits from the specification

kind = "block"
kit  = "asap7"

# Ceiling on the synthesized size: twice the planned 24,000 cells
cells = 48000

[limits]
# The 3% static drop per rail is shared: 1.0% inside a partition, 2.0% at the top
ir_drop_pct = 1.0

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# Core clock at SS 0.63 V 100 C, hold also at FF
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.909
uncertainty_ns = [0.010, 0.027]

# Scan shift at 200 MHz
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.010, 0.027]

# Assumed macro power
[power]
macro_mw.fakeram7_256x32    = 1.0
macro_mw.fakeregfile_128x64 = 1.0
macro_mw.fakeram7_64x256    = 2.0

# Outline at RTL freeze: 185 x 123.93 um, from the cells and macros at 46% utilization
[[goal]]
figure = "die_area_um2"
min    = 22920.0
max    = 22928.0
