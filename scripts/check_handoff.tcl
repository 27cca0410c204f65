# ---------------------------------------------------------------
# check_handoff.tcl  Read-back of a level's hand-off folder
# ---------------------------------------------------------------
# Prints one PASS or FAIL line for each item, and exits 1 after any FAIL.

source flow/lib/read_design.tcl

set level    $::env(LEVEL)
set folder   $::env(HANDOFF_FOLDER)
set corners  {slow typical fast}
set modes    {func shift}
set failures 0

proc verdict {condition text} {
    set ok [uplevel 1 [list expr $condition]]
    puts "[expr {$ok ? "PASS" : "FAIL"}] $text"
    if {!$ok} { incr ::failures }
}

proc finish {} {
    puts "check_handoff $::folder: [expr {$::failures ? "FAIL, $::failures items" : "PASS"}]"
    exit [expr {$::failures > 0}]
}

# ---------------------------------------------------------------
# Files
# ---------------------------------------------------------------
set names [list $level.gds $level.lef $level.v README]
foreach corner $corners { lappend names ${level}_$corner.lib ${level}_$corner.spef }
foreach mode $modes { lappend names $level.$mode.sdc }
set empty {}
foreach name $names {
    if {![file isfile $folder/$name] || [file size $folder/$name] == 0} { lappend empty $name }
}
set present [expr {[llength $names] - [llength $empty]}]
verdict {[llength $empty] == 0} "files: $present of [llength $names] present and not empty $empty"
if {[llength $empty]} finish

# ---------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------
read_lef $::env(TECH_LEF)
foreach lef $::env(LEF_FILES) { read_lef $lef }
read_lef $folder/$level.lef
set master [[ord::get_db] findMaster $level]
set lef_pins {}
set supply_pins {}
foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        lappend supply_pins [$term getName]
    } else {
        lappend lef_pins [$term getName]
    }
}
set lef_pins [lsort $lef_pins]
set width  [expr {double([$master getWidth]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
set height [expr {double([$master getHeight]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
verdict {[llength $lef_pins] > 0 && [lsort $supply_pins] eq {VDD VSS}} \
    "lef: $width x $height um, [llength $lef_pins] signal pins, supply pins [lsort $supply_pins]"

# ---------------------------------------------------------------
# Timing models
# ---------------------------------------------------------------
# Each corner's model beside the kit's libraries of that corner, with the
# same pins as the abstract
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(LIB_FILES_$corner) { read_liberty -corner $corner $lib }
    read_liberty -corner $corner $folder/${level}_$corner.lib
    set cell [get_lib_cells -quiet ${level}_$corner/$level]
    set lib_pins {}
    if {[llength $cell] == 1} {
        set lib_pins [lsort [lmap pin [get_lib_pins -of_objects $cell] { get_name $pin }]]
    }
    verdict {[llength $cell] == 1 && $lib_pins eq $lef_pins} \
        "liberty $corner: ${level}_$corner/$level, [llength $lib_pins] pins, the abstract's [llength $lef_pins]"
}

# ---------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------
read_verilog $folder/$level.v
link_design $level
set ports [lsort [lmap port [get_ports *] { get_name $port }]]
verdict {$ports eq $lef_pins} \
    "netlist: [llength [get_cells *]] instances, [llength $ports] ports, the abstract's [llength $lef_pins]"

# ---------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------
# The flow's reader counts object queries that match nothing.
foreach mode $modes {
    set ::env(SDC_FILE) $folder/$level.$mode.sdc
    read_constraints
    verdict {[llength $::unmatched_constraints] == 0} \
        "constraints $mode: [llength [all_clocks]] clocks, [llength $::unmatched_constraints] unmatched queries"
    foreach query [lrange $::unmatched_constraints 0 9] { puts "    $query" }
}

# ---------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------
# A driver without a load may have no net in the extraction, so only loaded
# drivers count.
foreach corner $corners {
    read_spef -corner $corner $folder/${level}_$corner.spef
}
report_parasitic_annotation -report_unannotated > $::env(ANNOTATION_REPORT)
set report [open $::env(ANNOTATION_REPORT)]
set section ""
set missing {}
set unloaded 0
foreach line [split [read $report] "\n"] {
    if {[regexp {^Found \d+ unannotated} $line]} { set section unannotated; continue }
    if {[regexp {^Found \d+ partially} $line]} { set section partial; continue }
    if {![regexp {^\s+(\S.*)$} $line -> name] || $section eq ""} continue
    set driver [get_pins -quiet $name]
    if {![llength $driver]} { set driver [get_ports -quiet $name] }
    if {[llength $driver] == 1} {
        set net [get_nets -quiet -of_objects $driver]
        if {![llength $net] || [llength [get_pins -quiet -of_objects $net]] +
                [llength [get_ports -quiet -of_objects $net]] < 2} {
            incr unloaded
            continue
        }
    }
    lappend missing "$section $name"
}
close $report
verdict {[llength $missing] == 0} \
    "parasitics: [llength $corners] corners, [llength $missing] loaded drivers short, $unloaded unloaded"
foreach entry [lrange $missing 0 9] { puts "    $entry" }

finish
