# ---------------------------------------------------------------
# extraction.tcl  Parasitics of a routed level from its DEF
# ---------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF_FILE)

# Resistance of one cut, in ohms. Neither the technology LEF nor the
# extraction rules give one, and without it every via would be a short.
set cut_resistance {
    V1 17.2   V2 17.2   V3 17.2
    V4 11.8   V5 11.8
    V6 8.2    V7 8.2
    V8 6.3    V9 6.3
}
dict for {layer ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# The kit's rules hold one model, which serves every corner. A run may
# name other rules (the late kit release's).
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
if {[info exists ::env(EXTRACTION_RULES)]} { set rules $::env(EXTRACTION_RULES) }
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $rules
write_spef $::env(SPEF_FILE)
