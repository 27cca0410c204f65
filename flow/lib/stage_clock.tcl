# ---------------------------------------------------------------
# stage_clock.tcl  Clock tree stage of a level
# ---------------------------------------------------------------

source flow/lib/read_design.tcl
source flow/lib/reports.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/$::env(LEVEL)/clock.tcl

read_corner_libraries
read_db $::env(LEVEL_DIR)/2_place.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# A buffer behind every input, since sign-off wants no port to drive logic
# directly
buffer_ports -inputs

# One tree for registers and macros
# The macros' clock pins stay on the clock, so the tree balances them with
# the registers, each on a leaf buffer of its own.
set clock_tree_options {}
tool_hook clock_tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$clock_tree_options
detailed_placement

# Port budgets from the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Steps of the level's own on the built tree
if {[info procs after_clock_tree] ne ""} { after_clock_tree }
report_corners 3_clock_tree

# Setup and hold at both corners
repair_design_step
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Reports and database
report_stage 3_clock
report_corners 3_clock

# Hold in the level's other modes, once the functional figures are out
if {[info procs repair_other_modes] ne ""} { repair_other_modes -placement }
write_db $::env(LEVEL_DIR)/3_clock.odb
write_def $::env(LEVEL_DIR)/3_clock.def
