# ---------------------------------------------------------------
# parasitics.tcl  Extraction and reading of routed parasitics
# ---------------------------------------------------------------

# The extraction tool reads the stage's DEF as sign-off does. The layout
# tool's own extraction gave signal nets 6 to 10% more capacitance and the
# clock trunks up to 19% less, which moved slack by up to 26 ps.
proc extract_routed_parasitics {stage} {
    set spef $::env(LEVEL_DIR)/$stage.spef
    set log $::env(LEVEL_DIR)/$stage.extraction.log
    file delete $spef
    set failed [catch {
        exec -ignorestderr env DEF_FILE=$::env(LEVEL_DIR)/$stage.def SPEF_FILE=$spef \
            {*}$::env(EXTRACTION_COMMAND) -threads $::env(THREADS) -log $log flow/lib/extraction.tcl > /dev/null
    } message]
    if {$failed || ![file exists $spef]} { error "extraction of $stage failed ($log): $message" }
    read_routed_parasitics $spef
}

# One extraction serves both corners, read for each. The constraints are
# then read again, so that the port budgets count from the extracted clock
# tree rather than from the estimates, and the parasitics once more, since
# a load that the constraints set reaches only parasitics read after it.
proc read_routed_parasitics {spef} {
    foreach corner {slow fast} { read_spef -corner $corner $spef }
    read_constraints
    set_propagated_clock [all_clocks]
    foreach corner {slow fast} { read_spef -corner $corner $spef }
    tool_hook routed_timing
}

# A step on the routed parasitics that times gates with one signal on two
# inputs as switching together, as hold repair needs, and the routed timing
# options again after it
proc with_hold_timing {script} {
    tool_hook hold_timing
    set result [uplevel 1 $script]
    tool_hook routed_timing
    return $result
}
