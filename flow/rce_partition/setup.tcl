# ---------------------------------------------------------------
# setup.tcl  rce_partition layout settings
# ---------------------------------------------------------------

# Outline
set die_width            185.0
set target_utilization   0.46
set core_margin          1.08
set macro_halo           2.0

# Share added to the standard cells of the scan netlist by the clock tree,
# timing repair and hold buffers up to the end of routing
set cell_growth          0.15

# Share added to the placed standard cells by the clock tree and hold buffers
set route_growth         0.05

# Rows, tracks and taps
set site_name            asap7sc7p5t
set tap_cell             TAPCELL_ASAP7_75t_R
set tap_distance         30

# Layers
set signal_layers        M2-M6
set clock_layers         M4-M6
set pin_layer            M5
set supply_pin_layer     M6

# Scan
set scan_enable_port     scan_en
set scan_flop_pattern    {^DFFHQNx([123])_ASAP7_75t_(R|L)$}
set scan_flop_twin       {SDFHx\1_ASAP7_75t_\2}
set scan_chains          {core_clk 8}
set scan_chain_limit     500
set scan_chain_end_skip  {}
set scan_out_buffer      BUFx2_ASAP7_75t_R

# Placement
set place_density        0.55

# Routing
# Share of each layer's tracks kept from the global router for the detailed
# router. M2 reaches the cell pins and keeps most. M4, the busiest layer over
# the comparison array, keeps least, because larger shares overflowed there.
set route_adjustments    {M2 0.20 M3 0.15 M4 0.05 M5 0.10 M6 0.10}
# Fillers of each threshold flavour, which the placer matches to the
# implant of the cells beside each gap
set filler_cells         {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
