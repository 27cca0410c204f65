# ---------------------------------------------------------------
# tapcells.tcl  Row cuts around macros, taps and end caps
# ---------------------------------------------------------------

tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
