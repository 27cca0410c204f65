# ---------------------------------------------------------------
# floorplan.tcl  rce_top outline, macros, keep-outs and pins
# ---------------------------------------------------------------

# ---------------------------------------------------------------
# Outline
# ---------------------------------------------------------------
set partitions [macros_of $partition_pattern]
if {[llength $partitions] != $partition_count} {
    error "expected $partition_count partitions, found [llength $partitions]"
}
lassign [macro_size [lindex $partitions 0] R0] partition_width partition_height

# The die width follows from the partition row, and its height from the
# aspect ratio. A height of whole rows then gives a width of whole sites.
set row_width [expr {$west_channel_width + $partition_count * $partition_width \
                     + ($partition_count - 1) * $channel_width}]
set stack_height [expr {$partition_height + $north_strip_min + $south_strip_min}]
set rows [expr {max(int(ceil($row_width / ($aspect_ratio * $row_height) - 1e-6)), \
                    int(ceil($stack_height / $row_height - 1e-6)))}]
set die_height [expr {round($rows * $row_height * 1000) / 1000.0}]
set die_width  [expr {round($aspect_ratio * $die_height * 1000) / 1000.0}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 $core_margin $die_width [expr {$die_height - $core_margin}]] -site $site_name
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# The north strip keeps its minimum and the south strip takes the rest.
set partition_y [expr {$row_height * floor(($die_height - $partition_height - $north_strip_min) / $row_height + 1e-6)}]
set south_strip_height $partition_y
set north_strip_bottom [expr {$partition_y + $partition_height}]
set north_strip_height [expr {$die_height - $north_strip_bottom}]
set centre_x [expr {$die_width / 2.0}]

# ---------------------------------------------------------------
# Partitions
# ---------------------------------------------------------------
# One row from west to east. The eastern two are mirrored so that the pins
# of every partition, which lie near its eastern side, face the die centre.
set partition_x $west_channel_width
set index 0
foreach partition $partitions {
    set orientation [expr {$index < $partition_count / 2 ? "R0" : "MY"}]
    place_macro -macro_name [$partition getName] -location [list $partition_x $partition_y] \
        -orientation $orientation
    $partition setPlacementStatus FIRM
    set partition_x [expr {$partition_x + $partition_width + $channel_width}]
    incr index
}

# ---------------------------------------------------------------
# Memories
# ---------------------------------------------------------------
# One column at the west edge, from the south edge up, pin edges east
set memory_x $core_margin
set memory_y $core_margin
foreach name $memory_column {
    foreach macro [macros_of $name] {
        place_macro_at $macro $memory_x $memory_y $memory_turn
        set memory_y [expr {[microns [[$macro getBBox] yMax]] + $memory_gap}]
    }
}
set memory_top [expr {$memory_y - $memory_gap}]

# Keep standard cells off the memories' edges and the partitions' pin rows
proc keep_out {inst x_halo y_halo} {
    global die_width die_height
    set box [$inst getBBox]
    create_blockage -region [list \
        [expr {max(0.0, [microns [$box xMin]] - $x_halo)}] \
        [expr {max(0.0, [microns [$box yMin]] - $y_halo)}] \
        [expr {min($die_width, [microns [$box xMax]] + $x_halo)}] \
        [expr {min($die_height, [microns [$box yMax]] + $y_halo)}]]
}
foreach macro [concat [macros_of fakeram*] [macros_of fakeregfile*]] {
    keep_out $macro $macro_halo $macro_halo
}
foreach partition $partitions {
    keep_out $partition 0.0 $partition_halo
}

# Channels hold the repeaters of routes between the strips, not strip
# logic. The blockages are soft: global placement keeps out of them, the
# repair steps may buffer there.
set previous_east [microns [[[lindex $partitions 0] getBBox] xMax]]
foreach partition [lrange $partitions 1 end] {
    set box [$partition getBBox]
    create_blockage -region [list $previous_east [microns [$box yMin]] [microns [$box xMin]] [microns [$box yMax]]] -soft
    set previous_east [microns [$box xMax]]
}

# ---------------------------------------------------------------
# Pins
# ---------------------------------------------------------------
# Events and packet-end on the north edge and alerts on the south edge,
# each around the centre; configuration, clocks, resets and scan on the
# west edge, north of the memory column.
proc edge_span {share} {
    global centre_x die_width
    set half [expr {$share * $die_width / 2.0}]
    list [expr {$centre_x - $half}] [expr {$centre_x + $half}]
}
lassign [edge_span $north_pin_span] north_low north_high
lassign [edge_span $south_pin_span] south_low south_high
set_io_pin_constraint -pin_names [port_names $north_pins] -region top:$north_low-$north_high
set_io_pin_constraint -pin_names [port_names $south_pins] -region bottom:$south_low-$south_high
set_io_pin_constraint -pin_names [port_names $west_pins] -region left:[expr {$memory_top + $macro_halo}]-*
place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer -min_distance 2 \
    -min_distance_in_tracks

# ---------------------------------------------------------------
# Outline figures
# ---------------------------------------------------------------
puts [format "die %.3f x %.3f um, partitions %.3f x %.3f um at y %.3f" \
    $die_width $die_height $partition_width $partition_height $partition_y]
puts [format "north strip %.3f um, south strip %.3f um" $north_strip_height $south_strip_height]
set previous_east ""
foreach partition $partitions {
    set box [$partition getBBox]
    set west [microns [$box xMin]]
    if {$previous_east eq ""} {
        puts [format "west channel %.3f um" $west]
    } else {
        puts [format "channel before %s %.3f um" [$partition getName] [expr {$west - $previous_east}]]
    }
    puts [format "%s at x %.3f %s" [$partition getName] $west [$partition getOrient]]
    set previous_east [microns [$box xMax]]
}
puts [format "east channel %.3f um" [expr {$die_width - $previous_east}]]
