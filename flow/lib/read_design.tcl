# ---------------------------------------------------------------
# read_design.tcl  Libraries, design and constraints of a level
# ---------------------------------------------------------------

proc read_libraries {} {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(LEF_FILES) { read_lef $lef }
    foreach lib $::env(LIB_FILES) { read_liberty $lib }
}

# Object queries that match nothing are counted while the constraints are
# read, so that the checks can fail on them.
set ::unmatched_constraints {}

proc count_unmatched {command arguments result} {
    if {[llength $result] == 0 && "-quiet" ni $arguments} {
        lappend ::unmatched_constraints "$command $arguments"
    }
}

proc read_constraints {} {
    set ::unmatched_constraints {}
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        rename ::$command ::plain_$command
        proc ::$command {args} [string map [list COMMAND $command] {
            set result [::plain_COMMAND {*}$args]
            count_unmatched COMMAND $args $result
            return $result
        }]
    }
    read_sdc $::env(SDC_FILE)
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        rename ::$command {}
        rename ::plain_$command ::$command
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
}

proc read_stage {db_file} {
    read_libraries
    read_db $db_file
    read_constraints
}
