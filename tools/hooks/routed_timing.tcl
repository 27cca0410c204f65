# ---------------------------------------------------------------
# routed_timing.tcl  laypnr timing options on extracted wires
# ---------------------------------------------------------------

# laypnr times the inputs of a gate that carry one signal as switching
# together, where sign-off's timer takes them one at a time. Left on, it
# read the alert_ready paths at the top 5 ps slower than sign-off.
set_joint_inputs 0
