# ---------------------------------------------------------------
# rce_top.toml  Sign-off configuration of the top
# ---------------------------------------------------------------

include = "signoff/rce_top.limits.toml"
design  = "designs/rce_top.json"

# axi_clk is core_clk divided by two outside the block and arrives in phase
related_clocks = [["core_clk", "axi_clk"]]

# Folder of the partition's views, from the partition flow
[vars]
partition_views = "build/rce_partition/views"

# ---------------------------------------------------------------
# Layout
# ---------------------------------------------------------------
[files]
synth = "build/rce_top/synth/rce_top.v"
def   = "build/rce_top/final.def"
gds   = "build/rce_top/final.gds"

# ---------------------------------------------------------------
# Modes
# ---------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/rce_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rce_top.shift.sdc"]

# ---------------------------------------------------------------
# Top memories
# ---------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

# ---------------------------------------------------------------
# Hardened partition and its memories
# ---------------------------------------------------------------
[[macro]]
name  = "rce_partition"
lef   = "$partition_views/rce_partition.lef"
gds   = "$partition_views/rce_partition.gds"
lib   = { slow = "$partition_views/rce_partition_slow.lib", typical = "$partition_views/rce_partition_typical.lib", fast = "$partition_views/rce_partition_fast.lib" }
model = [
    "rtl/rce_clock_gate.v",
    "rtl/rce_ram_fragment.v",
    "rtl/rce_ram_vector_bank.v",
    "rtl/rce_ram_mask.v",
    "rtl/rce_window_hit.v",
    "rtl/rce_valid_flags.v",
    "rtl/rce_event_pipeline.v",
    "rtl/rce_vector_slots.v",
    "rtl/rce_mask_port.v",
    "rtl/rce_mask_register.v",
    "rtl/rce_compare_array.v",
    "rtl/rce_config_return.v",
    "rtl/rce_partition.v",
]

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
reason = "the chains are stitched by location after global placement, and scan_out is tied low in the RTL"

# ---------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "axi_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives the internal resets from the ports"

# The AND gates that hold each ready and valid output low in reset lead to
# ports, where no register on the die samples them, so they are no crossing.
# The constraints bound them to one period of their domain's clock.
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "axi_rst_n"]
modes  = ["func"]
reason = "asserted asynchronously at the ports and released through a synchronizer in each domain"

[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_partition*.scan_in"]
modes  = ["func"]
reason = "scan_in[16] to scan_in[47] go straight to the partitions' chains, whose first scan flops take them only while scan_en selects SI; with scan_en held at 0 the partition is proved equal to its RTL, in which scan_in is unread"

# ---------------------------------------------------------------
# Power
# ---------------------------------------------------------------
# The chip feeds each rail from 16 um bump pads at a 50 um pitch. VDD pads
# are centred at x = 15 + 50i, y = 15.5 + 50j, VSS pads 25 um further in both
# axes. Each pad lands on the M9 strap of its rail below its centre, which is
# fed at three points 6 um apart.
[power]
mode     = "func"
workload = "test=workload"
sources.VDD = [
    ["M9", 15.0, 9.5], ["M9", 15.0, 15.5], ["M9", 15.0, 21.5],
    ["M9", 65.0, 9.5], ["M9", 65.0, 15.5], ["M9", 65.0, 21.5],
    ["M9", 115.0, 9.5], ["M9", 115.0, 15.5], ["M9", 115.0, 21.5],
    ["M9", 165.0, 9.5], ["M9", 165.0, 15.5], ["M9", 165.0, 21.5],
    ["M9", 215.0, 9.5], ["M9", 215.0, 15.5], ["M9", 215.0, 21.5],
    ["M9", 265.0, 9.5], ["M9", 265.0, 15.5], ["M9", 265.0, 21.5],
    ["M9", 315.0, 9.5], ["M9", 315.0, 15.5], ["M9", 315.0, 21.5],
    ["M9", 365.0, 9.5], ["M9", 365.0, 15.5], ["M9", 365.0, 21.5],
    ["M9", 415.0, 9.5], ["M9", 415.0, 15.5], ["M9", 415.0, 21.5],
    ["M9", 465.0, 9.5], ["M9", 465.0, 15.5], ["M9", 465.0, 21.5],
    ["M9", 515.0, 9.5], ["M9", 515.0, 15.5], ["M9", 515.0, 21.5],
    ["M9", 565.0, 9.5], ["M9", 565.0, 15.5], ["M9", 565.0, 21.5],
    ["M9", 615.0, 9.5], ["M9", 615.0, 15.5], ["M9", 615.0, 21.5],
    ["M9", 665.0, 9.5], ["M9", 665.0, 15.5], ["M9", 665.0, 21.5],
    ["M9", 715.0, 9.5], ["M9", 715.0, 15.5], ["M9", 715.0, 21.5],
    ["M9", 765.0, 9.5], ["M9", 765.0, 15.5], ["M9", 765.0, 21.5],
    ["M9", 15.0, 59.5], ["M9", 15.0, 65.5], ["M9", 15.0, 71.5],
    ["M9", 65.0, 59.5], ["M9", 65.0, 65.5], ["M9", 65.0, 71.5],
    ["M9", 115.0, 59.5], ["M9", 115.0, 65.5], ["M9", 115.0, 71.5],
    ["M9", 165.0, 59.5], ["M9", 165.0, 65.5], ["M9", 165.0, 71.5],
    ["M9", 215.0, 59.5], ["M9", 215.0, 65.5], ["M9", 215.0, 71.5],
    ["M9", 265.0, 59.5], ["M9", 265.0, 65.5], ["M9", 265.0, 71.5],
    ["M9", 315.0, 59.5], ["M9", 315.0, 65.5], ["M9", 315.0, 71.5],
    ["M9", 365.0, 59.5], ["M9", 365.0, 65.5], ["M9", 365.0, 71.5],
    ["M9", 415.0, 59.5], ["M9", 415.0, 65.5], ["M9", 415.0, 71.5],
    ["M9", 465.0, 59.5], ["M9", 465.0, 65.5], ["M9", 465.0, 71.5],
    ["M9", 515.0, 59.5], ["M9", 515.0, 65.5], ["M9", 515.0, 71.5],
    ["M9", 565.0, 59.5], ["M9", 565.0, 65.5], ["M9", 565.0, 71.5],
    ["M9", 615.0, 59.5], ["M9", 615.0, 65.5], ["M9", 615.0, 71.5],
    ["M9", 665.0, 59.5], ["M9", 665.0, 65.5], ["M9", 665.0, 71.5],
    ["M9", 715.0, 59.5], ["M9", 715.0, 65.5], ["M9", 715.0, 71.5],
    ["M9", 765.0, 59.5], ["M9", 765.0, 65.5], ["M9", 765.0, 71.5],
    ["M9", 15.0, 109.5], ["M9", 15.0, 115.5], ["M9", 15.0, 121.5],
    ["M9", 65.0, 109.5], ["M9", 65.0, 115.5], ["M9", 65.0, 121.5],
    ["M9", 115.0, 109.5], ["M9", 115.0, 115.5], ["M9", 115.0, 121.5],
    ["M9", 165.0, 109.5], ["M9", 165.0, 115.5], ["M9", 165.0, 121.5],
    ["M9", 215.0, 109.5], ["M9", 215.0, 115.5], ["M9", 215.0, 121.5],
    ["M9", 265.0, 109.5], ["M9", 265.0, 115.5], ["M9", 265.0, 121.5],
    ["M9", 315.0, 109.5], ["M9", 315.0, 115.5], ["M9", 315.0, 121.5],
    ["M9", 365.0, 109.5], ["M9", 365.0, 115.5], ["M9", 365.0, 121.5],
    ["M9", 415.0, 109.5], ["M9", 415.0, 115.5], ["M9", 415.0, 121.5],
    ["M9", 465.0, 109.5], ["M9", 465.0, 115.5], ["M9", 465.0, 121.5],
    ["M9", 515.0, 109.5], ["M9", 515.0, 115.5], ["M9", 515.0, 121.5],
    ["M9", 565.0, 109.5], ["M9", 565.0, 115.5], ["M9", 565.0, 121.5],
    ["M9", 615.0, 109.5], ["M9", 615.0, 115.5], ["M9", 615.0, 121.5],
    ["M9", 665.0, 109.5], ["M9", 665.0, 115.5], ["M9", 665.0, 121.5],
    ["M9", 715.0, 109.5], ["M9", 715.0, 115.5], ["M9", 715.0, 121.5],
    ["M9", 765.0, 109.5], ["M9", 765.0, 115.5], ["M9", 765.0, 121.5],
]
sources.VSS = [
    ["M9", 40.0, 34.5], ["M9", 40.0, 40.5], ["M9", 40.0, 46.5],
    ["M9", 90.0, 34.5], ["M9", 90.0, 40.5], ["M9", 90.0, 46.5],
    ["M9", 140.0, 34.5], ["M9", 140.0, 40.5], ["M9", 140.0, 46.5],
    ["M9", 190.0, 34.5], ["M9", 190.0, 40.5], ["M9", 190.0, 46.5],
    ["M9", 240.0, 34.5], ["M9", 240.0, 40.5], ["M9", 240.0, 46.5],
    ["M9", 290.0, 34.5], ["M9", 290.0, 40.5], ["M9", 290.0, 46.5],
    ["M9", 340.0, 34.5], ["M9", 340.0, 40.5], ["M9", 340.0, 46.5],
    ["M9", 390.0, 34.5], ["M9", 390.0, 40.5], ["M9", 390.0, 46.5],
    ["M9", 440.0, 34.5], ["M9", 440.0, 40.5], ["M9", 440.0, 46.5],
    ["M9", 490.0, 34.5], ["M9", 490.0, 40.5], ["M9", 490.0, 46.5],
    ["M9", 540.0, 34.5], ["M9", 540.0, 40.5], ["M9", 540.0, 46.5],
    ["M9", 590.0, 34.5], ["M9", 590.0, 40.5], ["M9", 590.0, 46.5],
    ["M9", 640.0, 34.5], ["M9", 640.0, 40.5], ["M9", 640.0, 46.5],
    ["M9", 690.0, 34.5], ["M9", 690.0, 40.5], ["M9", 690.0, 46.5],
    ["M9", 740.0, 34.5], ["M9", 740.0, 40.5], ["M9", 740.0, 46.5],
    ["M9", 40.0, 84.5], ["M9", 40.0, 90.5], ["M9", 40.0, 96.5],
    ["M9", 90.0, 84.5], ["M9", 90.0, 90.5], ["M9", 90.0, 96.5],
    ["M9", 140.0, 84.5], ["M9", 140.0, 90.5], ["M9", 140.0, 96.5],
    ["M9", 190.0, 84.5], ["M9", 190.0, 90.5], ["M9", 190.0, 96.5],
    ["M9", 240.0, 84.5], ["M9", 240.0, 90.5], ["M9", 240.0, 96.5],
    ["M9", 290.0, 84.5], ["M9", 290.0, 90.5], ["M9", 290.0, 96.5],
    ["M9", 340.0, 84.5], ["M9", 340.0, 90.5], ["M9", 340.0, 96.5],
    ["M9", 390.0, 84.5], ["M9", 390.0, 90.5], ["M9", 390.0, 96.5],
    ["M9", 440.0, 84.5], ["M9", 440.0, 90.5], ["M9", 440.0, 96.5],
    ["M9", 490.0, 84.5], ["M9", 490.0, 90.5], ["M9", 490.0, 96.5],
    ["M9", 540.0, 84.5], ["M9", 540.0, 90.5], ["M9", 540.0, 96.5],
    ["M9", 590.0, 84.5], ["M9", 590.0, 90.5], ["M9", 590.0, 96.5],
    ["M9", 640.0, 84.5], ["M9", 640.0, 90.5], ["M9", 640.0, 96.5],
    ["M9", 690.0, 84.5], ["M9", 690.0, 90.5], ["M9", 690.0, 96.5],
    ["M9", 740.0, 84.5], ["M9", 740.0, 90.5], ["M9", 740.0, 96.5],
    ["M9", 40.0, 134.5], ["M9", 40.0, 140.5], ["M9", 40.0, 146.5],
    ["M9", 90.0, 134.5], ["M9", 90.0, 140.5], ["M9", 90.0, 146.5],
    ["M9", 140.0, 134.5], ["M9", 140.0, 140.5], ["M9", 140.0, 146.5],
    ["M9", 190.0, 134.5], ["M9", 190.0, 140.5], ["M9", 190.0, 146.5],
    ["M9", 240.0, 134.5], ["M9", 240.0, 140.5], ["M9", 240.0, 146.5],
    ["M9", 290.0, 134.5], ["M9", 290.0, 140.5], ["M9", 290.0, 146.5],
    ["M9", 340.0, 134.5], ["M9", 340.0, 140.5], ["M9", 340.0, 146.5],
    ["M9", 390.0, 134.5], ["M9", 390.0, 140.5], ["M9", 390.0, 146.5],
    ["M9", 440.0, 134.5], ["M9", 440.0, 140.5], ["M9", 440.0, 146.5],
    ["M9", 490.0, 134.5], ["M9", 490.0, 140.5], ["M9", 490.0, 146.5],
    ["M9", 540.0, 134.5], ["M9", 540.0, 140.5], ["M9", 540.0, 146.5],
    ["M9", 590.0, 134.5], ["M9", 590.0, 140.5], ["M9", 590.0, 146.5],
    ["M9", 640.0, 134.5], ["M9", 640.0, 140.5], ["M9", 640.0, 146.5],
    ["M9", 690.0, 134.5], ["M9", 690.0, 140.5], ["M9", 690.0, 146.5],
    ["M9", 740.0, 134.5], ["M9", 740.0, 140.5], ["M9", 740.0, 146.5],
]

# Inputs that the interface defines as ignored
[[allow]]
what   = "unread_input"
names  = ["s_axi_wstrb", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "AXI4-Lite ports kept for the protocol: every write writes all 32 bits whatever the strobes hold, and address bits 1:0 are ignored (Hagenia-RCE interface, section 7.1)"
