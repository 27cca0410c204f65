# ---------------------------------------------------------------
# estimates.tcl  laypnr wire estimates from the extraction rules
# ---------------------------------------------------------------

# laypnr's estimates follow set_wire_rc and set_layer_rc alone unless the
# extraction rules are named. -flow keeps them in force over the platform's
# setRC.tcl.
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules
