# ---------------------------------------------------------------
# floorplan.tcl  rce_partition outline, macros and pins
# ---------------------------------------------------------------

# Outline from the synthesized netlist
# The core holds the scan netlist's cells with their growth to the end of
# routing, the taps and the macros at the target utilization, over a width
# that keeps four partitions and their channels within the die.
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regsub $scan_flop_pattern [$master getName] $scan_flop_twin twin_name]} {
        set twin [$db findMaster $twin_name]
        set scan_area [expr {$scan_area + [microns [$twin getWidth]] * [microns [$twin getHeight]] - $area}]
    }
}

set row_height 0.27
set tap_master [$db findMaster $tap_cell]
set tap_area [expr {[microns [$tap_master getWidth]] * [microns [$tap_master getHeight]]}]
set core_width [expr {$die_width - 2 * $core_margin}]
set tap_share [expr {$tap_area * (1.0 / ($row_height * $tap_distance) + 2.0 / ($row_height * $core_width))}]
set end_cell_area [expr {($cell_area + $scan_area) * (1.0 + $cell_growth)}]
set core_area [expr {($end_cell_area + $macro_area) / ($target_utilization - $tap_share)}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "Outline: cells %.0f um2, scan %.0f, at the end %.0f, macros %.0f, core %.2f x %.2f um" \
          $cell_area $scan_area $end_cell_area $macro_area $core_width $core_height]

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
lassign [core_box] core_left core_bottom core_right core_top

# Rule masks
# Two stacks at the core's west and east edges, with the pin edges turned
# towards the comparison array between them. The macros of a stack stand
# 0.5 um apart, because the lower one's last pin lies at its top edge and
# could not be reached with the upper one abutted.
lassign [macros_of fakeram7_64x256] mask0 mask1 mask2 mask3
lassign [macro_size $mask0 R0] mask_width mask_height
set stack_gap 0.5
place_macro_at $mask1 $core_left $core_bottom MY
place_macro_at $mask0 $core_left [expr {[microns [[$mask1 getBBox] yMax]] + $stack_gap}] MY
set east_column [expr {$core_right - $mask_width}]
place_macro_at $mask3 $east_column $core_bottom R0
place_macro_at $mask2 $east_column [expr {[microns [[$mask3 getBBox] yMax]] + $stack_gap}] R0

# Vector banks and fragment table
# One upright row along the north edge between the mask stacks, with a channel
# before every pin edge. Turned, these macros bring their M4 supply bars to
# the pin edge, between the pins, and the router could not reach the pins.
# The two western banks face east and the rest west, across a channel of two
# shares, and the fragment table stands at the east end, nearest the event
# pins that address it.
set row [concat [macros_of fakeregfile_128x64] [macros_of fakeram7_256x32]]
set east_facing 2
set row_left [microns [[$mask0 getBBox] xMax]]
set row_right [microns [[$mask2 getBBox] xMin]]
set row_width 0.0
foreach macro $row { set row_width [expr {$row_width + [lindex [macro_size $macro R0] 0]}] }
set channel [expr {($row_right - $row_left - $row_width) / ([llength $row] + 2)}]
set x [expr {$row_left + $channel}]
foreach macro $row index [lsearch -all $row *] {
    lassign [macro_size $macro R0] width height
    if {$index == $east_facing} { set x [expr {$x + $channel}] }
    place_macro_at $macro $x [expr {$core_top - $height}] [expr {$index < $east_facing ? "MY" : "R0"}]
    set x [expr {[microns [[$macro getBBox] xMax]] + $channel}]
}
puts [format "Macro row: channels of %.2f um" $channel]

# Pins
# Events, commands, configuration, clock and test on the north edge, over the
# east mask stack, and hits on the south edge, west of the east masks. Both
# rows lie near the east edge, which faces the die centre.
set north_ports [port_names {core_clk core_reset evt_* cmd_* cfg_* scan_en scan_in* scan_out*}]
set south_ports [port_names {hit_*}]
set pin_pitch 0.24
set north_start [expr {$core_right - 1.0 - $pin_pitch * [llength $north_ports]}]
place_pin_row $north_ports north $north_start $pin_pitch $pin_layer
set south_start [expr {$east_column - 1.0 - 2 * $pin_pitch * [llength $south_ports]}]
place_pin_row $south_ports south $south_start [expr {2 * $pin_pitch}] $pin_layer
