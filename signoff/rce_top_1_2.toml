# ---------------------------------------------------------------
# rce_top_1_2.toml  Sign-off of the top of release 1.2
# ---------------------------------------------------------------

include = "signoff/rce_top.limits.toml"
design  = "designs/rce_top_1_2.json"

# axi_clk is core_clk divided by two outside the block and arrives in phase
related_clocks = [["core_clk", "axi_clk"]]

# Folders of the kit update, of the partition's ECO views, of the top of
# release 1.1 and of release 1.2
[vars]
kit_update      = "build/kit_update"
partition_views = "build/rce_partition_eco/views"
repeat_dir      = "build/rce_top_repeat"
release_dir     = "build/rce_top_1_2"

# ---------------------------------------------------------------
# Layout
# ---------------------------------------------------------------
# The patched RTL synthesized again stands for the netlist that the layout
# must equal.
[files]
synth = "$release_dir/synth/rce_top.v"
def   = "$release_dir/final.def"
gds   = "$release_dir/final.gds"

# The functional ECO keeps the outline, the pins and their order and the
# place of every cell of the release 1.1 top but one: the NAND2 _27849_ that
# gave credit[0] | credit[1] gives way to an OAI21 in its place that gives
# credit[1] | (credit[0] & stepping), for the start and step condition
# (flow/lib/stage_1_2_eco.tcl), so it is removed.
[frozen]
start  = "$repeat_dir/final.def"
keep   = ["outline", "pins", "pin_order", "placement"]
except = ["_27849_"]
reason = "the NAND2 of credit[0] and credit[1] is replaced in place by the OAI21 eco_credit_low of the start and step condition"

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
report = "build/signoff/rce_partition_eco/report.json"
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
# are centred at x = 8 + 50i, y = 15.5 + 50j, VSS pads 25 um further in both
# axes. Each pad lands on the three M9 straps of its rail below it, each fed
# at three points 6 um apart. The lists are printed by scripts/bump_sources.py.
[power]
mode     = "func"
workload = "test=workload"
sources.VDD = [
    ["M9", 5.0, 9.5], ["M9", 5.0, 15.5], ["M9", 5.0, 21.5],
    ["M9", 10.0, 9.5], ["M9", 10.0, 15.5], ["M9", 10.0, 21.5],
    ["M9", 15.0, 9.5], ["M9", 15.0, 15.5], ["M9", 15.0, 21.5],
    ["M9", 55.0, 9.5], ["M9", 55.0, 15.5], ["M9", 55.0, 21.5],
    ["M9", 60.0, 9.5], ["M9", 60.0, 15.5], ["M9", 60.0, 21.5],
    ["M9", 65.0, 9.5], ["M9", 65.0, 15.5], ["M9", 65.0, 21.5],
    ["M9", 105.0, 9.5], ["M9", 105.0, 15.5], ["M9", 105.0, 21.5],
    ["M9", 110.0, 9.5], ["M9", 110.0, 15.5], ["M9", 110.0, 21.5],
    ["M9", 115.0, 9.5], ["M9", 115.0, 15.5], ["M9", 115.0, 21.5],
    ["M9", 155.0, 9.5], ["M9", 155.0, 15.5], ["M9", 155.0, 21.5],
    ["M9", 160.0, 9.5], ["M9", 160.0, 15.5], ["M9", 160.0, 21.5],
    ["M9", 165.0, 9.5], ["M9", 165.0, 15.5], ["M9", 165.0, 21.5],
    ["M9", 205.0, 9.5], ["M9", 205.0, 15.5], ["M9", 205.0, 21.5],
    ["M9", 210.0, 9.5], ["M9", 210.0, 15.5], ["M9", 210.0, 21.5],
    ["M9", 215.0, 9.5], ["M9", 215.0, 15.5], ["M9", 215.0, 21.5],
    ["M9", 255.0, 9.5], ["M9", 255.0, 15.5], ["M9", 255.0, 21.5],
    ["M9", 260.0, 9.5], ["M9", 260.0, 15.5], ["M9", 260.0, 21.5],
    ["M9", 265.0, 9.5], ["M9", 265.0, 15.5], ["M9", 265.0, 21.5],
    ["M9", 305.0, 9.5], ["M9", 305.0, 15.5], ["M9", 305.0, 21.5],
    ["M9", 310.0, 9.5], ["M9", 310.0, 15.5], ["M9", 310.0, 21.5],
    ["M9", 315.0, 9.5], ["M9", 315.0, 15.5], ["M9", 315.0, 21.5],
    ["M9", 355.0, 9.5], ["M9", 355.0, 15.5], ["M9", 355.0, 21.5],
    ["M9", 360.0, 9.5], ["M9", 360.0, 15.5], ["M9", 360.0, 21.5],
    ["M9", 365.0, 9.5], ["M9", 365.0, 15.5], ["M9", 365.0, 21.5],
    ["M9", 405.0, 9.5], ["M9", 405.0, 15.5], ["M9", 405.0, 21.5],
    ["M9", 410.0, 9.5], ["M9", 410.0, 15.5], ["M9", 410.0, 21.5],
    ["M9", 415.0, 9.5], ["M9", 415.0, 15.5], ["M9", 415.0, 21.5],
    ["M9", 455.0, 9.5], ["M9", 455.0, 15.5], ["M9", 455.0, 21.5],
    ["M9", 460.0, 9.5], ["M9", 460.0, 15.5], ["M9", 460.0, 21.5],
    ["M9", 465.0, 9.5], ["M9", 465.0, 15.5], ["M9", 465.0, 21.5],
    ["M9", 505.0, 9.5], ["M9", 505.0, 15.5], ["M9", 505.0, 21.5],
    ["M9", 510.0, 9.5], ["M9", 510.0, 15.5], ["M9", 510.0, 21.5],
    ["M9", 515.0, 9.5], ["M9", 515.0, 15.5], ["M9", 515.0, 21.5],
    ["M9", 555.0, 9.5], ["M9", 555.0, 15.5], ["M9", 555.0, 21.5],
    ["M9", 560.0, 9.5], ["M9", 560.0, 15.5], ["M9", 560.0, 21.5],
    ["M9", 565.0, 9.5], ["M9", 565.0, 15.5], ["M9", 565.0, 21.5],
    ["M9", 605.0, 9.5], ["M9", 605.0, 15.5], ["M9", 605.0, 21.5],
    ["M9", 610.0, 9.5], ["M9", 610.0, 15.5], ["M9", 610.0, 21.5],
    ["M9", 615.0, 9.5], ["M9", 615.0, 15.5], ["M9", 615.0, 21.5],
    ["M9", 655.0, 9.5], ["M9", 655.0, 15.5], ["M9", 655.0, 21.5],
    ["M9", 660.0, 9.5], ["M9", 660.0, 15.5], ["M9", 660.0, 21.5],
    ["M9", 665.0, 9.5], ["M9", 665.0, 15.5], ["M9", 665.0, 21.5],
    ["M9", 705.0, 9.5], ["M9", 705.0, 15.5], ["M9", 705.0, 21.5],
    ["M9", 710.0, 9.5], ["M9", 710.0, 15.5], ["M9", 710.0, 21.5],
    ["M9", 715.0, 9.5], ["M9", 715.0, 15.5], ["M9", 715.0, 21.5],
    ["M9", 755.0, 9.5], ["M9", 755.0, 15.5], ["M9", 755.0, 21.5],
    ["M9", 760.0, 9.5], ["M9", 760.0, 15.5], ["M9", 760.0, 21.5],
    ["M9", 765.0, 9.5], ["M9", 765.0, 15.5], ["M9", 765.0, 21.5],
    ["M9", 5.0, 59.5], ["M9", 5.0, 65.5], ["M9", 5.0, 71.5],
    ["M9", 10.0, 59.5], ["M9", 10.0, 65.5], ["M9", 10.0, 71.5],
    ["M9", 15.0, 59.5], ["M9", 15.0, 65.5], ["M9", 15.0, 71.5],
    ["M9", 55.0, 59.5], ["M9", 55.0, 65.5], ["M9", 55.0, 71.5],
    ["M9", 60.0, 59.5], ["M9", 60.0, 65.5], ["M9", 60.0, 71.5],
    ["M9", 65.0, 59.5], ["M9", 65.0, 65.5], ["M9", 65.0, 71.5],
    ["M9", 105.0, 59.5], ["M9", 105.0, 65.5], ["M9", 105.0, 71.5],
    ["M9", 110.0, 59.5], ["M9", 110.0, 65.5], ["M9", 110.0, 71.5],
    ["M9", 115.0, 59.5], ["M9", 115.0, 65.5], ["M9", 115.0, 71.5],
    ["M9", 155.0, 59.5], ["M9", 155.0, 65.5], ["M9", 155.0, 71.5],
    ["M9", 160.0, 59.5], ["M9", 160.0, 65.5], ["M9", 160.0, 71.5],
    ["M9", 165.0, 59.5], ["M9", 165.0, 65.5], ["M9", 165.0, 71.5],
    ["M9", 205.0, 59.5], ["M9", 205.0, 65.5], ["M9", 205.0, 71.5],
    ["M9", 210.0, 59.5], ["M9", 210.0, 65.5], ["M9", 210.0, 71.5],
    ["M9", 215.0, 59.5], ["M9", 215.0, 65.5], ["M9", 215.0, 71.5],
    ["M9", 255.0, 59.5], ["M9", 255.0, 65.5], ["M9", 255.0, 71.5],
    ["M9", 260.0, 59.5], ["M9", 260.0, 65.5], ["M9", 260.0, 71.5],
    ["M9", 265.0, 59.5], ["M9", 265.0, 65.5], ["M9", 265.0, 71.5],
    ["M9", 305.0, 59.5], ["M9", 305.0, 65.5], ["M9", 305.0, 71.5],
    ["M9", 310.0, 59.5], ["M9", 310.0, 65.5], ["M9", 310.0, 71.5],
    ["M9", 315.0, 59.5], ["M9", 315.0, 65.5], ["M9", 315.0, 71.5],
    ["M9", 355.0, 59.5], ["M9", 355.0, 65.5], ["M9", 355.0, 71.5],
    ["M9", 360.0, 59.5], ["M9", 360.0, 65.5], ["M9", 360.0, 71.5],
    ["M9", 365.0, 59.5], ["M9", 365.0, 65.5], ["M9", 365.0, 71.5],
    ["M9", 405.0, 59.5], ["M9", 405.0, 65.5], ["M9", 405.0, 71.5],
    ["M9", 410.0, 59.5], ["M9", 410.0, 65.5], ["M9", 410.0, 71.5],
    ["M9", 415.0, 59.5], ["M9", 415.0, 65.5], ["M9", 415.0, 71.5],
    ["M9", 455.0, 59.5], ["M9", 455.0, 65.5], ["M9", 455.0, 71.5],
    ["M9", 460.0, 59.5], ["M9", 460.0, 65.5], ["M9", 460.0, 71.5],
    ["M9", 465.0, 59.5], ["M9", 465.0, 65.5], ["M9", 465.0, 71.5],
    ["M9", 505.0, 59.5], ["M9", 505.0, 65.5], ["M9", 505.0, 71.5],
    ["M9", 510.0, 59.5], ["M9", 510.0, 65.5], ["M9", 510.0, 71.5],
    ["M9", 515.0, 59.5], ["M9", 515.0, 65.5], ["M9", 515.0, 71.5],
    ["M9", 555.0, 59.5], ["M9", 555.0, 65.5], ["M9", 555.0, 71.5],
    ["M9", 560.0, 59.5], ["M9", 560.0, 65.5], ["M9", 560.0, 71.5],
    ["M9", 565.0, 59.5], ["M9", 565.0, 65.5], ["M9", 565.0, 71.5],
    ["M9", 605.0, 59.5], ["M9", 605.0, 65.5], ["M9", 605.0, 71.5],
    ["M9", 610.0, 59.5], ["M9", 610.0, 65.5], ["M9", 610.0, 71.5],
    ["M9", 615.0, 59.5], ["M9", 615.0, 65.5], ["M9", 615.0, 71.5],
    ["M9", 655.0, 59.5], ["M9", 655.0, 65.5], ["M9", 655.0, 71.5],
    ["M9", 660.0, 59.5], ["M9", 660.0, 65.5], ["M9", 660.0, 71.5],
    ["M9", 665.0, 59.5], ["M9", 665.0, 65.5], ["M9", 665.0, 71.5],
    ["M9", 705.0, 59.5], ["M9", 705.0, 65.5], ["M9", 705.0, 71.5],
    ["M9", 710.0, 59.5], ["M9", 710.0, 65.5], ["M9", 710.0, 71.5],
    ["M9", 715.0, 59.5], ["M9", 715.0, 65.5], ["M9", 715.0, 71.5],
    ["M9", 755.0, 59.5], ["M9", 755.0, 65.5], ["M9", 755.0, 71.5],
    ["M9", 760.0, 59.5], ["M9", 760.0, 65.5], ["M9", 760.0, 71.5],
    ["M9", 765.0, 59.5], ["M9", 765.0, 65.5], ["M9", 765.0, 71.5],
    ["M9", 5.0, 109.5], ["M9", 5.0, 115.5], ["M9", 5.0, 121.5],
    ["M9", 10.0, 109.5], ["M9", 10.0, 115.5], ["M9", 10.0, 121.5],
    ["M9", 15.0, 109.5], ["M9", 15.0, 115.5], ["M9", 15.0, 121.5],
    ["M9", 55.0, 109.5], ["M9", 55.0, 115.5], ["M9", 55.0, 121.5],
    ["M9", 60.0, 109.5], ["M9", 60.0, 115.5], ["M9", 60.0, 121.5],
    ["M9", 65.0, 109.5], ["M9", 65.0, 115.5], ["M9", 65.0, 121.5],
    ["M9", 105.0, 109.5], ["M9", 105.0, 115.5], ["M9", 105.0, 121.5],
    ["M9", 110.0, 109.5], ["M9", 110.0, 115.5], ["M9", 110.0, 121.5],
    ["M9", 115.0, 109.5], ["M9", 115.0, 115.5], ["M9", 115.0, 121.5],
    ["M9", 155.0, 109.5], ["M9", 155.0, 115.5], ["M9", 155.0, 121.5],
    ["M9", 160.0, 109.5], ["M9", 160.0, 115.5], ["M9", 160.0, 121.5],
    ["M9", 165.0, 109.5], ["M9", 165.0, 115.5], ["M9", 165.0, 121.5],
    ["M9", 205.0, 109.5], ["M9", 205.0, 115.5], ["M9", 205.0, 121.5],
    ["M9", 210.0, 109.5], ["M9", 210.0, 115.5], ["M9", 210.0, 121.5],
    ["M9", 215.0, 109.5], ["M9", 215.0, 115.5], ["M9", 215.0, 121.5],
    ["M9", 255.0, 109.5], ["M9", 255.0, 115.5], ["M9", 255.0, 121.5],
    ["M9", 260.0, 109.5], ["M9", 260.0, 115.5], ["M9", 260.0, 121.5],
    ["M9", 265.0, 109.5], ["M9", 265.0, 115.5], ["M9", 265.0, 121.5],
    ["M9", 305.0, 109.5], ["M9", 305.0, 115.5], ["M9", 305.0, 121.5],
    ["M9", 310.0, 109.5], ["M9", 310.0, 115.5], ["M9", 310.0, 121.5],
    ["M9", 315.0, 109.5], ["M9", 315.0, 115.5], ["M9", 315.0, 121.5],
    ["M9", 355.0, 109.5], ["M9", 355.0, 115.5], ["M9", 355.0, 121.5],
    ["M9", 360.0, 109.5], ["M9", 360.0, 115.5], ["M9", 360.0, 121.5],
    ["M9", 365.0, 109.5], ["M9", 365.0, 115.5], ["M9", 365.0, 121.5],
    ["M9", 405.0, 109.5], ["M9", 405.0, 115.5], ["M9", 405.0, 121.5],
    ["M9", 410.0, 109.5], ["M9", 410.0, 115.5], ["M9", 410.0, 121.5],
    ["M9", 415.0, 109.5], ["M9", 415.0, 115.5], ["M9", 415.0, 121.5],
    ["M9", 455.0, 109.5], ["M9", 455.0, 115.5], ["M9", 455.0, 121.5],
    ["M9", 460.0, 109.5], ["M9", 460.0, 115.5], ["M9", 460.0, 121.5],
    ["M9", 465.0, 109.5], ["M9", 465.0, 115.5], ["M9", 465.0, 121.5],
    ["M9", 505.0, 109.5], ["M9", 505.0, 115.5], ["M9", 505.0, 121.5],
    ["M9", 510.0, 109.5], ["M9", 510.0, 115.5], ["M9", 510.0, 121.5],
    ["M9", 515.0, 109.5], ["M9", 515.0, 115.5], ["M9", 515.0, 121.5],
    ["M9", 555.0, 109.5], ["M9", 555.0, 115.5], ["M9", 555.0, 121.5],
    ["M9", 560.0, 109.5], ["M9", 560.0, 115.5], ["M9", 560.0, 121.5],
    ["M9", 565.0, 109.5], ["M9", 565.0, 115.5], ["M9", 565.0, 121.5],
    ["M9", 605.0, 109.5], ["M9", 605.0, 115.5], ["M9", 605.0, 121.5],
    ["M9", 610.0, 109.5], ["M9", 610.0, 115.5], ["M9", 610.0, 121.5],
    ["M9", 615.0, 109.5], ["M9", 615.0, 115.5], ["M9", 615.0, 121.5],
    ["M9", 655.0, 109.5], ["M9", 655.0, 115.5], ["M9", 655.0, 121.5],
    ["M9", 660.0, 109.5], ["M9", 660.0, 115.5], ["M9", 660.0, 121.5],
    ["M9", 665.0, 109.5], ["M9", 665.0, 115.5], ["M9", 665.0, 121.5],
    ["M9", 705.0, 109.5], ["M9", 705.0, 115.5], ["M9", 705.0, 121.5],
    ["M9", 710.0, 109.5], ["M9", 710.0, 115.5], ["M9", 710.0, 121.5],
    ["M9", 715.0, 109.5], ["M9", 715.0, 115.5], ["M9", 715.0, 121.5],
    ["M9", 755.0, 109.5], ["M9", 755.0, 115.5], ["M9", 755.0, 121.5],
    ["M9", 760.0, 109.5], ["M9", 760.0, 115.5], ["M9", 760.0, 121.5],
    ["M9", 765.0, 109.5], ["M9", 765.0, 115.5], ["M9", 765.0, 121.5],
]
sources.VSS = [
    ["M9", 27.5, 34.5], ["M9", 27.5, 40.5], ["M9", 27.5, 46.5],
    ["M9", 32.5, 34.5], ["M9", 32.5, 40.5], ["M9", 32.5, 46.5],
    ["M9", 37.5, 34.5], ["M9", 37.5, 40.5], ["M9", 37.5, 46.5],
    ["M9", 77.5, 34.5], ["M9", 77.5, 40.5], ["M9", 77.5, 46.5],
    ["M9", 82.5, 34.5], ["M9", 82.5, 40.5], ["M9", 82.5, 46.5],
    ["M9", 87.5, 34.5], ["M9", 87.5, 40.5], ["M9", 87.5, 46.5],
    ["M9", 127.5, 34.5], ["M9", 127.5, 40.5], ["M9", 127.5, 46.5],
    ["M9", 132.5, 34.5], ["M9", 132.5, 40.5], ["M9", 132.5, 46.5],
    ["M9", 137.5, 34.5], ["M9", 137.5, 40.5], ["M9", 137.5, 46.5],
    ["M9", 177.5, 34.5], ["M9", 177.5, 40.5], ["M9", 177.5, 46.5],
    ["M9", 182.5, 34.5], ["M9", 182.5, 40.5], ["M9", 182.5, 46.5],
    ["M9", 187.5, 34.5], ["M9", 187.5, 40.5], ["M9", 187.5, 46.5],
    ["M9", 227.5, 34.5], ["M9", 227.5, 40.5], ["M9", 227.5, 46.5],
    ["M9", 232.5, 34.5], ["M9", 232.5, 40.5], ["M9", 232.5, 46.5],
    ["M9", 237.5, 34.5], ["M9", 237.5, 40.5], ["M9", 237.5, 46.5],
    ["M9", 277.5, 34.5], ["M9", 277.5, 40.5], ["M9", 277.5, 46.5],
    ["M9", 282.5, 34.5], ["M9", 282.5, 40.5], ["M9", 282.5, 46.5],
    ["M9", 287.5, 34.5], ["M9", 287.5, 40.5], ["M9", 287.5, 46.5],
    ["M9", 327.5, 34.5], ["M9", 327.5, 40.5], ["M9", 327.5, 46.5],
    ["M9", 332.5, 34.5], ["M9", 332.5, 40.5], ["M9", 332.5, 46.5],
    ["M9", 337.5, 34.5], ["M9", 337.5, 40.5], ["M9", 337.5, 46.5],
    ["M9", 377.5, 34.5], ["M9", 377.5, 40.5], ["M9", 377.5, 46.5],
    ["M9", 382.5, 34.5], ["M9", 382.5, 40.5], ["M9", 382.5, 46.5],
    ["M9", 387.5, 34.5], ["M9", 387.5, 40.5], ["M9", 387.5, 46.5],
    ["M9", 427.5, 34.5], ["M9", 427.5, 40.5], ["M9", 427.5, 46.5],
    ["M9", 432.5, 34.5], ["M9", 432.5, 40.5], ["M9", 432.5, 46.5],
    ["M9", 437.5, 34.5], ["M9", 437.5, 40.5], ["M9", 437.5, 46.5],
    ["M9", 477.5, 34.5], ["M9", 477.5, 40.5], ["M9", 477.5, 46.5],
    ["M9", 482.5, 34.5], ["M9", 482.5, 40.5], ["M9", 482.5, 46.5],
    ["M9", 487.5, 34.5], ["M9", 487.5, 40.5], ["M9", 487.5, 46.5],
    ["M9", 527.5, 34.5], ["M9", 527.5, 40.5], ["M9", 527.5, 46.5],
    ["M9", 532.5, 34.5], ["M9", 532.5, 40.5], ["M9", 532.5, 46.5],
    ["M9", 537.5, 34.5], ["M9", 537.5, 40.5], ["M9", 537.5, 46.5],
    ["M9", 577.5, 34.5], ["M9", 577.5, 40.5], ["M9", 577.5, 46.5],
    ["M9", 582.5, 34.5], ["M9", 582.5, 40.5], ["M9", 582.5, 46.5],
    ["M9", 587.5, 34.5], ["M9", 587.5, 40.5], ["M9", 587.5, 46.5],
    ["M9", 627.5, 34.5], ["M9", 627.5, 40.5], ["M9", 627.5, 46.5],
    ["M9", 632.5, 34.5], ["M9", 632.5, 40.5], ["M9", 632.5, 46.5],
    ["M9", 637.5, 34.5], ["M9", 637.5, 40.5], ["M9", 637.5, 46.5],
    ["M9", 677.5, 34.5], ["M9", 677.5, 40.5], ["M9", 677.5, 46.5],
    ["M9", 682.5, 34.5], ["M9", 682.5, 40.5], ["M9", 682.5, 46.5],
    ["M9", 687.5, 34.5], ["M9", 687.5, 40.5], ["M9", 687.5, 46.5],
    ["M9", 727.5, 34.5], ["M9", 727.5, 40.5], ["M9", 727.5, 46.5],
    ["M9", 732.5, 34.5], ["M9", 732.5, 40.5], ["M9", 732.5, 46.5],
    ["M9", 737.5, 34.5], ["M9", 737.5, 40.5], ["M9", 737.5, 46.5],
    ["M9", 777.5, 34.5], ["M9", 777.5, 40.5], ["M9", 777.5, 46.5],
    ["M9", 782.5, 34.5], ["M9", 782.5, 40.5], ["M9", 782.5, 46.5],
    ["M9", 787.5, 34.5], ["M9", 787.5, 40.5], ["M9", 787.5, 46.5],
    ["M9", 27.5, 84.5], ["M9", 27.5, 90.5], ["M9", 27.5, 96.5],
    ["M9", 32.5, 84.5], ["M9", 32.5, 90.5], ["M9", 32.5, 96.5],
    ["M9", 37.5, 84.5], ["M9", 37.5, 90.5], ["M9", 37.5, 96.5],
    ["M9", 77.5, 84.5], ["M9", 77.5, 90.5], ["M9", 77.5, 96.5],
    ["M9", 82.5, 84.5], ["M9", 82.5, 90.5], ["M9", 82.5, 96.5],
    ["M9", 87.5, 84.5], ["M9", 87.5, 90.5], ["M9", 87.5, 96.5],
    ["M9", 127.5, 84.5], ["M9", 127.5, 90.5], ["M9", 127.5, 96.5],
    ["M9", 132.5, 84.5], ["M9", 132.5, 90.5], ["M9", 132.5, 96.5],
    ["M9", 137.5, 84.5], ["M9", 137.5, 90.5], ["M9", 137.5, 96.5],
    ["M9", 177.5, 84.5], ["M9", 177.5, 90.5], ["M9", 177.5, 96.5],
    ["M9", 182.5, 84.5], ["M9", 182.5, 90.5], ["M9", 182.5, 96.5],
    ["M9", 187.5, 84.5], ["M9", 187.5, 90.5], ["M9", 187.5, 96.5],
    ["M9", 227.5, 84.5], ["M9", 227.5, 90.5], ["M9", 227.5, 96.5],
    ["M9", 232.5, 84.5], ["M9", 232.5, 90.5], ["M9", 232.5, 96.5],
    ["M9", 237.5, 84.5], ["M9", 237.5, 90.5], ["M9", 237.5, 96.5],
    ["M9", 277.5, 84.5], ["M9", 277.5, 90.5], ["M9", 277.5, 96.5],
    ["M9", 282.5, 84.5], ["M9", 282.5, 90.5], ["M9", 282.5, 96.5],
    ["M9", 287.5, 84.5], ["M9", 287.5, 90.5], ["M9", 287.5, 96.5],
    ["M9", 327.5, 84.5], ["M9", 327.5, 90.5], ["M9", 327.5, 96.5],
    ["M9", 332.5, 84.5], ["M9", 332.5, 90.5], ["M9", 332.5, 96.5],
    ["M9", 337.5, 84.5], ["M9", 337.5, 90.5], ["M9", 337.5, 96.5],
    ["M9", 377.5, 84.5], ["M9", 377.5, 90.5], ["M9", 377.5, 96.5],
    ["M9", 382.5, 84.5], ["M9", 382.5, 90.5], ["M9", 382.5, 96.5],
    ["M9", 387.5, 84.5], ["M9", 387.5, 90.5], ["M9", 387.5, 96.5],
    ["M9", 427.5, 84.5], ["M9", 427.5, 90.5], ["M9", 427.5, 96.5],
    ["M9", 432.5, 84.5], ["M9", 432.5, 90.5], ["M9", 432.5, 96.5],
    ["M9", 437.5, 84.5], ["M9", 437.5, 90.5], ["M9", 437.5, 96.5],
    ["M9", 477.5, 84.5], ["M9", 477.5, 90.5], ["M9", 477.5, 96.5],
    ["M9", 482.5, 84.5], ["M9", 482.5, 90.5], ["M9", 482.5, 96.5],
    ["M9", 487.5, 84.5], ["M9", 487.5, 90.5], ["M9", 487.5, 96.5],
    ["M9", 527.5, 84.5], ["M9", 527.5, 90.5], ["M9", 527.5, 96.5],
    ["M9", 532.5, 84.5], ["M9", 532.5, 90.5], ["M9", 532.5, 96.5],
    ["M9", 537.5, 84.5], ["M9", 537.5, 90.5], ["M9", 537.5, 96.5],
    ["M9", 577.5, 84.5], ["M9", 577.5, 90.5], ["M9", 577.5, 96.5],
    ["M9", 582.5, 84.5], ["M9", 582.5, 90.5], ["M9", 582.5, 96.5],
    ["M9", 587.5, 84.5], ["M9", 587.5, 90.5], ["M9", 587.5, 96.5],
    ["M9", 627.5, 84.5], ["M9", 627.5, 90.5], ["M9", 627.5, 96.5],
    ["M9", 632.5, 84.5], ["M9", 632.5, 90.5], ["M9", 632.5, 96.5],
    ["M9", 637.5, 84.5], ["M9", 637.5, 90.5], ["M9", 637.5, 96.5],
    ["M9", 677.5, 84.5], ["M9", 677.5, 90.5], ["M9", 677.5, 96.5],
    ["M9", 682.5, 84.5], ["M9", 682.5, 90.5], ["M9", 682.5, 96.5],
    ["M9", 687.5, 84.5], ["M9", 687.5, 90.5], ["M9", 687.5, 96.5],
    ["M9", 727.5, 84.5], ["M9", 727.5, 90.5], ["M9", 727.5, 96.5],
    ["M9", 732.5, 84.5], ["M9", 732.5, 90.5], ["M9", 732.5, 96.5],
    ["M9", 737.5, 84.5], ["M9", 737.5, 90.5], ["M9", 737.5, 96.5],
    ["M9", 777.5, 84.5], ["M9", 777.5, 90.5], ["M9", 777.5, 96.5],
    ["M9", 782.5, 84.5], ["M9", 782.5, 90.5], ["M9", 782.5, 96.5],
    ["M9", 787.5, 84.5], ["M9", 787.5, 90.5], ["M9", 787.5, 96.5],
    ["M9", 27.5, 134.5], ["M9", 27.5, 140.5], ["M9", 27.5, 146.5],
    ["M9", 32.5, 134.5], ["M9", 32.5, 140.5], ["M9", 32.5, 146.5],
    ["M9", 37.5, 134.5], ["M9", 37.5, 140.5], ["M9", 37.5, 146.5],
    ["M9", 77.5, 134.5], ["M9", 77.5, 140.5], ["M9", 77.5, 146.5],
    ["M9", 82.5, 134.5], ["M9", 82.5, 140.5], ["M9", 82.5, 146.5],
    ["M9", 87.5, 134.5], ["M9", 87.5, 140.5], ["M9", 87.5, 146.5],
    ["M9", 127.5, 134.5], ["M9", 127.5, 140.5], ["M9", 127.5, 146.5],
    ["M9", 132.5, 134.5], ["M9", 132.5, 140.5], ["M9", 132.5, 146.5],
    ["M9", 137.5, 134.5], ["M9", 137.5, 140.5], ["M9", 137.5, 146.5],
    ["M9", 177.5, 134.5], ["M9", 177.5, 140.5], ["M9", 177.5, 146.5],
    ["M9", 182.5, 134.5], ["M9", 182.5, 140.5], ["M9", 182.5, 146.5],
    ["M9", 187.5, 134.5], ["M9", 187.5, 140.5], ["M9", 187.5, 146.5],
    ["M9", 227.5, 134.5], ["M9", 227.5, 140.5], ["M9", 227.5, 146.5],
    ["M9", 232.5, 134.5], ["M9", 232.5, 140.5], ["M9", 232.5, 146.5],
    ["M9", 237.5, 134.5], ["M9", 237.5, 140.5], ["M9", 237.5, 146.5],
    ["M9", 277.5, 134.5], ["M9", 277.5, 140.5], ["M9", 277.5, 146.5],
    ["M9", 282.5, 134.5], ["M9", 282.5, 140.5], ["M9", 282.5, 146.5],
    ["M9", 287.5, 134.5], ["M9", 287.5, 140.5], ["M9", 287.5, 146.5],
    ["M9", 327.5, 134.5], ["M9", 327.5, 140.5], ["M9", 327.5, 146.5],
    ["M9", 332.5, 134.5], ["M9", 332.5, 140.5], ["M9", 332.5, 146.5],
    ["M9", 337.5, 134.5], ["M9", 337.5, 140.5], ["M9", 337.5, 146.5],
    ["M9", 377.5, 134.5], ["M9", 377.5, 140.5], ["M9", 377.5, 146.5],
    ["M9", 382.5, 134.5], ["M9", 382.5, 140.5], ["M9", 382.5, 146.5],
    ["M9", 387.5, 134.5], ["M9", 387.5, 140.5], ["M9", 387.5, 146.5],
    ["M9", 427.5, 134.5], ["M9", 427.5, 140.5], ["M9", 427.5, 146.5],
    ["M9", 432.5, 134.5], ["M9", 432.5, 140.5], ["M9", 432.5, 146.5],
    ["M9", 437.5, 134.5], ["M9", 437.5, 140.5], ["M9", 437.5, 146.5],
    ["M9", 477.5, 134.5], ["M9", 477.5, 140.5], ["M9", 477.5, 146.5],
    ["M9", 482.5, 134.5], ["M9", 482.5, 140.5], ["M9", 482.5, 146.5],
    ["M9", 487.5, 134.5], ["M9", 487.5, 140.5], ["M9", 487.5, 146.5],
    ["M9", 527.5, 134.5], ["M9", 527.5, 140.5], ["M9", 527.5, 146.5],
    ["M9", 532.5, 134.5], ["M9", 532.5, 140.5], ["M9", 532.5, 146.5],
    ["M9", 537.5, 134.5], ["M9", 537.5, 140.5], ["M9", 537.5, 146.5],
    ["M9", 577.5, 134.5], ["M9", 577.5, 140.5], ["M9", 577.5, 146.5],
    ["M9", 582.5, 134.5], ["M9", 582.5, 140.5], ["M9", 582.5, 146.5],
    ["M9", 587.5, 134.5], ["M9", 587.5, 140.5], ["M9", 587.5, 146.5],
    ["M9", 627.5, 134.5], ["M9", 627.5, 140.5], ["M9", 627.5, 146.5],
    ["M9", 632.5, 134.5], ["M9", 632.5, 140.5], ["M9", 632.5, 146.5],
    ["M9", 637.5, 134.5], ["M9", 637.5, 140.5], ["M9", 637.5, 146.5],
    ["M9", 677.5, 134.5], ["M9", 677.5, 140.5], ["M9", 677.5, 146.5],
    ["M9", 682.5, 134.5], ["M9", 682.5, 140.5], ["M9", 682.5, 146.5],
    ["M9", 687.5, 134.5], ["M9", 687.5, 140.5], ["M9", 687.5, 146.5],
    ["M9", 727.5, 134.5], ["M9", 727.5, 140.5], ["M9", 727.5, 146.5],
    ["M9", 732.5, 134.5], ["M9", 732.5, 140.5], ["M9", 732.5, 146.5],
    ["M9", 737.5, 134.5], ["M9", 737.5, 140.5], ["M9", 737.5, 146.5],
    ["M9", 777.5, 134.5], ["M9", 777.5, 140.5], ["M9", 777.5, 146.5],
    ["M9", 782.5, 134.5], ["M9", 782.5, 140.5], ["M9", 782.5, 146.5],
    ["M9", 787.5, 134.5], ["M9", 787.5, 140.5], ["M9", 787.5, 146.5],
]

# Inputs that the interface defines as ignored
[[allow]]
what   = "unread_input"
names  = ["s_axi_wstrb", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "AXI4-Lite ports kept for the protocol: every write writes all 32 bits whatever the strobes hold, and address bits 1:0 are ignored (Hagenia-RCE interface, section 7.1)"
