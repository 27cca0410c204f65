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

# Places a macro with its lower left corner at x y and fixes it there
proc place_macro_at {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

proc core_box {} {
    set core [[ord::get_db_block] getCoreArea]
    list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]
}
