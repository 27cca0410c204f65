# ---------------------------------------------------------------
# rce_top.func.sdc  Top functional mode constraints
# ---------------------------------------------------------------

# ---------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------
create_clock -name core_clk -period 909 [get_ports core_clk]

# axi_clk is divided by two from core_clk outside the block and arrives
# phase aligned on its own port, so it is a generated clock of core_clk at
# that port. The master has no path to the port, and its source latency is zero.
create_generated_clock -name axi_clk -source [get_ports core_clk] -divide_by 2 [get_ports axi_clk]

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
# Functional mode: reset synchronizers in use
set_case_analysis 0 [get_ports test_mode]

# Scan shift off. The layout flow sets FLOW_SCAN_FREE, so that the shift
# paths are timed there too and get their hold repair.
if {![info exists ::env(FLOW_SCAN_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    # In the flow the enable only switches between shift and capture, and it
    # reaches every scan flop of the die. It must settle at every scan flop
    # of both clocks within one shift cycle of 5,000 ps (200 MHz, Hagenia-RCE
    # specification, section 15) before the next capture edge, so each bound
    # is the largest whole number of the capturing clock's cycles within
    # that: 5 x 909 = 4,545 ps to core_clk and 2 x 1,818 = 3,636 ps to
    # axi_clk. Setup counts in cycles of the capturing clock, hold in
    # core_clk cycles, the clock of the enable's input delay, and each hold
    # multiplier brings the hold check back to the launching edge.
    #
    # The layouts of releases 1.0 to 1.1 were built with 3 axi_clk cycles,
    # 5,454 ps, which is wider than a shift cycle. Their stages set
    # FLOW_SCAN_EN_AXI_CYCLES to 3, so that they rebuild as they were signed
    # off; every later stage takes the bound of 2.
    set scan_en_axi_cycles 2
    if {[info exists ::env(FLOW_SCAN_EN_AXI_CYCLES)]} {
        set scan_en_axi_cycles $::env(FLOW_SCAN_EN_AXI_CYCLES)
    }
    set_multicycle_path -setup 5 -from [get_ports scan_en] -to [get_clocks core_clk]
    set_multicycle_path -hold  4 -from [get_ports scan_en] -to [get_clocks core_clk]
    set_multicycle_path -setup $scan_en_axi_cycles -from [get_ports scan_en] -to [get_clocks axi_clk]
    set_multicycle_path -hold  [expr {2 * ($scan_en_axi_cycles - 1)}] -from [get_ports scan_en] -to [get_clocks axi_clk]
}

# ---------------------------------------------------------------
# Boundary electrical
# ---------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside  [at_mean_arrival axi_clk]

# ---------------------------------------------------------------
# core_clk: event lanes and packet-end
# ---------------------------------------------------------------
set event_inputs [get_ports {evt*_valid evt*_context* evt*_fragment* evt*_offset* end_valid end_context* end_flow_tag*}]
set event_outputs [get_ports {evt*_ready end_ready}]
set_input_delay  {*}$core_outside -max 360 $event_inputs
set_input_delay  {*}$core_outside -min 0   $event_inputs
set_output_delay {*}$core_outside -max 360 $event_outputs
set_output_delay {*}$core_outside -min 0   $event_outputs

# ---------------------------------------------------------------
# core_clk: alerts
# ---------------------------------------------------------------
set_input_delay  {*}$core_outside -max 410 [get_ports alert_ready]
set_input_delay  {*}$core_outside -min 0   [get_ports alert_ready]
set_output_delay {*}$core_outside -max 410 [get_ports {alert_valid alert_data*}]
set_output_delay {*}$core_outside -min 0   [get_ports {alert_valid alert_data*}]

# ---------------------------------------------------------------
# core_clk: test ports
# ---------------------------------------------------------------
set core_test_inputs  {scan_en test_mode}
set core_test_outputs {}

# Every scan chain but chain 15 (the axi_clk chain) shifts on core_clk,
# the partitions' chains among them
for {set chain 0} {$chain < [llength [get_ports scan_in*]]} {incr chain} {
    if {$chain == 15} continue
    lappend core_test_inputs  "scan_in\[$chain\]"
    lappend core_test_outputs "scan_out\[$chain\]"
}
set core_test_inputs  [get_ports $core_test_inputs]
set core_test_outputs [get_ports $core_test_outputs]
set_input_delay  {*}$core_outside -max 360 $core_test_inputs
set_input_delay  {*}$core_outside -min 0   $core_test_inputs
set_output_delay {*}$core_outside -max 360 $core_test_outputs
set_output_delay {*}$core_outside -min 0   $core_test_outputs

# ---------------------------------------------------------------
# axi_clk: configuration port
# ---------------------------------------------------------------
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_input_delay  {*}$axi_outside -max 900 $axi_inputs
set_input_delay  {*}$axi_outside -min 0   $axi_inputs
set_output_delay {*}$axi_outside -max 900 $axi_outputs
set_output_delay {*}$axi_outside -min 0   $axi_outputs

# ---------------------------------------------------------------
# axi_clk: test ports
# ---------------------------------------------------------------
set_input_delay  {*}$axi_outside -max 360 [get_ports scan_in[15]]
set_input_delay  {*}$axi_outside -min 0   [get_ports scan_in[15]]
set_output_delay {*}$axi_outside -max 360 [get_ports scan_out[15]]
set_output_delay {*}$axi_outside -min 0   [get_ports scan_out[15]]

# ---------------------------------------------------------------
# Scan chains in functional mode
# ---------------------------------------------------------------
# The scan flop's SI setup check holds whatever scan_en selects, so the
# paths from scan_in to the first flop of each chain and from the last flop
# to scan_out are cut for setup. With scan_en held at 0 the equivalence check
# proves the netlist equal to the RTL, in which scan_in is unread and
# scan_out is constant, so no value on these paths reaches a functional
# register or output. Hold stays timed, and scan shift times these paths at
# its own period.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to   [get_ports scan_out*]

# ---------------------------------------------------------------
# Resets
# ---------------------------------------------------------------
# core_rst_n and axi_rst_n are asynchronous inputs, so they have no input
# delay. Each feeds the asynchronous clears in its synchronizer and, through
# one AND gate each, its domain's ready and valid outputs. Its assertion
# must take effect within one period of its domain's clock. The timer takes
# the output delay off a maximum delay that ends at an output port, so the
# receiver's share comes out of that period. At the synchronizer the bound
# keeps its stages within one cycle of each other, and the two stages
# resolve the release against recovery and removal.
set core_reset_outputs [get_ports {evt*_ready end_ready alert_valid}]
set axi_reset_outputs  [get_ports {s_axi_awready s_axi_wready s_axi_arready s_axi_bvalid s_axi_rvalid}]
set_max_delay 909  -ignore_clock_latency -from [get_ports core_rst_n] -to [get_pins u_core_reset_sync.*/RESETN]
set_max_delay 909  -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_outputs
set_max_delay 1818 -ignore_clock_latency -from [get_ports axi_rst_n]  -to [get_pins u_axi_reset_sync.*/RESETN]
set_max_delay 1818 -ignore_clock_latency -from [get_ports axi_rst_n]  -to $axi_reset_outputs
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n}]
