# ---------------------------------------------------------------
# grid.tcl  Supply grid of a hardened block, M1 to M6
# ---------------------------------------------------------------

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
# Cell rails on M1 and M2, upright straps on M5 and level straps on M6, whose
# shapes are the block's supply pins for the level above.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macros
# Upright macros have level M4 supply pins, which the M5 straps cross. Turned
# macros have them upright, parallel to M5, so the M6 straps reach them.
define_pdn_grid -name macro_upright -voltage_domains CORE -macro -default \
    -orient {R0 R180 MX MY} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macro_upright -layers {M4 M5}
define_pdn_grid -name macro_turned -voltage_domains CORE -macro -default \
    -orient {R90 R270 MXR90 MYR90} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macro_turned -layers {M4 M6}

pdngen
