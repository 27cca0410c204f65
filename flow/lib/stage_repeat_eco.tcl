# ---------------------------------------------------------------
# stage_repeat_eco.tcl  Release 1.1 repeat bit on the routed top
# ---------------------------------------------------------------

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
# The top after the kit update ECO, in its environment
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
puts "Repeat ECO: [llength $banned] banned cells, [dict size $barred] library cells barred"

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

# Timing of the start, on the kit update ECO's own scaled extraction. Later
# extractions take the same scaled rules.
set ::env(EXTRACTION_RULES) $kit_dir/rcx_scaled.rules
read_routed_parasitics $start_dir/final.spef
report_corners repeat_eco_start
set slack_start [corner_slacks]
global_route -start_incremental

# ---------------------------------------------------------------
# Logic of the change
# ---------------------------------------------------------------
# Registers and gates that the change joins, by their names in the RTL
set seen_flop    [find_instance {u_encoder.check_seen$*}]
set enable_flop  [find_instance {u_encoder.check_enable$*}]
set push_flop    [find_instance {u_encoder.alert_push$*}]
set dropped_flop [find_instance {u_encoder.alert_dropped$*}]
set bitmap_gates {}
foreach inst [find_instances {u_encoder.gen_slot\[*\].u_reported_gate.*}] {
    if {[[$inst getMaster] findMTerm ENA] ne "NULL"} { lappend bitmap_gates $inst }
}
set action_table [find_instance {u_encoder.u_action_table.u_macro}]
set valid_flop   [find_instance {u_encoder.action_valid$*}]

# The new register takes the name that synthesis gives it in the patched
# RTL, so that the equivalence check pairs the two.
set repeat_name  {u_encoder.check_repeat$_SDFF_PP0_}

# ---------------------------------------------------------------
# check_repeat and its D logic
# ---------------------------------------------------------------
# check_enable takes bit 31 of the action word that action_rule[1:0]
# selects from the table's read data. The gates between the table and its
# D pin are copied, with each read bit 31 + 32w replaced by bit 30 + 32w,
# and the select terms shared. The last gate, a NAND2 of two AOI22, becomes
# an AOI21 whose third input is ~action_valid, so that the register loads
# the bit only with a pick.
set enable_root [[driver_term [pin_net $enable_flop D]] getInst]
if {![string match NAND2* [[$enable_root getMaster] getName]]} {
    error "Repeat ECO: check_enable's D is driven by [[$enable_root getMaster] getName], not a NAND2"
}

proc reaches_table {inst} {
    set name [$inst getName]
    if {[dict exists $::table_memo $name]} { return [dict get $::table_memo $name] }
    set found 0
    foreach term [$inst getITerms] {
        if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
        set driver [driver_term [$term getNet]]
        if {$driver eq "NULL"} continue
        set source [$driver getInst]
        if {$source eq $::action_table} { set found 1 } elseif {![ends_cone $source] && [reaches_table $source]} { set found 1 }
    }
    dict set ::table_memo $name $found
    return $found
}

# The net of a copy's input: the read bit below for a table output, the
# copy's net for a copied gate, else the same net
proc repeat_input {net} {
    set driver [driver_term $net]
    if {$driver eq "NULL"} { return $net }
    set source [$driver getInst]
    if {$source eq $::action_table} {
        if {![regexp {^(.*)\[([0-9]+)\]$} [[$driver getMTerm] getName] -> bus bit] || $bit % 32 != 31} {
            error "Repeat ECO: check_enable reads [pin_key $driver], not bit 31 of a word"
        }
        return [pin_net $source "$bus\[[expr {$bit - 1}]\]"]
    }
    if {[dict exists $::copies [$source getName]]} {
        return [pin_net [dict get $::copies [$source getName]] [[$driver getMTerm] getName]]
    }
    return $net
}

set table_memo [dict create]
set copies [dict create]
set cone {}
set pending [list $enable_root]
while {$pending ne ""} {
    set inst [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach term [$inst getITerms] {
        if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
        set driver [driver_term [$term getNet]]
        if {$driver eq "NULL"} continue
        set source [$driver getInst]
        if {$source eq $action_table || [ends_cone $source] || $source in $cone} continue
        if {[reaches_table $source]} {
            lappend cone $source
            lappend pending $source
        }
    }
}

# Copies are made first and wired after, so that each finds its inputs'
# copies.
set index 0
foreach inst $cone {
    dict set copies [$inst getName] [copy_cell $inst eco_repeat_select_$index]
    incr index
}
foreach inst $cone {
    set copy [dict get $copies [$inst getName]]
    foreach term [$copy getITerms] {
        if {![$term isInputSignal]} continue
        set net [repeat_input [pin_net $inst [[$term getMTerm] getName]]]
        if {$net ne [$term getNet]} {
            $term disconnect
            $term connect $net
        }
    }
}

# action_valid's QN holds ~action_valid, the AOI21's third input. It is
# taken from its buffer tree where it stands nearest, and a buffer drives
# the new branch, since action_valid stands some 170 um east of
# check_enable and its flop would not drive that wire within the slew
# limit. New gates start small, and the repairs size them where timing
# asks.
set select_master AOI21xp5_ASAP7_75t_R
set valid_source [nearest_tree_net [pin_net $valid_flop QN] 0 [inst_centre $enable_root]]
set valid_buffer [new_cell BUFx4f_ASAP7_75t_R eco_repeat_valid_buffer [[[driver_term $valid_source] getInst] getLocation]]
connect $valid_buffer A $valid_source
connect $valid_buffer Y [new_net eco_repeat_valid_n]
set valid_net [pin_net $valid_buffer Y]
set select_cell [new_cell $select_master eco_repeat_valid [$enable_root getLocation]]
connect $select_cell A1 [repeat_input [pin_net $enable_root A]]
connect $select_cell A2 [repeat_input [pin_net $enable_root B]]
connect $select_cell B $valid_net
connect $select_cell Y [new_net eco_repeat_next]

# The register, a scan flop like check_enable. Its QN holds ~check_repeat,
# the polarity that synthesis gives it.
set repeat_flop [new_cell [[$enable_flop getMaster] getName] $repeat_name [$enable_flop getLocation]]
connect $repeat_flop D [pin_net $select_cell Y]
connect $repeat_flop QN [new_net eco_repeat_n]
set repeat_n [pin_net $repeat_flop QN]

puts "Repeat ECO: check_repeat from [llength $cone] copied gates, loaded with [$valid_source getName]"

# ---------------------------------------------------------------
# send, claim and drop
# ---------------------------------------------------------------
# check_seen reaches alert_push and alert_dropped, where it is replaced by
# (check_seen & ~check_repeat), and the bitmap clock-gate enables and its
# own D through the look-ahead, where it is replaced by
# (check_seen | check_repeat). Its QN holds ~check_seen, so the two new
# nets hold the complements: seen_n | repeat and seen_n & repeat_n. A gate
# that reaches both kinds of endpoint is copied, the copy serving alert_push
# and alert_dropped. A buffer on both sides stays with the bitmaps, and the
# loads on the other side take the copy's net directly. Scan inputs keep
# check_seen itself.
set seen_n [pin_net $seen_flop QN]

set endpoint_class [dict create]
dict set endpoint_class [pin_key [$push_flop findITerm D]] send
dict set endpoint_class [pin_key [$dropped_flop findITerm D]] send
dict set endpoint_class [pin_key [$seen_flop findITerm D]] claim
foreach gate $bitmap_gates {
    dict set endpoint_class [pin_key [$gate findITerm ENA]] claim
}
if {[llength $bitmap_gates] == 0} { error "Repeat ECO: no bitmap clock gates" }

# Kinds of endpoint behind a load pin
set class_memo [dict create]
proc load_classes {term} {
    set key [pin_key $term]
    if {[dict exists $::endpoint_class $key]} { return [list [dict get $::endpoint_class $key]] }
    if {[[$term getMTerm] getName] eq "SI"} { return scan }
    set inst [$term getInst]
    if {[ends_cone $inst]} { error "Repeat ECO: check_seen reaches $key, which the change does not name" }
    set name [$inst getName]
    if {![dict exists $::class_memo $name]} {
        set classes {}
        foreach out [output_terms $inst] {
            if {[[$out getNet] getBTerms] ne ""} { error "Repeat ECO: check_seen reaches a port through [pin_key $out]" }
            foreach load [input_terms [$out getNet]] { lappend classes {*}[load_classes $load] }
        }
        dict set ::class_memo $name [lsort -unique $classes]
    }
    return [dict get $::class_memo $name]
}

set shared {}
set copy_index 0
proc substitute {net versions} {
    foreach term [input_terms $net] {
        set classes [load_classes $term]
        if {$classes eq "scan"} continue
        if {[llength $classes] == 1} {
            set target [dict get $versions $classes]
            if {$target ne $net} { reconnect $term $target }
            continue
        }
        if {$classes ne {claim send}} { error "Repeat ECO: [pin_key $term] reaches scan and logic endpoints" }

        set inst [$term getInst]
        if {[$inst getName] in $::shared} { error "Repeat ECO: check_seen reaches [plain_name $inst] twice" }
        lappend ::shared [$inst getName]
        set outputs [output_terms $inst]
        if {[llength $outputs] != 1} { error "Repeat ECO: [plain_name $inst] has [llength $outputs] outputs" }
        set out [[lindex $outputs 0] getNet]
        if {[dict get $versions claim] ne $net} { reconnect $term [dict get $versions claim] }
        if {[is_buffer $inst]} {
            substitute $out [dict create claim $out send [dict get $versions send]]
        } else {
            set copy [copy_cell $inst eco_send_copy_$::copy_index]
            incr ::copy_index
            set pin [[$term getMTerm] getName]
            reconnect [$copy findITerm $pin] [dict get $versions send]
            substitute $out [dict create claim $out send [pin_net $copy [[[lindex $outputs 0] getMTerm] getName]]]
        }
    }
}

set invert_master INVx1_ASAP7_75t_R
set or_master     OR2x2_ASAP7_75t_R
set and_master    AND2x2_ASAP7_75t_R
set seen_point    [$seen_flop getLocation]
set invert_cell [new_cell $invert_master eco_repeat_invert $seen_point]
connect $invert_cell A $repeat_n
connect $invert_cell Y [new_net eco_repeat]
set plain_cell [new_cell $or_master eco_seen_plain $seen_point]
set claim_cell [new_cell $and_master eco_seen_or_repeat $seen_point]
set seen_plain_n [new_net eco_seen_plain_n]
set seen_or_repeat_n [new_net eco_seen_or_repeat_n]

# The loads are traced before the new gates join check_seen's net.
substitute $seen_n [dict create send $seen_plain_n claim $seen_or_repeat_n]
connect $plain_cell A $seen_n
connect $plain_cell B [pin_net $invert_cell Y]
connect $plain_cell Y $seen_plain_n
connect $claim_cell A $seen_n
connect $claim_cell B $repeat_n
connect $claim_cell Y $seen_or_repeat_n
puts "Repeat ECO: [llength $shared] gates shared by both kinds of endpoint, $copy_index copied"

# ---------------------------------------------------------------
# Clock, scan enable and scan chain
# ---------------------------------------------------------------
place_new_cells $eco_cells 6
set repeat_point [inst_centre $repeat_flop]

# Clock from the leaf of core_clk that drives the nearest ungated flop
set leaves [dict create]
foreach entry [tree_nets [[$block findBTerm $clock_port] getNet]] {
    lassign $entry net parity
    if {$parity == 0} { dict set leaves [$net getName] $net }
}
set clock_net ""
foreach inst [$block getInsts] {
    if {$inst eq $repeat_flop || [[$inst getMaster] findMTerm SI] eq "NULL"} continue
    set term [$inst findITerm CLK]
    if {[$term getNet] eq "NULL" || ![dict exists $leaves [[$term getNet] getName]]} continue
    set gap [distance [inst_centre $inst] $repeat_point]
    if {$clock_net eq "" || $gap < $clock_gap} {
        set clock_net [$term getNet]
        set clock_gap $gap
    }
}
connect $repeat_flop CLK $clock_net

# The chain of the nearest core_clk scan flop takes the new flop behind
# that flop, or ahead of it where it ends the chain, with its scan enable.
set chains [scan_chains]
set neighbour ""
dict for {index members} $chains {
    if {[clock_root [[lindex $members 0] findITerm CLK]] ne $clock_port} continue
    foreach inst $members {
        set gap [distance [inst_centre $inst] $repeat_point]
        if {$neighbour eq "" || $gap < $neighbour_gap} {
            set neighbour $inst
            set neighbour_gap $gap
            set splice_chain $index
        }
    }
}
set members [dict get $chains $splice_chain]
if {[llength $members] + 1 > $scan_chain_limit} { error "Scan: chain $splice_chain would exceed $scan_chain_limit flops" }
if {$neighbour ne [lindex $members end]} {
    set successor [lindex [lindex [scan_loads [pin_net $neighbour QN]] 0] 1]
    connect $repeat_flop SI [$successor getNet]
    reconnect $successor $repeat_n
} else {
    connect $repeat_flop SI [pin_net $neighbour SI]
    reconnect [$neighbour findITerm SI] $repeat_n
}
set enable_net [pin_net $neighbour SE]
if {[clock_root [$neighbour findITerm SE]] ne $scan_enable_port} {
    error "Repeat ECO: the scan enable of [plain_name $neighbour] comes from [clock_root [$neighbour findITerm SE]]"
}
connect $repeat_flop SE $enable_net
puts "Repeat ECO: check_repeat on chain $splice_chain beside [plain_name $neighbour], clock [$clock_net getName],\
      scan enable [$enable_net getName]"

global_connect
place_new_cells $eco_cells 6
write_verilog -remove_cells $filler_cells $eco_dir/edited.v

# ---------------------------------------------------------------
# Placement and repairs
# ---------------------------------------------------------------
legalise $start_cells
record_phase edit
write_db $eco_dir/1_edit.odb
report_corners repeat_eco_edited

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
    if {[llength $line] > 0 && [dict exists $new_pins [lindex $line 0]]} { lappend limit_misses [lindex $line 0] }
}
if {$limit_misses ne ""} {
    error "Repeat ECO: over a slew, load or fanout limit on the nets of new cells: [lsort -unique $limit_misses]"
}

repair_timing -setup -setup_margin $eco_setup_margin {*}$eco_setup_options
record_phase setup
with_hold_timing { repair_timing -hold -hold_margin $eco_hold_margin {*}$eco_hold_options }
record_phase hold
report_corners repeat_eco_repaired

legalise $tables(edit)
record_phase placed
write_db $eco_dir/2_placed.odb

# ---------------------------------------------------------------
# Routing
# ---------------------------------------------------------------
set drc_report $eco_dir/reports/repeat_eco_drc.rpt
set rerouted [route_changes $start_cells $start_nets $drc_report [list $bottom_layer $top_layer]]
write_db $eco_dir/3_routed.odb
extract_scaled routed
report_corners repeat_eco_routed

# Rounds on the routed extraction, as in the kit update ECO
set eco_rounds 2
proc needs_round {} {
    expr {[corner_slack slow max] < $::eco_setup_margin
          || [with_hold_timing {expr {min([corner_slack slow min], [corner_slack fast min])}}] < 0}
}
for {set round 1} {$round <= $eco_rounds && [needs_round]} {incr round} {
    puts "Repeat ECO: round $round on the routed extraction"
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
    report_corners repeat_eco_round$round
}
set rerouted [lsort -unique $rerouted]
set antennas [check_antennas -report_file $eco_dir/reports/repeat_eco_antenna.rpt]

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
report_stage repeat_eco
report_corners repeat_eco

# Stitch report of every chain, traced in the final netlist. Every chain
# keeps its length but the one that took check_repeat.
set final_chains [scan_chains]
report_scan_chains $final_chains
if {[lsort -integer [dict keys $final_chains]] ne [lsort -integer [dict keys $chains]]} {
    error "Scan: chains [lsort -integer [dict keys $final_chains]] after the ECO"
}
dict for {index members} $final_chains {
    set expected [expr {[llength [dict get $chains $index]] + ($index == $splice_chain)}]
    if {[llength $members] != $expected} { error "Scan: chain $index holds [llength $members] flops, not $expected" }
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
set file [open $eco_dir/reports/repeat_eco_cells.rpt w]
puts $file "Cells added by the repeat ECO of $::env(LEVEL), as placed"
puts $file [format "  %-40s %-24s %9s %9s" instance master x y]
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] || [cell_class $inst] eq "filler"} continue
    lassign [$inst getLocation] x y
    puts $file [format "  %-40s %-24s %9.3f %9.3f" [plain_name $inst] [[$inst getMaster] getName] \
                    [expr {$x / $units}] [expr {$y / $units}]]
}
puts $file "\nPins of existing cells connected anew by the edit"
puts $file [format "  %-56s %-24s %s" pin before after]
foreach edit $eco_edits {
    puts $file [format "  %-56s %-24s %s" {*}$edit]
}
close $file
set file [open $eco_dir/reports/repeat_eco_cells.rpt]
puts [read $file]
close $file

set file [open $eco_dir/reports/repeat_eco_summary.rpt w]
puts $file "Repeat ECO of $::env(LEVEL)"
dict for {class count} $added {
    puts $file [format "  %-28s %8d" "added, $class" $count]
}
puts $file [format "  %-28s %8d" "resized by repair" $resized]
puts $file [format "  %-28s %8d" "removed by repair" $removed]
puts $file [format "  %-28s %8d" "moved" $moved]
puts $file [format "  %-28s %8d" "banned instances" [llength $left_banned]]
puts $file [format "  %-28s %8d" "nets routed again" [llength $rerouted]]
puts $file [format "  %-28s %8d" "rounds after routing" [expr {$round - 1}]]
puts $file [format "  %-28s %8d" "route violations" $violations]
puts $file [format "  %-28s %8s" "antenna violations" $antennas]
puts $file [format "  %-28s %8s" "chain of check_repeat" $splice_chain]
puts $file [format "  %-28s %8d" "flops on that chain" [llength [dict get $final_chains $splice_chain]]]
puts $file "\nWorst slack, ps, scaled extraction   setup slow   hold slow   setup fast   hold fast"
puts $file [format "  %-34s %12s %11s %12s %11s" start {*}$slack_start]
puts $file [format "  %-34s %12s %11s %12s %11s" ECO {*}[corner_slacks]]
close $file
set file [open $eco_dir/reports/repeat_eco_summary.rpt]
puts [read $file]
close $file

if {$left_banned ne ""} { error "Repeat ECO: banned instances [lrange $left_banned 0 9]" }
if {[frozen_layout] ne $start_layout} { error "Repeat ECO: outline, pins or macro placement changed" }
