# ---------------------------------------------------------------
# grid.tcl  rce_top supply grid, M1 to M9
# ---------------------------------------------------------------

# Upper layer resistance
foreach {layer resistance} $upper_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
}

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rows, then straps up to M9. Over the partitions only M7 and above
# remain, since the partitions obstruct M1 to M6.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach {layer width spacing pitch offset} $grid_straps {
    add_pdn_stripe -grid top -layer $layer -width $width -spacing $spacing -pitch $pitch \
        -offset $offset -starts_with POWER
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch [dict get $grid_cut_pitch M6]
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch [dict get $grid_cut_pitch M8]

# The partitions' supply pins on M6 join the M7 straps above them
define_pdn_grid -name partitions -macro -cells $partition_pattern -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch [dict get $grid_cut_pitch M6]

# The memories' M4 supply pins run east to west, so M5 straps cross them
define_pdn_grid -name memories -macro -cells $memory_column -voltage_domains CORE \
    -halo [lrepeat 4 $macro_halo]
foreach {layer width spacing pitch offset} $memory_straps {
    add_pdn_stripe -grid memories -layer $layer -width $width -spacing $spacing -pitch $pitch \
        -offset $offset
}
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch [dict get $grid_cut_pitch M6]
add_pdn_connect -grid memories -layers {M7 M8}

pdngen
