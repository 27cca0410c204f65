# ---------------------------------------------------------------
# stage_place.tcl  Placement stage of a level
# ---------------------------------------------------------------

source flow/lib/read_design.tcl
source flow/lib/floorplan_helpers.tcl
source flow/lib/reports.tcl
source flow/lib/scan_trace.tcl
source flow/$::env(LEVEL)/setup.tcl

read_stage $::env(LEVEL_DIR)/1_floorplan.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# First global placement, then the chains by location and a second pass
source flow/lib/global_place.tcl
source flow/lib/scan_stitch.tcl
global_placement -density $place_density -timing_driven -routability_driven -incremental
source flow/lib/detail_place.tcl

# Reports and database
report_stage 2_place
write_db $::env(LEVEL_DIR)/2_place.odb
write_def $::env(LEVEL_DIR)/2_place.def
write_verilog $::env(LEVEL_DIR)/2_place.v
source flow/lib/congestion.tcl
