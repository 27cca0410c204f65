# ---------------------------------------------------------------
# read_design.tcl  Libraries, design and constraints of a level
# ---------------------------------------------------------------

proc read_libraries {} {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(LEF_FILES) { read_lef $lef }
    foreach lib $::env(LIB_FILES) { read_liberty $lib }
}

# Slow and fast corners in one session, for repairs that must hold at both
proc read_corner_libraries {} {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(LEF_FILES) { read_lef $lef }
    define_corners slow fast
    foreach lib $::env(LIB_FILES) { read_liberty -corner slow $lib }
    foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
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

    # Estimates calibrated on extraction, where the level asks for them
    if {[info exists ::estimates_as_extracted] && $::estimates_as_extracted} { tool_hook estimates }
}

proc read_stage {db_file} {
    read_libraries
    read_db $db_file
    read_constraints
}

# A stage behind the clock tree: both corners, and port budgets that count
# from the built tree
proc read_built_stage {db_file} {
    read_corner_libraries
    read_db $db_file
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
}

# Tool-specific settings of a step, kept with the tool's recipes
proc tool_hook {name} {
    if {![info exists ::env(LAYOUT_HOOKS)]} return
    set file $::env(LAYOUT_HOOKS)/$name.tcl
    if {[file exists $file]} { uplevel #0 [list source $file] }
}

# Slew, load and fanout repair, with the tool's own options from its hook
proc repair_design_step {} {
    global repair_design_options
    set repair_design_options {-slew_margin 10 -cap_margin 10}
    tool_hook repair_design
    repair_design {*}$repair_design_options
}
