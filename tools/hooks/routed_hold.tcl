# ---------------------------------------------------------------
# routed_hold.tcl  laypnr options of hold repair on routed wires
# ---------------------------------------------------------------

# laypnr's hold repair also pads ends that meet the margin narrowly, and
# would move unchanged cells and their wires. Only the ends that miss get
# buffers, and nothing else moves.
lappend routed_hold_options -hold_missed_only -skip_cell_moves -skip_placing_again
