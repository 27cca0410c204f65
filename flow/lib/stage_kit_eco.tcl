# ---------------------------------------------------------------
# stage_kit_eco.tcl  Kit update ECO on a level's routed database
# ---------------------------------------------------------------

source flow/lib/read_design.tcl
source flow/lib/reports.tcl
source flow/lib/parasitics.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/$::env(LEVEL)/clock.tcl

set kit_dir $::env(KIT_UPDATE_DIR)
set eco_dir $::env(ECO_DIR)

# ---------------------------------------------------------------
# Frozen database
# ---------------------------------------------------------------
read_built_stage $::env(LEVEL_DIR)/final.odb
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# Stage reports go to the ECO's folder, never to the frozen one
set ::env(LEVEL_DIR) $eco_dir
file mkdir $eco_dir/reports

# Scaled layer values, for the estimates of new and changed nets
source $kit_dir/setRC_scaled.tcl
set eco_setup_options {}
set eco_hold_options {}
tool_hook kit_eco

set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Setup and hold keep the level's ECO margins where it has them
set eco_setup_margin [expr {[info exists eco_setup_margin] ? $eco_setup_margin : $setup_margin}]
set eco_hold_margin [expr {[info exists eco_hold_margin] ? $eco_hold_margin : $hold_margin}]

# ---------------------------------------------------------------
# Banned cells
# ---------------------------------------------------------------
# The kit's list and the project's own bars from synthesis
set banned {}
set list_file [open $kit_dir/dont_use.txt]
foreach line [split [read $list_file] "\n"] {
    set line [string trim [lindex [split $line "#"] 0]]
    if {$line ne ""} { lappend banned $line }
}
close $list_file

proc is_banned {name} {
    foreach pattern $::banned {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

set barred [dict create]
foreach pattern [concat $banned $::env(DONT_USE)] {
    foreach cell [get_lib_cells -quiet */$pattern] {
        set_dont_use $cell
        dict set barred [get_property $cell name] 1
    }
}
puts "Kit update: [llength $banned] banned cells, [dict size $barred] library cells barred"

remove_fillers

# ---------------------------------------------------------------
# Cell and net records
# ---------------------------------------------------------------
# Master, location and orientation of every cell, and the pins of every
# signal net
proc cell_states {} {
    set states [dict create]
    foreach inst [$::block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}

proc net_states {} {
    set states [dict create]
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach term [$net getITerms] { lappend pins "[[$term getInst] getName]/[[$term getMTerm] getName]" }
        dict set states [$net getName] [lsort $pins]
    }
    return $states
}

# Phase tables for the list of changed cells. Each holds every cell as it
# stood after its phase.
proc write_table {phase} {
    set file [open $::eco_dir/masters_$phase.tsv w]
    puts $file "instance\tmaster\tx\ty\torientation"
    dict for {name state} $::tables($phase) {
        lassign $state master x y orient
        puts $file [format "%s\t%s\t%.3f\t%.3f\t%s" $name $master [expr {$x / $::units}] [expr {$y / $::units}] $orient]
    }
    close $file
}

proc record_phase {phase} {
    set ::tables($phase) [cell_states]
    write_table $phase
}

# A later round adds its own changes to a phase's table, so that each cell
# keeps the phase that first changed it.
proc add_changes {phase before after} {
    dict for {name state} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $state} { dict set ::tables($phase) $name $state }
    }
    dict for {name state} $before {
        if {![dict exists $after $name]} { dict unset ::tables($phase) $name }
    }
    write_table $phase
}

# ---------------------------------------------------------------
# Scaled extraction
# ---------------------------------------------------------------
# The flow's extraction, as sign-off's, from a DEF of the design as it
# stands, on the scaled rules
set ::env(EXTRACTION_RULES) $kit_dir/rcx_scaled.rules

proc extract_scaled {name} {
    write_def $::eco_dir/$name.def
    extract_routed_parasitics $name
}

proc corner_slacks {} {
    set slacks {}
    foreach corner {slow fast} {
        lappend slacks [corner_slack $corner max] [corner_slack $corner min]
    }
    return $slacks
}

# ---------------------------------------------------------------
# Legalisation and routing of changes
# ---------------------------------------------------------------
# Only new and changed cells move. A cell that grew or was added keeps a
# free site on each side, because grown OAI31 cells that abutted their
# locked neighbours left end-of-line faults on M2 that the router could not
# clear.
proc legalise {cells} {
    set padded {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {![dict exists $cells $name]} {
            lappend padded $inst
            continue
        }
        set old_master [[ord::get_db] findMaster [lindex [dict get $cells $name] 0]]
        if {[dict get $cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
            $inst setPlacementStatus LOCKED
        } elseif {[[$inst getMaster] getWidth] > [$old_master getWidth]} {
            lappend padded $inst
        }
    }
    if {$padded ne ""} { set_placement_padding -instances $padded -left 1 -right 1 }
    detailed_placement
    if {$padded ne ""} { set_placement_padding -instances $padded -left 0 -right 0 }
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }
    check_placement -verbose
}

proc pin_shapes {master pin} {
    set shapes {}
    foreach mpin [[$master findMTerm $pin] getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [lsort $shapes]
}

# A pin changed when its cell moved, or took a master of another width or
# with another shape for the pin.
proc pin_changed {term cells} {
    set inst [$term getInst]
    lassign [dict get $cells [$inst getName]] old_name x y orient
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} { return 1 }
    set master [$inst getMaster]
    if {[$master getName] eq $old_name} { return 0 }
    set old_master [[ord::get_db] findMaster $old_name]
    if {[$master getWidth] != [$old_master getWidth]} { return 1 }
    set pin [[$term getMTerm] getName]
    return [expr {[pin_shapes $master $pin] ne [pin_shapes $old_master $pin]}]
}

# Wires of every net whose pins changed are destroyed, and the global
# routes of the incremental session guide the router.
proc route_changes {cells nets report} {
    set count 0
    dict for {name pins} [net_states] {
        set changed [expr {![dict exists $nets $name] || [dict get $nets $name] ne $pins}]
        set net [$::block findNet $name]
        foreach term [$net getITerms] {
            if {$changed} break
            set changed [pin_changed $term $cells]
        }
        if {!$changed} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr count
    }
    puts "Kit update: $count nets routed again"
    global_route -end_incremental -verbose

    # The router can stop on pins without access on nets that were not
    # touched (DRT-1231). Their wires are destroyed too, and the route runs
    # once more.
    set command [list detailed_route -output_drc $report -bottom_routing_layer $::bottom_layer \
                     -top_routing_layer $::top_layer -verbose 1]
    if {[catch $command message]} {
        if {![string match *DRT-1231* $message]} { error $message }
        foreach {- pin} [regexp -all -inline {(\S+/\S+)} $message] {
            set term [$::block findITerm $pin]
            if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
            set wire [[$term getNet] getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
        eval $command
    }
    return $count
}

# ---------------------------------------------------------------
# Frozen layout on the scaled rules
# ---------------------------------------------------------------
record_phase frozen
set frozen_cells $tables(frozen)
set frozen_nets [net_states]

# One extraction serves before and after the swaps, since these keep every
# wire and connection.
extract_scaled frozen_scaled
report_corners kit_eco_frozen
set slack_frozen [corner_slacks]
global_route -start_incremental

# ---------------------------------------------------------------
# Swaps of banned cells
# ---------------------------------------------------------------
# Family, variant and threshold flavour of a cell name, and its size:
# NOR2xp33_ASAP7_75t_R is NOR2 of size 0.33 in RVT.
proc cell_family {name} {
    if {![regexp {^([A-Z0-9]+?)x(p?[0-9]+(p[0-9]+)?)([a-z]*)(_ASAP7_75t_[A-Z]+)$} $name -> family size - variant flavour]} {
        return {}
    }
    set value [expr {[string index $size 0] eq "p" ? "0.[string range $size 1 end]" : [string map {p .} $size]}]
    return [list $family$variant$flavour $value]
}

proc signal_pins {master} {
    set pins {}
    foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} { lappend pins [$term getName] }
    }
    return [lsort $pins]
}

set sizes [dict create]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set family [cell_family [$master getName]]
        if {$family ne ""} { dict lappend sizes [lindex $family 0] [list [lindex $family 1] $master] }
    }
}

# A banned cell goes to the smallest larger size of its family and flavour
# that is allowed and has the same pins.
proc swap_target {master} {
    lassign [cell_family [$master getName]] family size
    if {$family eq ""} { return {} }
    foreach member [lsort -real -index 0 [dict get $::sizes $family]] {
        lassign $member value candidate
        set name [$candidate getName]
        if {$value <= $size || [dict exists $::barred $name]} continue
        if {[get_lib_cells -quiet */$name] eq ""} continue
        if {[signal_pins $candidate] eq [signal_pins $master]} { return $candidate }
    }
    return {}
}

set targets [dict create]
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![is_banned $name]} continue
    if {![dict exists $targets $name]} { dict set targets $name [swap_target $master] }
    set target [dict get $targets $name]
    if {$target eq ""} { error "Kit update: no allowed size for $name" }
    $inst swapMaster $target
    incr swapped
}
puts "Kit update: $swapped banned instances swapped"
record_phase banned
report_corners kit_eco_swapped

# ---------------------------------------------------------------
# Repairs
# ---------------------------------------------------------------
repair_design_step
record_phase electrical
repair_timing -setup -setup_margin $eco_setup_margin {*}$eco_setup_options
record_phase setup
with_hold_timing { repair_timing -hold -hold_margin $eco_hold_margin {*}$eco_hold_options }
record_phase hold
report_corners kit_eco_repaired

legalise $frozen_cells
record_phase placed

# ---------------------------------------------------------------
# Routing
# ---------------------------------------------------------------
set drc_report $eco_dir/reports/kit_eco_drc.rpt
set rerouted [route_changes $frozen_cells $frozen_nets $drc_report]
extract_scaled routed
report_corners kit_eco_routed

# Rounds on the routed extraction
# Setup lost to the new routes is repaired on extracted wires, and the
# changes are routed again. Each round's changes join the tables of the
# phases that made them.
set eco_rounds 2
for {set round 1} {$round <= $eco_rounds && ([corner_slack slow max] < $eco_setup_margin || [with_hold_timing {corner_slack fast min}] < 0)} {incr round} {
    puts "Kit update: round $round on the routed extraction"
    set round_cells [cell_states]
    set round_nets [net_states]
    global_route -start_incremental
    repair_timing -setup -setup_margin $eco_setup_margin {*}$eco_setup_options
    add_changes setup $round_cells [cell_states]
    with_hold_timing { repair_timing -hold -hold_margin $eco_hold_margin {*}$eco_hold_options }
    add_changes hold $round_cells [cell_states]
    legalise $round_cells
    record_phase placed
    incr rerouted [route_changes $round_cells $round_nets $drc_report]
    extract_scaled routed
    report_corners kit_eco_round$round
}
set antennas [check_antennas -report_file $eco_dir/reports/kit_eco_antenna.rpt]

# ---------------------------------------------------------------
# Fill, database and netlist
# ---------------------------------------------------------------
filler_placement $filler_cells
global_connect
check_placement -verbose

# Database before extraction
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog -remove_cells $filler_cells $eco_dir/final.v

# ---------------------------------------------------------------
# Reports on the scaled extraction
# ---------------------------------------------------------------
extract_scaled final
report_stage kit_eco
report_corners kit_eco

# Changes against the frozen database
set added [dict create]
set resized 0
set moved 0
set left_banned 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {[cell_class $inst] eq "filler"} continue
    if {[is_banned $master_name]} { incr left_banned }
    if {![dict exists $frozen_cells $name]} {
        dict incr added [cell_class $inst]
        continue
    }
    if {[lindex [dict get $tables(banned) $name] 0] ne $master_name} { incr resized }
    if {[lrange [dict get $frozen_cells $name] 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]]} { incr moved }
}
set removed 0
dict for {name state} $frozen_cells {
    if {[$block findInst $name] eq "NULL"} { incr removed }
}
set violations 0
if {[file exists $drc_report]} {
    set file [open $drc_report]
    set violations [regexp -all -line {^violation type} [read $file]]
    close $file
}

set file [open $eco_dir/reports/kit_eco_summary.rpt w]
puts $file "Kit update ECO of $::env(LEVEL)"
puts $file [format "  %-28s %8d" "banned instances swapped" $swapped]
puts $file [format "  %-28s %8d" "banned instances left" $left_banned]
dict for {class count} $added {
    puts $file [format "  %-28s %8d" "added, $class" $count]
}
puts $file [format "  %-28s %8d" "resized by repair" $resized]
puts $file [format "  %-28s %8d" "removed by repair" $removed]
puts $file [format "  %-28s %8d" "moved" $moved]
puts $file [format "  %-28s %8d" "nets routed again" $rerouted]
puts $file [format "  %-28s %8d" "rounds after routing" [expr {$round - 1}]]
puts $file [format "  %-28s %8d" "route violations" $violations]
puts $file [format "  %-28s %8s" "antenna violations" $antennas]
puts $file "\nWorst slack, ps, scaled extraction   setup slow   hold slow   setup fast   hold fast"
puts $file [format "  %-34s %12s %11s %12s %11s" frozen {*}$slack_frozen]
puts $file [format "  %-34s %12s %11s %12s %11s" ECO {*}[corner_slacks]]
close $file
set file [open $eco_dir/reports/kit_eco_summary.rpt]
puts [read $file]
close $file
if {$left_banned > 0} { error "Kit update: $left_banned banned instances left" }
