# ---------------------------------------------------------------
# stage_floorplan.tcl  Floorplan stage of a level
# ---------------------------------------------------------------

source flow/lib/read_design.tcl
source flow/lib/floorplan_helpers.tcl
source flow/lib/pins.tcl
source flow/lib/reports.tcl
source flow/$::env(LEVEL)/setup.tcl

# Design
read_libraries
read_verilog $::env(LEVEL_DIR)/synth/$::env(LEVEL).v
link_design $::env(LEVEL)
read_constraints

# Outline, macros, pins, taps and grid
source flow/$::env(LEVEL)/floorplan.tcl
source flow/lib/tapcells.tcl
if {[file exists flow/$::env(LEVEL)/grid.tcl]} {
    source flow/$::env(LEVEL)/grid.tcl
} else {
    source flow/lib/grid.tcl
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# Scan flops
source flow/lib/scan_swap.tcl

# Reports and database
report_stage 1_floorplan
write_db $::env(LEVEL_DIR)/1_floorplan.odb
write_def $::env(LEVEL_DIR)/1_floorplan.def
