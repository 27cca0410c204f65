# ---------------------------------------------------------------
# kit_eco.tcl  laypnr options of the kit update ECO
# ---------------------------------------------------------------

# laypnr's repair moves unchanged cells, places a crowded die again and
# rebuilds cones of logic unless told not to. On a routed database every
# moved cell costs its nets' wires, and rebuilt logic no longer matches the
# frozen netlist cell for cell.
lappend eco_setup_options -skip_cell_moves -skip_placing_again -skip_remap

# laypnr's hold repair also pads endpoints that meet the margin narrowly,
# a thousand buffers on the partition. Only the ends that miss get buffers.
lappend eco_hold_options -skip_cell_moves -skip_placing_again -hold_missed_only

# A level whose estimates follow extraction takes them from the scaled rules.
if {[info exists estimates_as_extracted] && $estimates_as_extracted} {
    set_extraction_rules_file -flow $::env(KIT_UPDATE_DIR)/rcx_scaled.rules
}
