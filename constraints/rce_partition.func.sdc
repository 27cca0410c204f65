# ---------------------------------------------------------------
# rce_partition.func.sdc  Partition constraints, functional mode
# ---------------------------------------------------------------
# Times in ps, capacitances in fF.

# core_clk
create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The macros have typical views only, so their delays carry 10% either way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64 */fakeram7_64x256}]

# Scan held off. The layout flow sets FLOW_SCAN_FREE so that the shift paths
# are timed as well and get their hold repair.
if {![info exists ::env(FLOW_SCAN_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads, as the top's link registers
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Link budgets
# Every pin is registered at the pin on both sides, and the top's link
# registers stand in the strips beside the partition edge. A link path is one
# clock-to-output, a wire of 10 to 30 um and one setup, so the period less the
# setup uncertainty (882 ps) is split evenly: 450 ps outside each way, 0 ps
# at hold.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set link_inputs [get_ports -filter "direction == input" {core_reset evt_* cmd_* scan_en scan_in*}]
set_input_delay {*}$outside -max 450 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 450 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
