# ---------------------------------------------------------------
# synth.tcl  Synthesis of one level to ASAP7 cells
# ---------------------------------------------------------------

lassign $argv top out_dir rtl_list sdc_file
set_thread_count $::env(THREADS)

# Libraries, standard cells first for the units
read_liberty -dont_use $::env(DONT_USE) {*}$::env(LIB_FILES)

# Sources
set sources {}
set list_file [open $rtl_list]
foreach line [split [read $list_file] "\n"] {
    if {[string trim $line] ne ""} { lappend sources [string trim $line] }
}
close $list_file
# Hardened blocks stay instances whose body is neither built nor written
set box_options {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
    foreach module $::env(SYNTH_BLACKBOXES) { lappend box_options -blackbox $module }
}
read_rtl -top $top -include $::env(RTL_INCLUDE) {*}$box_options {*}$sources

# Registers stay as written, so that the layout can be checked against the RTL
# register by register.
set_register_policy keep
set_keep_registers

# Constraints
read_sdc -read_dir /opt/signoff $sdc_file

# Build
synthesize -stages $out_dir/stages
report_results
report_cell_usage -flat > $out_dir/cell_usage.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_checks -unconstrained -path_count 5 > $out_dir/unconstrained.rpt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/$top.v
