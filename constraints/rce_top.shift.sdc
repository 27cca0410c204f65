# ---------------------------------------------------------------
# rce_top.shift.sdc  Top scan shift constraints
# ---------------------------------------------------------------

# ---------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------
# The tester drives both clock ports at the shift rate in phase
create_clock -name core_clk -period 5000 [get_ports core_clk]
create_clock -name axi_clk  -period 5000 [get_ports axi_clk]

set_clock_uncertainty -setup 27 [get_clocks {core_clk axi_clk}]
set_clock_uncertainty -hold  10 [get_clocks {core_clk axi_clk}]

# Chip integration allows 20 ps of skew between the two clock ports at the
# boundary. It is added to the uncertainty of every path between the clocks,
# where it replaces the single-clock figures above.
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks axi_clk] -setup 47
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks core_clk] -setup 47
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks axi_clk] -hold  30
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks core_clk] -hold  30

# ---------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The memory macros have typical timing views only
foreach macro {fakeram_256x128 fakeram7_128x64 fakeregfile_64x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ---------------------------------------------------------------
# Mode
# ---------------------------------------------------------------
# Scan shift: chains connected, internal resets taken from the reset ports
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ---------------------------------------------------------------
# Boundary electrical
# ---------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside  [at_mean_arrival axi_clk]

# ---------------------------------------------------------------
# axi_clk ports
# ---------------------------------------------------------------
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready axi_rst_n scan_in[15]}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid scan_out[15]}]
set_input_delay  {*}$axi_outside -max 1000 $axi_inputs
set_input_delay  {*}$axi_outside -min 0    $axi_inputs
set_output_delay {*}$axi_outside -max 1000 $axi_outputs
set_output_delay {*}$axi_outside -min 0    $axi_outputs

# ---------------------------------------------------------------
# core_clk ports
# ---------------------------------------------------------------
set clock_ports [get_ports {core_clk axi_clk}]
set core_inputs {}
foreach port [all_inputs] {
    if {$port ni $clock_ports && $port ni $axi_inputs} {
        lappend core_inputs $port
    }
}
set core_outputs {}
foreach port [all_outputs] {
    if {$port ni $axi_outputs} {
        lappend core_outputs $port
    }
}
set_input_delay  {*}$core_outside -max 1000 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs
set_output_delay {*}$core_outside -max 1000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs

# ---------------------------------------------------------------
# Reset synchronizers
# ---------------------------------------------------------------
# In shift test_mode hands the internal resets to the reset ports, so the
# synchronizers' outputs are not used and the release at their clear pins
# has no effect. Removal at those pins is cut; recovery stays timed.
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n}] \
    -to [get_pins {u_core_reset_sync.*/RESETN u_axi_reset_sync.*/RESETN}]
