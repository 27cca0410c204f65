# ---------------------------------------------------------------
# pins.tcl  Signal pins in rows along an edge
# ---------------------------------------------------------------

# Port names matching the patterns, buses in order of bit
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set group {}
        foreach port [get_ports $pattern] { lappend group [get_name $port] }
        set keyed [lmap name $group {
            if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} { list $base $bit $name } else { list $name -1 $name }
        }]
        foreach entry [lsort -index 1 -integer [lsort -index 0 $keyed]] { lappend names [lindex $entry 2] }
    }
    return $names
}

# Places the ports from x_start eastwards along the north or south edge
proc place_pin_row {names edge x_start pitch layer} {
    set die [[ord::get_db_block] getDieArea]
    set y [expr {$edge eq "north" ? [microns [$die yMax]] : [microns [$die yMin]]}]
    set x $x_start
    foreach name $names {
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
}
