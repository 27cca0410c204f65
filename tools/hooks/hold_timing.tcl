# ---------------------------------------------------------------
# hold_timing.tcl  laypnr timing options of routed hold repair
# ---------------------------------------------------------------

# Gates that carry one signal on two inputs switch faster when both inputs
# move together. laypnr times them so by default, sign-off's timer does not,
# and the routed stages turn it off for setup. Hold repair keeps it on, since
# flat timing at FF missed hold by 5.4 ps on AOI222 gates with two inputs on
# the AXI write data, which sign-off read as met by 5.9 ps.
set_joint_inputs 1
