# ---------------------------------------------------------------
# stage_route.tcl  Detailed routing stage of a level
# ---------------------------------------------------------------

source flow/lib/read_design.tcl
source flow/lib/reports.tcl
source flow/lib/parasitics.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/$::env(LEVEL)/clock.tcl

read_built_stage $::env(LEVEL_DIR)/4_global_route.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer

# Wires on the global routes
detailed_route -output_drc $::env(LEVEL_DIR)/reports/5_route_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# Antennas
# The kit's technology LEF has no antenna rules, so this finds nothing; it
# runs so that a kit with rules is checked.
check_antennas -report_file $::env(LEVEL_DIR)/reports/5_route_antenna.rpt

# Database, and the DEF that extraction reads
write_db $::env(LEVEL_DIR)/5_route.odb
write_def $::env(LEVEL_DIR)/5_route.def

# Reports on extracted wires
extract_routed_parasitics 5_route
report_stage 5_route
report_corners 5_route
