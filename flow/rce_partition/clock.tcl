# ---------------------------------------------------------------
# clock.tcl  rce_partition clock tree settings
# ---------------------------------------------------------------
# The clock stage sets clock_tree_built, sources the constraints again so that
# the port budgets count from the mean arrival at the registers, and only then
# repairs timing.

# Tree root
set clock_port           core_clk

# Tree cells and wires
# The platform's estimate for clock wires (51 ohm/um) is far above M5, on
# which the trunks are routed.
set clock_buffers        {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_root_buffer    BUFx12_ASAP7_75t_R
set clock_wire_layer     M5

# Skew bound, ps, within what sign-off allows at the port registers
set clock_max_skew       30

# Repair margins, ps
# Fast-corner hold fell by 11 ps from the global routes to sign-off's
# extraction, and hold inside the partition reads a few ps worse again in
# flat timing at the top, so the hold margin covers both.
set setup_margin         10
set hold_margin          25
