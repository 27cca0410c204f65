# ---------------------------------------------------------------
# checks.tcl  Stage checks that stop the flow
# ---------------------------------------------------------------
# Unconstrained endpoints, constraints that match nothing, illegal macros and
# open supplies. Each check prints PASS or FAIL with its count.

set failures 0
proc verdict {name problems} {
    upvar failures failures
    if {[llength $problems] == 0} {
        puts "PASS $name"
    } else {
        puts "FAIL $name: [llength $problems]"
        foreach problem [lrange $problems 0 19] { puts "    $problem" }
        incr failures
    }
}

set report_file $::env(LEVEL_DIR)/reports/checks.rpt
sta::redirect_file_begin $report_file

# Unconstrained endpoints
sta::with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock }
verdict constrained_endpoints [lsearch -all -inline -regexp [split $text "\n"] {^\s+\S}]

# Constraints that match nothing
verdict constraint_matches $::unmatched_constraints

# Macros: fixed, inside the core, on the manufacturing grid, not overlapping
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set problems {}
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "$name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend problems "$name is off the manufacturing grid" }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
            [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            lappend problems "$name overlaps $other"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
verdict macro_placement $problems

# Supplies: every supply pin on its net, and each net in one piece
set problems {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} { lappend problems "$net: $message" }
}
verdict supplies $problems

sta::redirect_file_end
set report [open $report_file]
puts [read $report]
close $report
if {$failures} {
    puts "Checks: $failures failed"
    exit 1
}
