# ---------------------------------------------------------------
# clock.tcl  rce_partition clock tree settings
# ---------------------------------------------------------------
# The clock stage sets clock_tree_built, sources the constraints again so that
# the port budgets count from the mean arrival at the registers, and only then
# repairs timing.

# Tree cells and wires
set clock_buffers        {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_root_buffer    BUFx12_ASAP7_75t_R
set clock_wire_layer     M5

# Skew bound, ps, within what sign-off allows at the port registers
set clock_max_skew       30

# Hold repair margin, ps
set hold_margin          15
