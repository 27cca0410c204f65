# ---------------------------------------------------------------
# stage_eco.tcl  Setup ECO on the routed database of a level
# ---------------------------------------------------------------

source flow/lib/read_design.tcl
source flow/lib/reports.tcl
source flow/lib/parasitics.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/$::env(LEVEL)/clock.tcl

read_built_stage $::env(LEVEL_DIR)/5_route.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer

# The routing stage's extraction of this database
read_routed_parasitics $::env(LEVEL_DIR)/5_route.spef

# Global routes of the design as routed, so that only changed nets are
# routed again
global_route -start_incremental

# Cells on the failing setup paths are resized in place. Buffers are neither
# added nor removed, so that the hold buffers stay.
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_buffer_removal \
    -skip_gate_cloning -max_passes 50

# Hold on the extracted wires
# The clock and global-route stages repair hold on estimates, with a margin
# for what routing usually takes. Ends that miss the ECO's margin on the
# routed extraction get buffers, and those that meet it are left alone.
# Gates with one signal on two inputs are timed as switching together here,
# as in the stages before, and one at a time again afterwards.
set routed_hold_options {}
tool_hook routed_hold
with_hold_timing { repair_timing -hold -hold_margin $eco_hold_margin {*}$routed_hold_options }
report_stage 5_eco_repaired

# Only new and resized cells move in legalisation
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose
puts "ECO: [llength $changed] cells resized or added"

# The wires of every net on a changed cell are routed again
set nets {}
foreach inst $changed {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: [dict size $nets] nets routed again"
global_route -end_incremental -verbose
detailed_route -output_drc $::env(LEVEL_DIR)/reports/5_eco_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
check_antennas -report_file $::env(LEVEL_DIR)/reports/5_eco_antenna.rpt

write_db $::env(LEVEL_DIR)/5_eco.odb
write_def $::env(LEVEL_DIR)/5_eco.def

# Reports on extracted wires
extract_routed_parasitics 5_eco
report_stage 5_eco
report_corners 5_eco
