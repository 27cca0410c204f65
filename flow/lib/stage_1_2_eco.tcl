# ---------------------------------------------------------------
# stage_1_2_eco.tcl  Release 1.2 reset and credit mends on the routed top
# ---------------------------------------------------------------

# The setup, placement, repair, routing and reports follow the release 1.1
# stage (stage_repeat_eco.tcl), which starts from the top after the kit
# update ECO. This one starts from the release 1.1 top.

source flow/lib/read_design.tcl
source flow/lib/reports.tcl
source flow/lib/parasitics.tcl
source flow/lib/scan_trace.tcl
source flow/lib/eco_edit.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/$::env(LEVEL)/clock.tcl

set kit_dir   $::env(KIT_UPDATE_DIR)
set start_dir $::env(START_DIR)
set eco_dir   $::env(ECO_DIR)

# ---------------------------------------------------------------
# Starting database
# ---------------------------------------------------------------
# The top of release 1.1, in the kit update ECO's environment
read_built_stage $start_dir/final.odb
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

set ::env(LEVEL_DIR) $eco_dir
file mkdir $eco_dir/reports

source $kit_dir/setRC_scaled.tcl
set eco_setup_options {}
set eco_hold_options {}
tool_hook kit_eco

set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set eco_setup_margin [expr {[info exists eco_setup_margin] ? $eco_setup_margin : $setup_margin}]
set eco_hold_margin [expr {[info exists eco_hold_margin] ? $eco_hold_margin : $hold_margin}]

# Banned cells
# The kit's list and the project's own bars from synthesis, as in the kit
# update ECO
set banned {}
set list_file [open $kit_dir/dont_use.txt]
foreach line [split [read $list_file] "\n"] {
    set line [string trim [lindex [split $line "#"] 0]]
    if {$line ne ""} { lappend banned $line }
}
close $list_file

set barred [dict create]
foreach pattern [concat $banned $::env(DONT_USE)] {
    foreach cell [get_lib_cells -quiet */$pattern] {
        set_dont_use $cell
        dict set barred [get_property $cell name] 1
    }
}
puts "ECO 1.2: [llength $banned] banned cells, [dict size $barred] library cells barred"

remove_fillers

# Outline, pins and macros, which must not change
proc frozen_layout {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set layout [list die [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    foreach bterm [$block getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                lappend layout [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend layout [$inst getName] {*}[$inst getLocation] [$inst getOrient] }
    }
    return $layout
}
set start_layout [frozen_layout]

record_phase start
set start_cells $tables(start)
set start_nets [net_states]

# Timing of the start, on release 1.1's own scaled extraction. Later
# extractions take the same scaled rules.
set ::env(EXTRACTION_RULES) $kit_dir/rcx_scaled.rules
read_routed_parasitics $start_dir/final.spef
report_corners eco_1_2_start
set slack_start [corner_slacks]
global_route -start_incremental


# Scan chains of the start, which the change must keep
set chains [scan_chains]

# ---------------------------------------------------------------
# Return stages from the partitions on the partitions' reset copies
# ---------------------------------------------------------------
# The hit link's four registers take partition 0's reset copy, and each
# configuration reply stage that of its own partition. In each register's
# D logic the one input that the top's core reset reaches, through buffers
# and inverters, is moved to the copy of the same polarity. The copies are
# the command link's registers, whose QN holds the inverted reset. A new
# buffer or inverter for each group and polarity drives the new branch, so
# that the copy's own load, the partition's reset pin, keeps its wire.
set reset_root [pin_net [find_instance u_core_reset_sync.u_bypass] Y]
set reset_parity [dict create]
foreach entry [tree_nets $reset_root] {
    lassign $entry net parity
    dict set reset_parity [$net getName] $parity
}

# Pins of a register's D logic that the core reset reaches, each with its
# polarity (0: the reset, 1: its inverse). Only gates whose output feeds
# nothing else are followed, so that a change to them reaches this register
# alone.
proc reset_pins {net depth} {
    set driver [driver_term $net]
    if {$driver eq "NULL" || $depth == 0} { return {} }
    set gate [$driver getInst]
    if {[ends_cone $gate]} { return {} }
    set found {}
    foreach term [$gate getITerms] {
        if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
        set input [$term getNet]
        if {[dict exists $::reset_parity [$input getName]]} {
            if {[llength [input_terms $net]] != 1} {
                error "ECO 1.2: [plain_name $gate] reads the core reset and drives [llength [input_terms $net]] pins"
            }
            lappend found [list $term [dict get $::reset_parity [$input getName]]]
        } else {
            foreach item [reset_pins $input [expr {$depth - 1}]] {
                if {[llength [input_terms $net]] != 1} {
                    error "ECO 1.2: [plain_name $gate] leads the core reset on to [llength [input_terms $net]] pins"
                }
                lappend found $item
            }
        }
    }
    return $found
}

# Each register with the index of its reset copy and its group: the hit
# link stands in the south strip, some 200 um from partition 0's copy in the
# north strip, and the reply stages beside their copies.
set return_stages {
    {u_hit_link.cross_valid$*}        0 hit
    {u_hit_link.cross_batch_start$*}  0 hit
    {u_hit_link.step_valid$*}         0 hit
    {u_hit_link.step_batch_start$*}   0 hit
    {u_config.reply_valid\[0\]$*}     0 reply
    {u_config.reply_valid\[1\]$*}     1 reply
    {u_config.reply_valid\[2\]$*}     2 reply
    {u_config.reply_valid\[3\]$*}     3 reply
}

# The source of a group: the copy's QN, which holds the inverted reset,
# beside the copy, or for the hit link a buffer beside the copy that drives
# the wire to the south strip.
proc group_source {index group} {
    set copy [find_instance "u_command_link.partition_reset\\\[$index\\\]\$*"]
    if {$group ne "hit"} { return [pin_net $copy QN] }
    if {![dict exists $::trunks $index]} {
        set cell [new_cell BUFx4f_ASAP7_75t_R eco_reset_trunk_$index [$copy getLocation]]
        connect $cell A [pin_net $copy QN]
        connect $cell Y [new_net eco_partition_reset_${index}_trunk]
        dict set ::trunks $index [pin_net $cell Y]
    }
    return [dict get $::trunks $index]
}

set trunks [dict create]
set group_nets [dict create]
foreach {pattern index group} $return_stages {
    set flop [find_instance $pattern]
    set pins [reset_pins [pin_net $flop D] 4]
    if {[llength $pins] != 1} {
        error "ECO 1.2: the core reset reaches [llength $pins] pins of [plain_name $flop]'s D logic, not one"
    }
    lassign [lindex $pins 0] term parity

    # parity 0 needs the copy itself, 1 its inverse, as the copy's QN holds
    set key $group,$index,$parity
    if {![dict exists $group_nets $key]} {
        set source [group_source $index $group]
        set point [[[driver_term $source] getInst] getLocation]
        if {$parity} {
            set cell [new_cell BUFx2_ASAP7_75t_R eco_reset_${group}_${index}_n $point]
            set name eco_partition_reset_${group}_${index}_n
        } else {
            set cell [new_cell INVx2_ASAP7_75t_R eco_reset_${group}_${index} $point]
            set name eco_partition_reset_${group}_${index}
        }
        connect $cell A $source
        connect $cell Y [new_net $name]
        dict set group_nets $key [pin_net $cell Y]
    }
    puts "ECO 1.2: [pin_key $term] of [plain_name $flop] moves from [[$term getNet] getName] to\
          [[dict get $group_nets $key] getName]"
    reconnect $term [dict get $group_nets $key]
}

# ---------------------------------------------------------------
# Two credits to start a batch
# ---------------------------------------------------------------
# A batch starts with credit > 1, and a step still takes credit != 0. The
# start is qualified by ~stepping and the step by stepping, so one term,
# credit[5:1] != 0 | (credit[0] & stepping), serves both in place of
# credit != 0. Synthesis built credit == 0 as
#   NOR2(NAND2(~credit[1], ~credit[0]), NAND4(~credit[5:2])),
# and the NAND2, credit[0] | credit[1], becomes an OAI21 in its place that
# gives credit[1] | (credit[0] & stepping):
#   ~((~credit[0] | ~stepping) & ~credit[1]).
# The equivalence proof checks that every load of the term is so qualified.
proc tree_of {inst} {
    set parity [dict create]
    foreach entry [tree_nets [pin_net $inst QN]] {
        lassign $entry net polarity
        dict set parity [$net getName] $polarity
    }
    return $parity
}
for {set bit 0} {$bit < 6} {incr bit} {
    set credit_tree($bit) [tree_of [find_instance "u_sequencer.credit\\\[$bit\\\]\$*"]]
}
set stepping_flop [find_instance {u_sequencer.stepping$*}]

# the inputs of a gate from a credit bit's QN, with no inversion between
proc credit_input {gate bit} {
    set found {}
    foreach term [$gate getITerms] {
        if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
        set name [[$term getNet] getName]
        if {[dict exists $::credit_tree($bit) $name] && [dict get $::credit_tree($bit) $name] == 0} { lappend found $term }
    }
    return $found
}
proc signal_inputs {gate} {
    set found {}
    foreach term [$gate getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} { lappend found $term }
    }
    return $found
}

set low_gates {}
foreach inst [$block getInsts] {
    if {[ends_cone $inst] || ![string match NAND2* [[$inst getMaster] getName]]} continue
    if {[llength [signal_inputs $inst]] != 2} continue
    if {[llength [credit_input $inst 0]] != 1 || [llength [credit_input $inst 1]] != 1} continue
    lappend low_gates $inst
}
if {[llength $low_gates] != 1} {
    error "ECO 1.2: [llength $low_gates] gates compute credit\[0\] | credit\[1\] as NAND2(~credit\[1\], ~credit\[0\]), not one"
}
set low_gate [lindex $low_gates 0]
set low_name [plain_name $low_gate]
set low_out  [pin_net $low_gate Y]

# Its one load is the NOR2 of credit == 0, whose other input is the NAND4 of
# the high bits.
set zero_loads [input_terms $low_out]
if {[llength $zero_loads] != 1 || ![string match NOR2* [[[[lindex $zero_loads 0] getInst] getMaster] getName]]} {
    error "ECO 1.2: credit\[0\] | credit\[1\] of $low_name reaches [llength $zero_loads] pins, not one NOR2"
}
set zero_gate [[lindex $zero_loads 0] getInst]
set high_found 0
foreach term [signal_inputs $zero_gate] {
    if {[$term getNet] eq $low_out} continue
    set upper [[driver_term [$term getNet]] getInst]
    if {[string match NAND4* [[$upper getMaster] getName]]} {
        set bits {}
        foreach bit {2 3 4 5} {
            if {[llength [credit_input $upper $bit]] == 1} { lappend bits $bit }
        }
        set high_found [expr {$bits eq {2 3 4 5}}]
    }
}
if {!$high_found} { error "ECO 1.2: [plain_name $zero_gate] does not take NAND4(~credit\[5:2\])" }

set bit0_net     [[lindex [credit_input $low_gate 0] 0] getNet]
set bit1_net     [[lindex [credit_input $low_gate 1] 0] getNet]
set stepping_net [nearest_tree_net [pin_net $stepping_flop QN] 0 [inst_centre $low_gate]]
set location     [$low_gate getLocation]
puts "ECO 1.2: credit == 0 is [plain_name $zero_gate] on [[pin_net $zero_gate Y] getName], its low bits\
      $low_name ([[$low_gate getMaster] getName]); ~stepping from [$stepping_net getName]"
odb::dbInst_destroy $low_gate
set start_gate [new_cell OAI21xp5_ASAP7_75t_R eco_credit_low $location]
connect $start_gate A1 $bit0_net
connect $start_gate A2 $stepping_net
connect $start_gate B  $bit1_net
connect $start_gate Y  $low_out
set removed_cells [list $low_name]

# New cells go to the mean of the pins that they join, but for the hit
# link's trunk buffers, which stay beside their copies so that each copy
# drives no more than a stub.
global_connect
set trunk_cells {}
dict for {index net} $trunks { lappend trunk_cells [[driver_term $net] getInst] }
place_new_cells [lmap inst $eco_cells {expr {$inst in $trunk_cells ? [continue] : $inst}}] 6
write_verilog -remove_cells $filler_cells $eco_dir/edited.v

# ---------------------------------------------------------------
# Placement and repairs
# ---------------------------------------------------------------
legalise $start_cells
record_phase edit
write_db $eco_dir/1_edit.odb
report_corners eco_1_2_edited

# Slew, load and fanout on the nets of the new cells. The whole design's
# repair is left out: the start is clean at sign-off, and the layout tool's
# design repair buffered some 60 nets elsewhere on the die for edge rates of
# its own, whose rerouting cost setup.
set new_pins [dict create]
foreach inst $eco_cells {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] { dict set new_pins [pin_key $other] [$net getName] }
    }
}
sta::with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set limit_misses {}
foreach line [split $limits "\n"] {
    if {[llength $line] > 0 && [dict exists $new_pins [lindex $line 0]]} {
        lappend limit_misses [lindex $line 0]
        puts "ECO 1.2: limit miss: $line"
    }
}
foreach inst $eco_cells {
    lassign [$inst getLocation] x y
    puts [format "ECO 1.2: new cell %-28s %-22s at %8.3f %8.3f" [plain_name $inst] [[$inst getMaster] getName] \
              [expr {$x / $units}] [expr {$y / $units}]]
}
if {$limit_misses ne ""} {
    error "ECO 1.2: over a slew, load or fanout limit on the nets of new cells: [lsort -unique $limit_misses]"
}

repair_timing -setup -setup_margin $eco_setup_margin {*}$eco_setup_options
record_phase setup
with_hold_timing { repair_timing -hold -hold_margin $eco_hold_margin {*}$eco_hold_options }
record_phase hold
report_corners eco_1_2_repaired

legalise $tables(edit)
record_phase placed
write_db $eco_dir/2_placed.odb

# ---------------------------------------------------------------
# Routing
# ---------------------------------------------------------------
set drc_report $eco_dir/reports/eco_1_2_drc.rpt
set rerouted [route_changes $start_cells $start_nets $drc_report [list $bottom_layer $top_layer]]
write_db $eco_dir/3_routed.odb
extract_scaled routed
report_corners eco_1_2_routed

# Rounds on the routed extraction, as in the kit update ECO
set eco_rounds 2
proc needs_round {} {
    expr {[corner_slack slow max] < $::eco_setup_margin
          || [with_hold_timing {expr {min([corner_slack slow min], [corner_slack fast min])}}] < 0}
}
for {set round 1} {$round <= $eco_rounds && [needs_round]} {incr round} {
    puts "ECO 1.2: round $round on the routed extraction"
    set round_cells [cell_states]
    set round_nets [net_states]
    global_route -start_incremental
    repair_timing -setup -setup_margin $eco_setup_margin {*}$eco_setup_options
    add_changes setup $round_cells [cell_states]
    with_hold_timing { repair_timing -hold -hold_margin $eco_hold_margin {*}$eco_hold_options }
    add_changes hold $round_cells [cell_states]
    legalise $round_cells
    record_phase placed
    lappend rerouted {*}[route_changes $round_cells $round_nets $drc_report [list $bottom_layer $top_layer]]
    extract_scaled routed
    report_corners eco_1_2_round$round
}
set rerouted [lsort -unique $rerouted]
set antennas [check_antennas -report_file $eco_dir/reports/eco_1_2_antenna.rpt]

# ---------------------------------------------------------------
# Fill, database and netlist
# ---------------------------------------------------------------
filler_placement $filler_cells
global_connect
check_placement -verbose

write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog -remove_cells $filler_cells $eco_dir/final.v

# ---------------------------------------------------------------
# Reports on the scaled extraction
# ---------------------------------------------------------------
extract_scaled final
report_stage eco_1_2
report_corners eco_1_2

# The scan enable's bound of one shift cycle to the scan flops of both
# clocks (constraints/rce_top.func.sdc), the worst setup and hold path to
# each, on the final extraction
set file [open $eco_dir/reports/eco_1_2_scan_enable.rpt w]
puts $file "Scan enable to the scan flops of each clock, with FLOW_SCAN_EN_AXI_CYCLES = $::env(FLOW_SCAN_EN_AXI_CYCLES)"
close $file
foreach clock {core_clk axi_clk} {
    foreach side {max min} {
        sta::with_output_to_variable paths {
            report_checks -from [get_ports scan_en] -to [get_clocks $clock] -path_delay $side \
                -format full_clock_expanded -digits 1
        }
        set file [open $eco_dir/reports/eco_1_2_scan_enable.rpt a]
        puts $file "\n=== scan_en to $clock, [expr {$side eq {max} ? {setup} : {hold}}]\n$paths"
        close $file
        if {![regexp {(-?[0-9.]+)\s+slack} $paths -> slack]} { error "ECO 1.2: no path from scan_en to $clock ($side)" }
        puts "ECO 1.2: scan_en to $clock, $side: slack $slack ps"
    }
}

# Stitch report of every chain, traced in the final netlist. The change adds
# no register, so every chain keeps its flops.
set final_chains [scan_chains]
report_scan_chains $final_chains
if {[lsort -integer [dict keys $final_chains]] ne [lsort -integer [dict keys $chains]]} {
    error "Scan: chains [lsort -integer [dict keys $final_chains]] after the ECO"
}
dict for {index members} $final_chains {
    if {$members ne [dict get $chains $index]} { error "Scan: chain $index changed its flops or their order" }
    if {[llength $members] > $scan_chain_limit} { error "Scan: chain $index holds [llength $members] flops" }
}

# Changes against the start
set added [dict create]
set resized 0
set moved 0
set left_banned {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {[cell_class $inst] eq "filler"} continue
    foreach pattern $banned {
        if {[string match $pattern $master_name]} { lappend left_banned [plain_name $inst] }
    }
    if {![dict exists $start_cells $name]} {
        dict incr added [cell_class $inst]
        continue
    }
    if {[lindex [dict get $start_cells $name] 0] ne $master_name} { incr resized }
    if {[lrange [dict get $start_cells $name] 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]]} { incr moved }
}
set removed 0
dict for {name state} $start_cells {
    if {[$block findInst $name] eq "NULL"} { incr removed }
}
set violations 0
if {[file exists $drc_report]} {
    set file [open $drc_report]
    set violations [regexp -all -line {^violation type} [read $file]]
    close $file
}

# New cells and changed connections
set file [open $eco_dir/reports/eco_1_2_cells.rpt w]
puts $file "Cells added by the release 1.2 ECO of $::env(LEVEL), as placed"
puts $file [format "  %-40s %-24s %9s %9s" instance master x y]
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] || [cell_class $inst] eq "filler"} continue
    lassign [$inst getLocation] x y
    puts $file [format "  %-40s %-24s %9.3f %9.3f" [plain_name $inst] [[$inst getMaster] getName] \
                    [expr {$x / $units}] [expr {$y / $units}]]
}
puts $file "\nCells removed by the edit: $removed_cells"
puts $file "\nPins of existing cells connected anew by the edit"
puts $file [format "  %-56s %-24s %s" pin before after]
foreach edit $eco_edits {
    puts $file [format "  %-56s %-24s %s" {*}$edit]
}
close $file
set file [open $eco_dir/reports/eco_1_2_cells.rpt]
puts [read $file]
close $file

set file [open $eco_dir/reports/eco_1_2_summary.rpt w]
puts $file "Release 1.2 ECO of $::env(LEVEL)"
dict for {class count} $added {
    puts $file [format "  %-28s %8d" "added, $class" $count]
}
puts $file [format "  %-28s %8d" "resized by repair" $resized]
puts $file [format "  %-28s %8d" "removed, edit and repair" $removed]
puts $file [format "  %-28s %8d" "moved" $moved]
puts $file [format "  %-28s %8d" "banned instances" [llength $left_banned]]
puts $file [format "  %-28s %8d" "nets routed again" [llength $rerouted]]
puts $file [format "  %-28s %8d" "rounds after routing" [expr {$round - 1}]]
puts $file [format "  %-28s %8d" "route violations" $violations]
puts $file [format "  %-28s %8s" "antenna violations" $antennas]
puts $file "\nWorst slack, ps, scaled extraction   setup slow   hold slow   setup fast   hold fast"
puts $file [format "  %-34s %12s %11s %12s %11s" start {*}$slack_start]
puts $file [format "  %-34s %12s %11s %12s %11s" ECO {*}[corner_slacks]]
close $file
set file [open $eco_dir/reports/eco_1_2_summary.rpt]
puts [read $file]
close $file

if {$left_banned ne ""} { error "ECO 1.2: banned instances [lrange $left_banned 0 9]" }
if {[frozen_layout] ne $start_layout} { error "ECO 1.2: outline, pins or macro placement changed" }
