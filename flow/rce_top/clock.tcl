# ---------------------------------------------------------------
# clock.tcl  rce_top clock tree settings
# ---------------------------------------------------------------

# Tree root
# core_clk reaches the partitions, the strips and the three memories, and
# axi_clk only the AXI slave. The bridge between them has no synchronizer,
# so the axi_clk tree is balanced to the insertion delay of core_clk. The
# partitions' own insertion delay comes from their timing views.
set clock_port           core_clk

# Tree cells and wires
# The platform's estimate for clock wires (51 ohm/um) is far above M5, on
# which the trunks are routed.
set clock_buffers        {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_root_buffer    BUFx12_ASAP7_75t_R
set clock_wire_layer     M5

# Skew bound, ps, within what sign-off allows at the port registers
set clock_max_skew       30

# Repair margins, ps
# Sign-off's extraction read a path from core_clk to axi_clk 22 ps slower
# at the slow corner than the flow's own did, so setup keeps 20 ps in hand.
# Fast-corner hold lost 5.4 ps from the global routes to sign-off in run
# t18, so hold keeps 10 ps. A scan hop from one flop to the next has about
# 18 ps of hold slack before repair, and a margin of 25 ps gave most of
# them a buffer.
set setup_margin         20
set hold_margin          10

# ECO on the routed database, on the same extraction as sign-off's. Setup
# keeps the margin that the ECO has always had. Hold needs little margin on
# final wires, and is timed there with the inputs of a gate that carry one
# signal switching together, as flat timing times them.
set eco_setup_margin     15
set eco_hold_margin      5

# Output port buffers
# The ready and valid outputs leave through the reset gates, and sign-off
# wants a buffer between logic and every port that switches. Ports driven
# straight by a register or a buffer keep their driver. Repairs leave the
# new buffers alone.
set port_buffer_cell     BUFx4_ASAP7_75t_R
set port_driver_pattern  {^(DFF|SDF|BUF|HB)}

proc buffer_logic_outputs {} {
    global port_buffer_cell port_driver_pattern
    set count 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getMaster] }
        }
        if {$driver eq "" || [regexp $port_driver_pattern [$driver getName]]} continue
        set_dont_touch [insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell \
                            -buffer_name port_buffer -net_name port_buffer]
        incr count
    }
    puts "Output ports: $count buffers behind logic"
}

# axi_clk balance
# The axi_clk tree is short, so a chain of buffers behind its port brings
# the mean arrival at its registers to that of core_clk at the slow corner.
# The chain stops within half a buffer of the target. Repairs leave it alone.
set clock_delay_cell     BUFx4_ASAP7_75t_R
set clock_delay_limit    80

proc after_clock_tree {} {
    global clock_delay_cell clock_delay_limit
    buffer_logic_outputs

    set target [mean_clock_arrival core_clk slow]
    set block [ord::get_db_block]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set port_box [[$block findBTerm axi_clk] getBBox]
    set location [list [expr {[$port_box xMax] / $units + 1.0}] [expr {[$port_box yMin] / $units}]]

    set arrival [mean_clock_arrival axi_clk slow]
    set count 0
    while {$target - $arrival > 0} {
        if {$count == $clock_delay_limit} { error "axi_clk: $count buffers leave it [expr {$target - $arrival}] ps short" }
        set buffer [insert_buffer -net axi_clk -buffer_cell $clock_delay_cell -location $location \
                        -buffer_name axi_clk_delay -net_name axi_clk_delay]
        set_dont_touch $buffer
        estimate_parasitics -placement
        set previous $arrival
        set arrival [mean_clock_arrival axi_clk slow]
        incr count
        if {$target - $arrival < ($arrival - $previous) / 2} break
    }
    detailed_placement
    estimate_parasitics -placement
    puts [format "axi_clk: %d buffers, mean arrival %.1f ps against %.1f ps of core_clk (slow); fast %.1f against %.1f" \
              $count [mean_clock_arrival axi_clk slow] $target \
              [mean_clock_arrival axi_clk fast] [mean_clock_arrival core_clk fast]]

    # Port budgets again, from the balanced trees
    read_constraints
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
}

# Scan shift hold
# Sign-off times scan shift as well, where test_mode hands the internal
# resets to the reset ports, and the flow's functional constraints cut or
# block those paths. The shift constraints replace the functional ones for
# a hold repair at the end of the clock stage, and the next stage reads the
# functional constraints again. It runs at the clock stage only, because
# shift sees 5 ns of setup slack on paths that it shares with the functional
# mode. Run after the functional repairs at global routing, it slowed
# functional paths from the event inputs by 70 ps.
set shift_sdc_file       constraints/rce_top.shift.sdc

proc repair_other_modes {estimate} {
    global shift_sdc_file hold_margin
    read_sdc -mode shift $shift_sdc_file
    set_propagated_clock [all_clocks]
    estimate_parasitics $estimate
    puts "Shift hold before repair"
    report_worst_slack -min -digits 1
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    estimate_parasitics $estimate
    puts "Shift hold after repair"
    report_worst_slack -min -digits 1
}
