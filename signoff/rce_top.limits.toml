# Hagenia-RCE top: limits from the specification

kind = "block"
kit  = "asap7"

# Ceiling on the top's own synthesized size: twice the planned 16,000 cells
cells = 32000

[limits]
# The 3% static drop per rail is shared: 2.0% at the top, 1.0% inside a partition
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Functional clocks at SS 0.63 V 100 C, hold also at FF
[[timing.clock]]
name           = "axi_clk"
modes          = ["func"]
period_ns      = 1.818
uncertainty_ns = [0.010, 0.027]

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

# Event lanes and packet-end, with their ready outputs
[[timing.port]]
name      = "evt*"
modes     = ["func"]
input_ns  = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "end_*"
modes     = ["func"]
input_ns  = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# Alerts to the policy engine
[[timing.port]]
name      = "alert_*"
modes     = ["func"]
input_ns  = [0.0, 0.41]
output_ns = [0.0, 0.41]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# Configuration, against the AXI clock
[[timing.port]]
name      = "s_axi_*"
modes     = ["func"]
input_ns  = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# Clocks, resets and test ports
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# Every port in scan shift
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# Assumed macro power
[power]
macro_mw.fakeram_256x128   = 2.0
macro_mw.fakeregfile_64x64 = 1.0
macro_mw.fakeram7_128x64   = 1.0

# Sustained workload: one event per cycle per partition
[[goal]]
figure = "bench_partition_event_rate_pct"
min    = 100.0

# Contexts tested together: 2 to 6 accepted
[[goal]]
figure = "bench_batch_contexts"
min    = 2
max    = 6

# Batch interval of 64 step cycles plus one load cycle per context
[[goal]]
figure = "batch_step_cycles"
value  = "bench_batch_interval_cycles - bench_batch_contexts"
max    = 64.0

# First alert after a packet-end, without contention
[[goal]]
figure = "bench_first_alert_latency_cycles"
max    = 82

# Outline at RTL freeze: 805.95 x 161.19 um, a 5:1 strip around four partitions at 46% utilization
[[goal]]
figure = "die_area_um2"
min    = 129900.0
max    = 129912.0
