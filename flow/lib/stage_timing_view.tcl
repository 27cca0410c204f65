# ---------------------------------------------------------------
# stage_timing_view.tcl  Liberty view of a level at one corner
# ---------------------------------------------------------------
# One corner a session: with several loaded, every view gets the slow
# corner's clock-to-output. The constraints have no driving cell, which
# would otherwise be counted into every arc.

source flow/lib/read_design.tcl

read_libraries
read_db $::env(LEVEL_DIR)/final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $::env(LEVEL_DIR)/final.spef

set view_name $::env(LEVEL)_$::env(VIEW_CORNER)
write_timing_model -library_name $view_name -cell_name $::env(LEVEL) $::env(VIEW_DIR)/$view_name.lib
