# ---------------------------------------------------------------
# reports.tcl  Stage reports: cells, area and timing
# ---------------------------------------------------------------

# Class of a cell: macro, tap, flop, clock gate, buffer or logic
proc cell_class {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} { return macro }
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} { return tap }
    if {[$master getType] eq "CORE_SPACER"} { return filler }
    if {[string match ICG* $name]} { return clock_gate }
    if {[regexp {^(DFF|SDF|DHL|DLL)} $name]} { return flop }
    if {[regexp {^(BUF|HB|INV|CKINV)} $name]} { return buffer }
    return logic
}

proc report_cells {} {
    set counts [dict create macro 0 tap 0 flop 0 clock_gate 0 buffer 0 logic 0 filler 0]
    set areas $counts
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set class [cell_class $inst]
        dict incr counts $class
        dict set areas $class [expr {[dict get $areas $class] + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    }
    puts "Cells by class"
    dict for {class count} $counts {
        puts [format "  %-10s %7d %10.1f um2" $class $count [dict get $areas $class]]
    }
    set cells [expr {[dict get $counts flop] + [dict get $counts clock_gate] + [dict get $counts buffer] + [dict get $counts logic]}]
    puts [format "  %-10s %7d" standard $cells]
}

proc report_utilization {} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    }
    puts [format "Utilization: %.1f um2 of %.1f um2, %.2f%% (cells, taps and macros over the core)" \
              $used $core_area [expr {100.0 * $used / $core_area}]]
}

proc report_stage {stage} {
    set file $::env(LEVEL_DIR)/reports/$stage.rpt
    file mkdir [file dirname $file]
    sta::redirect_file_begin $file
    puts "Stage $stage of $::env(LEVEL)"
    report_cells
    report_utilization
    puts "\nSetup, slow corner, with derates and uncertainty"
    report_worst_slack -max -digits 1
    report_wns -digits 1
    report_tns -digits 1
    puts "\nHold"
    report_worst_slack -min -digits 1
    puts "\nWorst paths"
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
    puts "\nConstraint gaps"
    check_setup -verbose
    sta::redirect_file_end
}

# Worst slack of one corner and side, from the timer's own summary
proc corner_slack {corner side} {
    sta::with_output_to_variable text { report_checks -path_delay $side -scenes $corner -format slack_only }
    set worst ""
    foreach line [split $text "\n"] {
        if {[regexp {^\S+\s+(-?[0-9.]+)\s*$} $line -> slack]} {
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
    }
    return $worst
}

# Slack at each corner, and the clock tree's skew and arrivals
proc report_corners {stage} {
    # Figures first, since they are read through redirections of their own
    set summary {}
    foreach corner {slow fast} {
        lappend summary [format "  %-5s setup %8s   hold %8s   mean clock arrival %6.1f" $corner \
            [corner_slack $corner max] [corner_slack $corner min] [mean_clock_arrival $::clock_port $corner]]
    }

    set file $::env(LEVEL_DIR)/reports/$stage.corners.rpt
    sta::redirect_file_begin $file
    puts "Worst slack and clock arrival by corner, ps, at $stage of $::env(LEVEL)"
    puts [join $summary "\n"]
    report_tns -digits 1
    foreach corner {slow fast} {
        puts "\nClock tree, $corner corner"
        report_clock_skew -scenes $corner -digits 1
        report_clock_latency -scenes $corner -digits 1
    }
    foreach corner {fast slow} {
        puts "\nHold, $corner corner"
        report_checks -path_delay min -scenes $corner -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
    }
    sta::redirect_file_end
    set report [open $file]
    puts [read $report]
    close $report
}
