# ---------------------------------------------------------------
# setup.tcl  rce_top layout settings
# ---------------------------------------------------------------

# ---------------------------------------------------------------
# Outline
# ---------------------------------------------------------------
# The die is five times as wide as it is tall. Its width follows from the
# partition row, and the strips take the height that the partitions leave.
# The north strip holds the ingress and the command links, and carries every
# east-west route to the partitions' north pins on M2, M4 and M6, since M7
# runs north to south. At 10 um it overflowed by 8,600 tracks above P0 and
# at the centre, so it is 15 um tall. The west channel takes the width that
# the taller die adds, and holds the memory column and the AXI slave.
set aspect_ratio         5
set partition_pattern    rce_partition
set partition_count      4
set channel_width        9.9
set west_channel_width   35.5
set north_strip_min      15.0
set south_strip_min      22.0

# The core stops two rows short of the north and south edges, so the strap
# ends keep clear of the pins there.
set core_margin          0.54

# Rows, tracks and taps
set site_name            asap7sc7p5t
set row_height           0.27
set site_width           0.054
set tap_cell             TAPCELL_ASAP7_75t_R
set tap_distance         25

# ---------------------------------------------------------------
# Macros
# ---------------------------------------------------------------
# The three top memories stand upright in a column at the west edge, from
# the south, with their pin edges turned east into the west channel. Turned
# by 90 degrees in the south strip, their M4 pins lay across the M4 tracks
# between the macros' own M4 supply bars, and detailed routing left 1,690
# violations at their pin edges.
set memory_column        {fakeram_256x128 fakeram7_128x64 fakeregfile_64x64}
set memory_turn          MY
set memory_gap           1.0
set macro_halo           2.0
set partition_halo       1.0

# ---------------------------------------------------------------
# Layers
# ---------------------------------------------------------------
set signal_layers        M2-M7
set clock_layers         M4-M7
set horizontal_pin_layer M4
set vertical_pin_layer   M5

# The platform gives M8 and M9 no resistance, which stops drop analysis.
# These are the extraction rules' figures, in the units of the other layers.
set upper_layer_resistance {
    M8 8.4e-3
    M9 8.9e-3
}

# ---------------------------------------------------------------
# Pins
# ---------------------------------------------------------------
# Share of the north and south edges around the centre given to the
# event and alert pins. The west pins lie north of the memory column.
set north_pin_span       0.30
set south_pin_span       0.20
set north_pins           {evt*_valid evt*_context* evt*_fragment* evt*_offset* evt*_ready end_*}
set south_pins           {alert_*}
set west_pins            {core_clk axi_clk core_rst_n axi_rst_n scan_en test_mode scan_in* scan_out* s_axi_*}

# ---------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------
# Layer, width, spacing inside a pair, pitch and offset from the core edge
# to the centre of the first VDD strap. M8 and M9 carry the bump feed. Their
# straps repeat every 5 um, the rails 2.5 um apart, so that each 16 um bump
# pad (50 um apart, VDD from x 8 and y 15.5, VSS 25 um further in both
# axes) lands on three M9 straps of its own rail.
set grid_straps {
    M5 0.12  0.072 5.4  0.300
    M6 0.288 0.096 5.4  0.513
    M7 0.544 2.156 5.4  2.000
    M8 1.4   1.1   5.0  4.960
    M9 1.4   1.1   5.0  5.000
}

# Straps over the memory column. A memory's M4 supply bars feed it through
# M5 straps across them, and M7 straps above carry the current to M8.
set memory_straps {
    M5 0.408 0.072 2.7  1.200
    M7 0.544 0.500 3.0  1.000
}

# Via pitches that keep the upper via arrays within the spacing rules
set grid_cut_pitch {
    M6 0.078
    M8 0.114
}

# ---------------------------------------------------------------
# Scan
# ---------------------------------------------------------------
set scan_enable_port     scan_en
set scan_flop_pattern    {^DFFHQNx([123])_ASAP7_75t_(R|L)$}
set scan_flop_twin       {SDFHx\1_ASAP7_75t_\2}
set scan_chains          {core_clk 15 axi_clk 1}
set scan_chain_limit     500
set scan_chain_end_skip  {}
set scan_out_buffer      BUFx2_ASAP7_75t_R

# ---------------------------------------------------------------
# Placement
# ---------------------------------------------------------------
set place_density        0.60

# ---------------------------------------------------------------
# Wire estimates
# ---------------------------------------------------------------
# Estimates taken from the extraction rules. With the platform's layer
# values, global routing put the mean core_clk arrival 150 ps above the
# routed extraction, which moved the axi_clk balance and the repairs with it.
set estimates_as_extracted 1

# ---------------------------------------------------------------
# Routing
# ---------------------------------------------------------------
# Share of each layer's tracks kept from the global router for the
# detailed router
set route_adjustments    {M2 0.20 M3 0.15 M4 0.10 M5 0.10 M6 0.10 M7 0.10}

# Fillers of each threshold flavour
set filler_cells         {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
