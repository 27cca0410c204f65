# ---------------------------------------------------------------
# rce_partition_eco.toml  Sign-off of the partition after the kit update
# ---------------------------------------------------------------

include = "signoff/rce_partition.limits.toml"
design  = "designs/rce_partition.json"

# Folders of the kit update and of the ECO's layout
[vars]
kit_update = "build/kit_update"
eco_dir    = "build/rce_partition_eco"

# ---------------------------------------------------------------
# Layout
# ---------------------------------------------------------------
[files]
synth = "build/rce_partition/synth/rce_partition.v"
def   = "$eco_dir/final.def"
gds   = "$eco_dir/final.gds"

# The ECO keeps the frozen outline and pins, and changes only sizes and
# buffers.
[frozen]
start = "build/rce_partition/final.def"
keep  = ["outline", "pins", "pin_order", "logic"]

# ---------------------------------------------------------------
# Corners
# ---------------------------------------------------------------
# The late kit release raises M2 to M5 capacitance by 12% at every corner.
[[corner]]
name = "SS"
rcx  = "$kit_update/rcx_scaled.rules"

[[corner]]
name = "TT"
rcx  = "$kit_update/rcx_scaled.rules"

[[corner]]
name = "FF"
rcx  = "$kit_update/rcx_scaled.rules"

# ---------------------------------------------------------------
# Modes
# ---------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/rce_partition.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rce_partition.shift.sdc"]

# ---------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------
# Every pin is registered on both sides of the link, with the top's link
# registers in the strips beside the partition edge, so each side gets about
# half the period.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# ---------------------------------------------------------------
# Partition testbench
# ---------------------------------------------------------------
# The top's bench reaches the partition only through the top's own beats,
# so the partition's hazards and its core reset are driven from its pins.
[[extra_bench]]
top      = "rce_partition_tb"
files    = [
  "sim/ICGx1_ASAP7_75t_R.v",
  "sim/fakeram7_256x32.v",
  "sim/fakeregfile_128x64.v",
  "sim/fakeram7_64x256.v",
  "tb/rce_partition_tb.sv",
]
inc      = ["rtl"]
plusargs = [
  "+test=vector_hazards",
  "+test=config_hazards",
  "+test=reset_core",
  "+test=traffic +seed=1",
  "+test=traffic +seed=2",
]

# ---------------------------------------------------------------
# Memories
# ---------------------------------------------------------------
[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

# ---------------------------------------------------------------
# Scan
# ---------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flops become scan flops after the floorplan and the chains are stitched by location after global placement; scan_out is tied low in the RTL"
