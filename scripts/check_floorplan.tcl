# ---------------------------------------------------------------
# check_floorplan.tcl  Floorplan and scan targets of a placed level
# ---------------------------------------------------------------
# Reads DB_FILE of LEVEL and prints one PASS or FAIL line for each target,
# with the figures behind it. Any FAIL ends the run with exit 1.

source flow/lib/floorplan_helpers.tcl
source flow/lib/scan_trace.tcl
source flow/$::env(LEVEL)/setup.tcl

# Targets of the specification, by level
set targets [dict create \
    rce_partition {utilization 46.0 chains 8 chain_limit 500 layers {M2 M6} supply_layer M6
                   pin_sides {hit_* south * north} inner_side east
                   facing {* centre}}]
if {![dict exists $targets $::env(LEVEL)]} { error "check_floorplan: no targets for $::env(LEVEL)" }
set target [dict get $targets $::env(LEVEL)]
set channel_limit 10.0
set utilization_band 1.0

read_db $::env(DB_FILE)
set block [ord::get_db_block]
set failures 0

proc verdict {name problems figures} {
    upvar failures failures
    if {[llength $problems] == 0} {
        puts "PASS $name: $figures"
    } else {
        puts "FAIL $name: $figures"
        foreach problem [lrange $problems 0 19] { puts "    $problem" }
        if {[llength $problems] > 20} { puts "    and [expr {[llength $problems] - 20}] more" }
        incr failures
    }
}

proc area_of {inst} {
    set master [$inst getMaster]
    expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

lassign [core_box] core_left core_bottom core_right core_top
set die [$block getDieArea]
set die_box [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst } else { lappend cells $inst }
}

# ---------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------
# Cells, taps and macros over the core. Before routing the figure at the end
# is projected with the growth that the flow allows for.
set used 0.0
set standard 0.0
foreach inst [$block getInsts] {
    set area [area_of $inst]
    set used [expr {$used + $area}]
    if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
        set standard [expr {$standard + $area}]
    }
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set measured [expr {100.0 * $used / $core_area}]
set routed [expr {[info exists ::env(ROUTED)] && $::env(ROUTED)}]
set projected [expr {$routed ? $measured : 100.0 * ($used + $standard * $route_growth) / $core_area}]
set goal [dict get $target utilization]
set problems {}
if {$goal > 0 && abs($projected - $goal) > $utilization_band} {
    lappend problems [format "%.2f%% at the end against %.1f%% +- %.1f" $projected $goal $utilization_band]
}
verdict utilization $problems [format "%.2f%% now, %.2f%% at the end of routing%s, core %.2f x %.2f um" \
    $measured $projected [expr {$routed ? "" : " (projected)"}] \
    [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}]]

# ---------------------------------------------------------------
# Channels between partitions
# ---------------------------------------------------------------
set partitions [lsort -real -index 0 [lmap inst $macros {
    if {[[$inst getMaster] getName] ne "rce_partition"} continue
    list [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] xMax]] [$inst getName]
}]]
set problems {}
set widths {}
for {set i 1} {$i < [llength $partitions]} {incr i} {
    set width [expr {[lindex $partitions $i 0] - [lindex $partitions $i-1 1]}]
    lappend widths [format %.2f $width]
    if {$width > $channel_limit} {
        lappend problems "[lindex $partitions $i-1 2] to [lindex $partitions $i 2]: $width um"
    }
}
verdict channels $problems [expr {[llength $partitions] ? "widths $widths um" : "no partition at this level"}]

# ---------------------------------------------------------------
# Keep-outs around macros
# ---------------------------------------------------------------
set problems {}
foreach macro $macros {
    set box [$macro getBBox]
    set left [expr {[microns [$box xMin]] - $macro_halo}]
    set right [expr {[microns [$box xMax]] + $macro_halo}]
    set bottom [expr {[microns [$box yMin]] - $macro_halo}]
    set top [expr {[microns [$box yMax]] + $macro_halo}]
    foreach inst $cells {
        set cell [$inst getBBox]
        if {[microns [$cell xMax]] > $left && [microns [$cell xMin]] < $right &&
            [microns [$cell yMax]] > $bottom && [microns [$cell yMin]] < $top} {
            lappend problems "[$inst getName] within $macro_halo um of [$macro getName]"
        }
    }
}
verdict keep_outs $problems "$macro_halo um around [llength $macros] macros"

# ---------------------------------------------------------------
# Pin sides
# ---------------------------------------------------------------
# Each port lies on the edge that its first matching pattern names, in the
# half of that edge on the inner side where one is given.
set problems {}
set inner [dict get $target inner_side]
set die_centre_x [expr {([lindex $die_box 0] + [lindex $die_box 2]) / 2}]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    foreach {pattern side} [dict get $target pin_sides] {
        if {[string match $pattern $name]} break
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        lappend problems "$name has no pin"
        continue
    }
    set box [[lindex $pins 0] getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set edges {}
    if {abs($y - [lindex $die_box 3]) < 1.0} { lappend edges north }
    if {abs($y - [lindex $die_box 1]) < 1.0} { lappend edges south }
    if {abs($x - [lindex $die_box 0]) < 1.0} { lappend edges west }
    if {abs($x - [lindex $die_box 2]) < 1.0} { lappend edges east }
    if {$side ni $edges} {
        lappend problems "$name on [expr {[llength $edges] ? $edges : {no edge}}], not $side"
    } elseif {$inner eq "east" && $x < $die_centre_x} {
        lappend problems "$name in the outer half of the $side edge"
    }
}
verdict pin_sides $problems "[llength [$block getBTerms]] ports"

# ---------------------------------------------------------------
# Macro orientation
# ---------------------------------------------------------------
# The pin edge of every macro faces the core's centre, or the edge that its
# master's first matching pattern names.
set problems {}
set centre_x [expr {($core_left + $core_right) / 2}]
set centre_y [expr {($core_bottom + $core_top) / 2}]
set orientations {}
foreach macro $macros {
    set box [$macro getBBox]
    set macro_x [expr {[microns [$box xMin]] / 2 + [microns [$box xMax]] / 2}]
    set macro_y [expr {[microns [$box yMin]] / 2 + [microns [$box yMax]] / 2}]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        set sum_x [expr {$sum_x + [microns [$pin xMin]] / 2 + [microns [$pin xMax]] / 2 - $macro_x}]
        set sum_y [expr {$sum_y + [microns [$pin yMin]] / 2 + [microns [$pin yMax]] / 2 - $macro_y}]
        incr count
    }
    set pin_x [expr {$sum_x / $count}]
    set pin_y [expr {$sum_y / $count}]
    if {abs($pin_x) >= abs($pin_y)} {
        set normal [list [expr {$pin_x > 0 ? 1 : -1}] 0]
        set edge [expr {$pin_x > 0 ? "east" : "west"}]
    } else {
        set normal [list 0 [expr {$pin_y > 0 ? 1 : -1}]]
        set edge [expr {$pin_y > 0 ? "north" : "south"}]
    }
    dict incr orientations "[$macro getOrient]:$edge"
    foreach {pattern wanted} [dict get $target facing] {
        if {[string match $pattern [[$macro getMaster] getName]]} break
    }
    if {$wanted eq "centre"} {
        set facing [expr {[lindex $normal 0] * ($centre_x - $macro_x) + [lindex $normal 1] * ($centre_y - $macro_y)}]
        if {$facing <= 0} { lappend problems "[$macro getName] ([$macro getOrient]) has its pins on the $edge edge, away from the core centre" }
    } elseif {$edge ne $wanted} {
        lappend problems "[$macro getName] ([$macro getOrient]) has its pins on the $edge edge, not $wanted"
    }
}
verdict macro_orientation $problems "pin edges [dict keys $orientations]"

# ---------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------
# Each chain runs from scan_in[i] through scan flops to scan_out[i], behind
# buffers and inverters, on one clock, and holds no more than the limit.
set problems {}
set scan_flops {}
foreach inst $cells {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} { dict set scan_flops [$inst getName] 0 }
}
set lengths {}
set chain_count 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        lappend problems "scan_in\[$index\] drives nothing"
        continue
    }
    incr chain_count
    set length 0
    set clocks {}
    set ends {}
    while 1 {
        set loads [loads_through_repeaters $net]
        set next {}
        set ports {}
        foreach load $loads {
            if {[string match *dbBTerm* $load]} {
                lappend ports [$load getName]
            } elseif {[[$load getMTerm] getName] eq "SI"} {
                lappend next $load
            }
        }
        if {[llength $next] == 0} {
            set ends $ports
            break
        }
        if {[llength $next] > 1} {
            lappend problems "chain $index forks at [[[lindex $next 0] getInst] getName]"
            break
        }
        set flop [[lindex $next 0] getInst]
        if {[dict get $scan_flops [$flop getName]]} {
            lappend problems "chain $index meets [$flop getName] twice"
            break
        }
        dict set scan_flops [$flop getName] 1
        dict set clocks [clock_root [$flop findITerm CLK]] 1
        incr length
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} break
    }
    lappend lengths $length
    if {"scan_out\[$index\]" ni $ends} { lappend problems "chain $index ends at [expr {[llength $ends] ? $ends : {nothing}}]" }
    if {$length > [dict get $target chain_limit]} { lappend problems "chain $index holds $length flops" }
    if {[dict size $clocks] != 1} { lappend problems "chain $index runs on clocks [dict keys $clocks]" }
}
if {$chain_count != [dict get $target chains]} {
    lappend problems "$chain_count chains, not [dict get $target chains]"
}
set loose [lsearch -all -inline -exact -index 1 [lmap {name seen} $scan_flops { list $name $seen }] 0]
if {[llength $loose]} { lappend problems "[llength $loose] scan flops on no chain, such as [lindex $loose 0 0]" }
foreach inst $cells {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SE] getNet]
    set driver ""
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { set driver [[lindex [$net getBTerms] 0] getName]; break }
        set source NULL
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set source [$iterm getInst] } }
        if {$source eq "NULL" || ![is_repeater $source]} break
        set net [[$source findITerm A] getNet]
    }
    if {$driver ne $scan_enable_port} { lappend problems "clock gate [$inst getName] takes SE from [expr {$driver eq {} ? {logic} : $driver}]" }
}
verdict scan_chains $problems "$chain_count chains of $lengths flops, limit [dict get $target chain_limit]"

# ---------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------
# The flow's signal layers, the signal pins and the supply pins.
set problems {}
lassign [dict get $target layers] lowest highest
set tech [ord::get_db_tech]
set lowest_level [[$tech findLayer $lowest] getRoutingLevel]
set highest_level [[$tech findLayer $highest] getRoutingLevel]
lassign [split $signal_layers -] flow_lowest flow_highest
if {$flow_lowest ne $lowest || $flow_highest ne $highest} {
    lappend problems "the flow routes signals on $signal_layers, not $lowest-$highest"
}
set supply_layers {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {[$bterm getSigType] in {POWER GROUND}} {
                dict set supply_layers [$layer getName] 1
            } elseif {[$layer getRoutingLevel] < $lowest_level || [$layer getRoutingLevel] > $highest_level} {
                lappend problems "[$bterm getName] has a pin on [$layer getName]"
            }
        }
    }
}
if {[dict keys $supply_layers] ne [list [dict get $target supply_layer]]} {
    lappend problems "supply pins on [dict keys $supply_layers], not [dict get $target supply_layer]"
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $highest_level &&
                [$net getSigType] ni {POWER GROUND}} {
                lappend problems "[$net getName] has a wire on [$layer getName]"
            }
        }
    }
}
verdict routing_layers $problems "signals $signal_layers, supply pins on [dict keys $supply_layers]"

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
