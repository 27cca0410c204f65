# ---------------------------------------------------------------
# stage_final.tcl  Fill, final database and reports of a level
# ---------------------------------------------------------------

source flow/lib/read_design.tcl
source flow/lib/reports.tcl
source flow/lib/parasitics.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/$::env(LEVEL)/clock.tcl

# The routed database, or the ECO's where the level has one
set routed_stage [expr {[info exists ::env(ROUTED_STAGE)] ? $::env(ROUTED_STAGE) : "5_route"}]
read_built_stage $::env(LEVEL_DIR)/$routed_stage.odb

# Fill every gap in the rows, which sign-off needs for the wells. Plain
# fillers only, since decap cells placed after routing can break spacing to
# the wires.
filler_placement $filler_cells
global_connect
check_placement -verbose

# Database, layout and netlist. Extraction reads the DEF.
write_db $::env(LEVEL_DIR)/final.odb
write_def $::env(LEVEL_DIR)/final.def
write_verilog -remove_cells $filler_cells $::env(LEVEL_DIR)/final.v

# Reports on extracted wires
extract_routed_parasitics final
report_stage final
report_corners final
