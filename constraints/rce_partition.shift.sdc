# ---------------------------------------------------------------
# rce_partition.shift.sdc  Partition constraints, scan shift
# ---------------------------------------------------------------
# Times in ps, capacitances in fF.

# core_clk
create_clock -name core_clk -period 5000 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The macros have typical views only, so their delays carry 10% either way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64 */fakeram7_64x256}]

# Scan enable held high, so that every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets, 1.0 ns each way for every port in shift
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set shift_inputs [get_ports -filter "direction == input" {core_reset evt_* cmd_* scan_in*}]
set_input_delay {*}$outside -max 1000 $shift_inputs
set_input_delay {*}$outside -min 0 $shift_inputs
set_output_delay {*}$outside -max 1000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
