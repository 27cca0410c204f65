# ---------------------------------------------------------------
# stage_global_route.tcl  Global routing stage of a level
# ---------------------------------------------------------------

source flow/lib/read_design.tcl
source flow/lib/reports.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/$::env(LEVEL)/clock.tcl

read_built_stage $::env(LEVEL_DIR)/3_clock.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# Routes on the layers' tracks less the detailed router's share. Overflow
# stops the stage.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(LEVEL_DIR)/reports/4_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners 4_global_route_first

# Repairs on the routed estimates, with the routes of the changed nets
# updated at the end
global_route -start_incremental
repair_design_step
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing

# Reports and database
report_stage 4_global_route
report_corners 4_global_route
write_db $::env(LEVEL_DIR)/4_global_route.odb
write_def $::env(LEVEL_DIR)/4_global_route.def
