# ---------------------------------------------------------------
# eco_edit.tcl  Netlist edits and routing of a functional ECO
# ---------------------------------------------------------------

# is_repeater and clock_root come from scan_trace.tcl, which must be
# sourced first.

# ---------------------------------------------------------------
# Queries
# ---------------------------------------------------------------
# Instance names in the database escape their brackets. Patterns match the
# names as the netlist writes them.
proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

proc find_instances {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [plain_name $inst]]} { lappend found $inst }
    }
    return $found
}

proc find_instance {pattern} {
    set found [find_instances $pattern]
    if {[llength $found] != 1} { error "ECO: [llength $found] instances match $pattern, not one" }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} { error "ECO: [plain_name $inst]/$pin is not connected" }
    return [$term getNet]
}

proc pin_key {term} {
    return "[plain_name [$term getInst]]/[[$term getMTerm] getName]"
}

proc driver_term {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    return NULL
}

proc input_terms {net} {
    set terms {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} { lappend terms $term }
    }
    return $terms
}

proc output_terms {inst} {
    set terms {}
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} { lappend terms $term }
    }
    return $terms
}

# Flops, clock gates, latches and blocks end a cone of logic
proc ends_cone {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL"}
}

proc is_buffer {inst} {
    expr {[is_repeater $inst] && ![string match *INV* [[$inst getMaster] getName]]}
}

proc term_point {term} {
    lassign [$term getAvgXY] found x y
    if {!$found} {
        lassign [[$term getInst] getLocation] x y
    }
    return [list $x $y]
}

proc distance {first second} {
    expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nets of a repeater tree below a net, each with the count of inversions
# from the top, modulo 2
proc tree_nets {net {parity 0}} {
    set found [list [list $net $parity]]
    foreach term [input_terms $net] {
        set inst [$term getInst]
        if {![is_repeater $inst]} continue
        set out [[$inst findITerm Y] getNet]
        if {$out eq "NULL"} continue
        set flip [string match *INV* [[$inst getMaster] getName]]
        lappend found {*}[tree_nets $out [expr {$parity ^ $flip}]]
    }
    return $found
}

# Net of a tree, of the given polarity, whose driver stands nearest a point
proc nearest_tree_net {top parity point} {
    set best ""
    foreach entry [tree_nets $top] {
        lassign $entry net net_parity
        if {$net_parity != $parity} continue
        set gap [distance [term_point [driver_term $net]] $point]
        if {$best eq "" || $gap < $best_gap} {
            set best $net
            set best_gap $gap
        }
    }
    return $best
}

# ---------------------------------------------------------------
# Edits
# ---------------------------------------------------------------
# Every new cell and every changed connection is listed, for the report.
set ::eco_cells {}
set ::eco_edits {}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} { error "ECO: net $name exists" }
    return $net
}

# The kit's banned cells never go in. The flow's own bars keep synthesis and
# repair off the scan flops and clock gates that it places itself, so they
# do not apply to a new scan flop.
proc new_cell {master_name name location} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "ECO: no master $master_name" }
    foreach pattern $::banned {
        if {[string match $pattern $master_name]} { error "ECO: $master_name is banned" }
    }
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    if {$inst eq "NULL"} { error "ECO: instance $name exists" }
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    lappend ::eco_cells $inst
    return $inst
}

proc connect {inst pin net} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} { error "ECO: [[$inst getMaster] getName] has no pin $pin" }
    $term connect $net
}

proc reconnect {term net} {
    set old [$term getNet]
    $term disconnect
    $term connect $net
    if {[$term getInst] ni $::eco_cells} { lappend ::eco_edits [list [pin_key $term] [$old getName] [$net getName]] }
}

# Copy of a gate with the same inputs, driving a new net
proc copy_cell {inst name} {
    set copy [new_cell [[$inst getMaster] getName] $name [$inst getLocation]]
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set pin [[$term getMTerm] getName]
        if {[$term isOutputSignal]} {
            connect $copy $pin [new_net ${name}_$pin]
        } else {
            connect $copy $pin $net
        }
    }
    return $copy
}

# ---------------------------------------------------------------
# Placement of new cells
# ---------------------------------------------------------------
# Each new cell goes to the mean of the pins that it connects to: the driver
# of each input and the loads of its output. Clock pins are left out. A few
# rounds let chains of new cells settle between their fixed ends.
proc place_new_cells {cells rounds} {
    for {set round 0} {$round < $rounds} {incr round} {
        foreach inst $cells {
            set points {}
            foreach term [$inst getITerms] {
                set net [$term getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                if {[[$term getMTerm] getName] eq "CLK"} continue
                if {[$term isOutputSignal]} {
                    foreach load [input_terms $net] { lappend points [term_point $load] }
                } else {
                    set driver [driver_term $net]
                    if {$driver ne "NULL"} { lappend points [term_point $driver] }
                }
            }
            if {$points eq ""} continue
            set x 0.0
            set y 0.0
            foreach point $points {
                set x [expr {$x + [lindex $point 0]}]
                set y [expr {$y + [lindex $point 1]}]
            }
            set master [$inst getMaster]
            $inst setLocation [expr {round($x / [llength $points] - [$master getWidth] / 2.0)}] \
                              [expr {round($y / [llength $points] - [$master getHeight] / 2.0)}]
        }
    }
}

# ---------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------
# Scan inputs and scan output ports behind a net, through buffers and
# inverters
proc scan_loads {net} {
    set found {}
    foreach term [input_terms $net] {
        set inst [$term getInst]
        if {[is_repeater $inst]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} { lappend found {*}[scan_loads $out] }
        } elseif {[[$term getMTerm] getName] eq "SI"} {
            lappend found [list pin $term]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found [list port $bterm] }
    }
    return $found
}

# Chains of the level from their scan input ports, as the netlist holds
# them. Scan inputs that lead straight into a block belong to its chains.
proc scan_chains {} {
    set chains [dict create]
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} continue
        set members {}
        set visited [dict create]
        set net [$bterm getNet]
        while {1} {
            set next [scan_loads $net]
            if {$next eq "" && $members eq ""} break
            if {[llength $next] != 1} { error "Scan: chain $index has [llength $next] scan loads on [$net getName]" }
            lassign [lindex $next 0] kind term
            if {$kind eq "port"} {
                if {[$term getName] ne "scan_out\[$index\]"} { error "Scan: chain $index ends at [$term getName]" }
                break
            }
            set inst [$term getInst]
            if {[dict exists $visited [$inst getName]]} { error "Scan: chain $index meets [plain_name $inst] twice" }
            dict set visited [$inst getName] 1
            lappend members $inst
            set net [pin_net $inst QN]
        }
        if {$members ne ""} { dict set chains $index $members }
    }
    return $chains
}

proc report_scan_chains {chains} {
    foreach index [lsort -integer [dict keys $chains]] {
        set members [dict get $chains $index]
        puts "Scan: chain $index on [clock_root [[lindex $members 0] findITerm CLK]], [llength $members] flops"
    }
}

# ---------------------------------------------------------------
# Cell and net records
# ---------------------------------------------------------------
# Master, location and orientation of every cell, and the pins of every
# signal net
proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}

proc net_states {} {
    set states [dict create]
    foreach net [[ord::get_db_block] getNets] {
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
    set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set file [open $::eco_dir/masters_$phase.tsv w]
    puts $file "instance\tmaster\tx\ty\torientation"
    dict for {name state} $::tables($phase) {
        lassign $state master x y orient
        puts $file [format "%s\t%s\t%.3f\t%.3f\t%s" $name $master [expr {$x / $units}] [expr {$y / $units}] $orient]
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
# Extraction and slack
# ---------------------------------------------------------------
# The flow's extraction, as sign-off's, from a DEF of the design as it
# stands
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
# free site on each side, as in the kit update ECO, where grown cells that
# abutted their locked neighbours left end-of-line faults on M2.
proc legalise {cells} {
    set padded {}
    foreach inst [[ord::get_db_block] getInsts] {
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
    foreach inst [[ord::get_db_block] getInsts] {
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

# A pin changed when its cell is new or moved, or took a master of another
# width or with another shape for the pin.
proc pin_changed {term cells} {
    set inst [$term getInst]
    if {![dict exists $cells [$inst getName]]} { return 1 }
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
proc route_changes {cells nets report layers} {
    set block [ord::get_db_block]
    set rerouted {}
    dict for {name pins} [net_states] {
        set changed [expr {![dict exists $nets $name] || [dict get $nets $name] ne $pins}]
        set net [$block findNet $name]
        foreach term [$net getITerms] {
            if {$changed} break
            set changed [pin_changed $term $cells]
        }
        if {!$changed} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        lappend rerouted $name
    }
    puts "ECO: [llength $rerouted] nets routed again: [lrange $rerouted 0 59]"
    global_route -end_incremental -verbose

    # The router can stop on pins without access on nets that were not
    # touched (DRT-1231). Their wires are destroyed too, and the route runs
    # once more.
    lassign $layers bottom top
    set command [list detailed_route -output_drc $report -bottom_routing_layer $bottom \
                     -top_routing_layer $top -verbose 1]
    if {[catch $command message]} {
        if {![string match *DRT-1231* $message]} { error $message }
        foreach {- pin} [regexp -all -inline {(\S+/\S+)} $message] {
            set term [$block findITerm $pin]
            if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
            set wire [[$term getNet] getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
        eval $command
    }
    return $rerouted
}
