# ---------------------------------------------------------------
# stage_abstract.tcl  Abstract LEF of a hardened level
# ---------------------------------------------------------------
# Pins as placed and the supply pins of the grid, with every routing layer
# in use blocked over the whole block.

source flow/lib/read_design.tcl

read_libraries
read_db $::env(LEVEL_DIR)/final.odb
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(LEVEL).lef
