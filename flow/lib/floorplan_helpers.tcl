# ---------------------------------------------------------------
# floorplan_helpers.tcl  Queries and placement of macros
# ---------------------------------------------------------------

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Instances whose master matches a pattern, in order of name
proc macros_of {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} { lappend found $inst }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# Width and height of a macro in microns once it is turned
proc macro_size {inst orientation} {
    set master [$inst getMaster]
    set width [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    if {$orientation in {R90 R270 MXR90 MYR90}} { return [list $height $width] }
    list $width $height
}

# Positions near a value along x or y, in database units: the two nearest
# tracks of a layer, or with between set, the two nearest midpoints of tracks
proc track_positions {layer_name axis value {between 0}} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    set lines [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    if {$between} {
        set lines [lmap first [lrange $lines 0 end-1] second [lrange $lines 1 end] { expr {($first + $second) / 2} }]
    }
    set below [lindex $lines 0]
    foreach line $lines {
        if {$line >= $value} { return [list $below $line] }
        set below $line
    }
    list $below $below
}

proc boxes_overlap {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
          [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

# Places a macro with its lower left corner near x y and fixes it there,
# moved by less than a track so that the router can reach its pins. Pins on
# a side edge lie on the tracks of their own layer and between those of the
# layer above, so that they are entered along their layer from outside the
# macro: a via from above lands inside the macro, whose supply bars then break
# the spacing rules. Pins on the top or bottom edge lie on the tracks of both.
proc place_macro_at {inst x y orientation} {
    set block [ord::get_db_block]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact

    set pin ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} { set pin $iterm; break }
    }
    set pin_layer [[lindex [[lindex [[$pin getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set upper [[ord::get_db_tech] findRoutingLayer [expr {[$pin_layer getRoutingLevel] + 1}]]
    set box [$pin getBBox]
    set outline [$inst getBBox]
    set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set side [expr {[$box xMin] == [$outline xMin] || [$box xMax] == [$outline xMax]}]
    if {$side} {
        set x_positions [track_positions [$upper getName] x $center_x 1]
        set y_positions [track_positions [$pin_layer getName] y $center_y]
    } else {
        set x_positions [track_positions [$upper getName] x $center_x]
        set y_positions [track_positions [$pin_layer getName] y $center_y]
    }

    # Nearest shift that keeps the macro in the core and clear of the others
    set core [$block getCoreArea]
    set others {}
    foreach other [$block getInsts] {
        if {$other eq $inst || ![[$other getMaster] isBlock] || [$other getPlacementStatus] ne "FIRM"} continue
        set other_box [$other getBBox]
        lappend others [list [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax]]
    }
    set moves {}
    foreach track_x $x_positions {
        foreach track_y $y_positions {
            set dx [expr {$track_x - $center_x}]
            set dy [expr {$track_y - $center_y}]
            lappend moves [list [expr {abs($dx) + abs($dy)}] $dx $dy]
        }
    }
    foreach move [lsort -integer -index 0 $moves] {
        lassign $move cost dx dy
        set moved [list [expr {[$outline xMin] + $dx}] [expr {[$outline yMin] + $dy}] \
                        [expr {[$outline xMax] + $dx}] [expr {[$outline yMax] + $dy}]]
        if {[lindex $moved 0] < [$core xMin] || [lindex $moved 1] < [$core yMin] ||
            [lindex $moved 2] > [$core xMax] || [lindex $moved 3] > [$core yMax]} continue
        if {1 in [lmap other $others { boxes_overlap $other $moved }]} continue
        lassign [$inst getLocation] left bottom
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$left + $dx}] [expr {$bottom + $dy}]
        $inst setPlacementStatus FIRM
        return
    }
    error "place_macro_at: no place on the tracks for [$inst getName] near $x $y"
}

proc core_box {} {
    set core [[ord::get_db_block] getCoreArea]
    list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]
}
