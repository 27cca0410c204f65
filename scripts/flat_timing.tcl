# ---------------------------------------------------------------
# flat_timing.tcl  Timing of the top with its partitions' netlists
# ---------------------------------------------------------------

set corner    $::env(CORNER)
set out_dir   $::env(OUT_DIR)
set scope     [expr {[info exists ::env(SCOPE)] ? $::env(SCOPE) : "flat"}]
set mode      [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set started   [clock milliseconds]
set label     "flat_timing $corner[expr {$mode eq "func" ? "" : " $mode"}]"
if {$scope eq "partition"} { append label " partition alone" }
set alone_file $out_dir/partition_alone.txt
file mkdir $out_dir

# Last line and exit status
proc finish {verdict detail} {
    puts "$::label: $verdict $detail"
    exit [expr {$verdict eq "FAIL"}]
}

proc value_ps {number} { format %.1f $number }

# Worst slack of the paths from and to the given cells, with its ends
proc worst_between {side cells} {
    set worst {}
    foreach path [find_timing_paths -path_delay $side -from $cells -to $cells -group_path_count 1] {
        set slack [get_property $path slack]
        if {[llength $worst] && $slack >= [lindex $worst 0]} continue
        set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    return $worst
}

# ---------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------
if {$scope eq "partition"} {
    set inputs [list $::env(PARTITION_NETLIST) $::env(PARTITION_SPEF) $::env(PARTITION_SDC)]
} else {
    set inputs [list $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(TOP_SDC) \
                    $::env(PARTITION_NETLIST) $::env(PARTITION_SPEF) $alone_file]
}
foreach file [concat $::env(TECH_LEF) $::env(LEF_FILES) $::env(LIB_FILES) $inputs] {
    if {![file readable $file]} { finish FAIL "cannot read $file" }
}

# Libraries
# The partition's own LEF and Liberty views are never read here, so that
# link_design takes its netlist.
set failed [catch {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(LEF_FILES) { read_lef $lef }
    foreach lib $::env(LIB_FILES) { read_liberty $lib }
} message]
if {$failed} { finish FAIL "cannot read the libraries: $message" }

# ---------------------------------------------------------------
# Partition alone
# ---------------------------------------------------------------
# Endpoints that the partition's own constraints leave untimed, for the
# flat run to compare with
if {$scope eq "partition"} {
    set failed [catch {
        read_verilog $::env(PARTITION_NETLIST)
        link_design rce_partition
        read_spef $::env(PARTITION_SPEF)
        set ::clock_tree_built 1
        read_sdc $::env(PARTITION_SDC)
        set_propagated_clock [all_clocks]
    } message]
    if {$failed} { finish FAIL "cannot read the partition: $message" }

    check_setup -verbose -unconstrained_endpoints > $out_dir/partition_unconstrained.rpt
    set report [open $out_dir/partition_unconstrained.rpt]
    set untimed [lsearch -all -inline -regexp [split [read $report] "\n"] {^\s+\S}]
    close $report

    report_checks -path_delay max -group_path_count 5 -digits 1 > $out_dir/partition_setup.rpt
    report_checks -path_delay min -group_path_count 5 -digits 1 > $out_dir/partition_hold.rpt

    set cells [get_cells *]
    set alone [open $alone_file w]
    puts $alone [format "setup_wns %.2f" [sta::worst_slack -max]]
    puts $alone [format "setup_tns %.2f" [sta::total_negative_slack -max]]
    puts $alone [format "hold_wns %.2f" [sta::worst_slack -min]]
    puts $alone [format "setup_inside %.2f" [lindex [worst_between max $cells] 0]]
    puts $alone [format "hold_inside %.2f" [lindex [worst_between min $cells] 0]]
    foreach endpoint $untimed { puts $alone "untimed [string trim $endpoint]" }
    close $alone
    finish done "setup WNS [value_ps [sta::worst_slack -max]] ps, hold WNS [value_ps [sta::worst_slack -min]] ps,\
        [llength $untimed] untimed endpoints"
}

# ---------------------------------------------------------------
# Top and partitions
# ---------------------------------------------------------------
# The hierarchy is kept, so that each copy's parasitics land under its own
# instance. Each copy gets its own module name in the linked design.
set failed [catch {
    read_verilog $::env(TOP_NETLIST)
    read_verilog $::env(PARTITION_NETLIST)
    link_design -hier rce_top
} message]
if {$failed} { finish FAIL "cannot link rce_top: $message" }

set partitions [lmap cell [get_cells -filter "is_hierarchical == 1 && ref_name =~ rce_partition*" *] {
    get_full_name $cell
}]
if {[llength $partitions] != 4} { finish FAIL "found [llength $partitions] partition instances, not 4: $partitions" }

proc inside {name} {
    foreach path $::partitions { if {[string match $path/* $name]} { return 1 } }
    return 0
}

# Parasitics, one copy of the partition's for each instance
set spef_paths $partitions
if {[info exists ::env(PARTITION_PATHS)] && $::env(PARTITION_PATHS) ne ""} { set spef_paths $::env(PARTITION_PATHS) }
set failed [catch {
    read_spef $::env(TOP_SPEF)
    foreach path $spef_paths { read_spef -path $path $::env(PARTITION_SPEF) }
} message]
if {$failed} { finish FAIL "cannot read the parasitics: $message" }

# Constraints
# Port budgets count from the mean clock arrival at the top's own
# registers, as in the top's sign-off, where the partitions are timing
# views. The partitions' registers are hidden from that mean while the
# constraints are read.
rename ::all_registers ::every_register
proc ::all_registers {args} {
    lmap pin [::every_register {*}$args] {
        if {[inside [get_full_name $pin]]} continue
        set pin
    }
}
set failed [catch {
    set ::clock_tree_built 1
    read_sdc $::env(TOP_SDC)
    set_propagated_clock [all_clocks]
    set references [dict create]
    foreach clock {core_clk axi_clk} {
        dict set references $clock [get_full_name [dict get [at_mean_arrival $clock] -reference_pin]]
    }
} message]
rename ::all_registers {}
rename ::every_register ::all_registers
if {$failed} { finish FAIL "cannot read $::env(TOP_SDC): $message" }

# The top's constraints derate only its own memories, since the partition
# was a timing view there. Its memories get the derate of its own
# constraints here.
foreach macro {fakeram7_256x32 fakeregfile_128x64 fakeram7_64x256} {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
    set_timing_derate -cell_delay -late  1.10 [get_lib_cells */$macro]
}

# ---------------------------------------------------------------
# Parasitic annotation
# ---------------------------------------------------------------
# A driver without a load, or without any net, may have no net in the
# extraction. Such drivers (the unread half of the flow tag memory, a tie
# cell in each partition, unread AXI inputs, an adder's unused output) are
# counted apart. A name that can't be found again counts as loaded.
report_parasitic_annotation -report_unannotated > $out_dir/annotation.rpt
set report [open $out_dir/annotation.rpt]
set section ""
set unannotated {}
set partial {}
set unloaded 0
foreach line [split [read $report] "\n"] {
    if {[regexp {^Found \d+ unannotated} $line]} { set section unannotated; continue }
    if {[regexp {^Found \d+ partially} $line]} { set section partial; continue }
    if {![regexp {^\s+(\S.*)$} $line -> name] || $section eq ""} continue
    set driver [get_pins -quiet $name]
    if {![llength $driver]} { set driver [get_ports -quiet $name] }
    if {[llength $driver] == 1} {
        set net [get_nets -quiet -of_objects $driver]
        if {![llength $net] || ([llength $net] == 1 &&
                [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2)} {
            incr unloaded
            continue
        }
    }
    lappend $section $name
}
close $report

# ---------------------------------------------------------------
# Whole design
# ---------------------------------------------------------------
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns  [sta::worst_slack -min]
set hold_tns  [sta::total_negative_slack -min]
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $out_dir/hold.rpt

# Untimed endpoints, inside the partitions those that their own run times
check_setup -verbose -unconstrained_endpoints > $out_dir/unconstrained.rpt
set report [open $out_dir/unconstrained.rpt]
set untimed [lmap line [lsearch -all -inline -regexp [split [read $report] "\n"] {^\s+\S}] { string trim $line }]
close $report

set alone [dict create]
set untimed_alone {}
set report [open $alone_file]
foreach line [split [read $report] "\n"] {
    if {[regexp {^untimed (.*)$} $line -> name]} { lappend untimed_alone $name; continue }
    if {[regexp {^(\S+)\s+(\S+)$} $line -> key value]} { dict set alone $key $value }
}
close $report

set untimed_inside 0
set newly_untimed {}
foreach endpoint $untimed {
    foreach path $partitions {
        if {![string match $path/* $endpoint]} continue
        incr untimed_inside
        if {[string range $endpoint [string length $path/] end] ni $untimed_alone} { lappend newly_untimed $endpoint }
    }
}

# Register to register inside the partitions, against the same paths alone
set partition_cells {}
foreach path $partitions { lappend partition_cells {*}[get_cells $path/*] }
set setup_inside [worst_between max $partition_cells]
set hold_inside  [worst_between min $partition_cells]

# ---------------------------------------------------------------
# Paths across the partition boundary
# ---------------------------------------------------------------
set partition_inputs  {}
set partition_outputs {}
foreach path $partitions {
    lappend partition_inputs  {*}[get_pins -filter "direction == input" $path/*]
    lappend partition_outputs {*}[get_pins -filter "direction == output" $path/*]
}

# The worst paths of one kind, one to an endpoint: {slack start end}
proc boundary_paths {side kind through} {
    set found {}
    foreach path [find_timing_paths -path_delay $side {*}$through -group_path_count 200 -endpoint_path_count 1] {
        set start [get_full_name [get_property $path startpoint]]
        set end   [get_full_name [get_property $path endpoint]]
        if {$kind eq "top_to_partition" && [inside $start]} continue
        if {$kind eq "partition_to_top" && [inside $end]} continue
        lappend found [list [get_property $path slack] $start $end]
    }
    lrange [lsort -real -index 0 $found] 0 4
}

set boundary [dict create]
foreach side {max min} {
    dict set boundary $side top_to_partition \
        [boundary_paths $side top_to_partition [list -through $partition_inputs]]
    dict set boundary $side partition_to_top \
        [boundary_paths $side partition_to_top [list -through $partition_outputs]]
    dict set boundary $side partition_to_partition \
        [boundary_paths $side partition_to_partition [list -through $partition_outputs -through $partition_inputs]]
    report_checks -path_delay $side -through $partition_inputs -group_path_count 3 -digits 1 \
        > $out_dir/boundary_in_$side.rpt
    report_checks -path_delay $side -through $partition_outputs -group_path_count 3 -digits 1 \
        > $out_dir/boundary_out_$side.rpt
}

# ---------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------
# Setup is judged at the slow corner, hold at the fast one.
set problems {}
if {[llength $unannotated]} { lappend problems "[llength $unannotated] nets unannotated" }
if {[llength $partial]} { lappend problems "[llength $partial] nets partly annotated" }
if {[llength $newly_untimed]} { lappend problems "[llength $newly_untimed] endpoints untimed that the partition alone times" }
if {$corner eq "SS" && $setup_wns < 0} { lappend problems "setup WNS [value_ps $setup_wns] ps" }
if {$corner eq "FF" && $hold_wns < 0} { lappend problems "hold WNS [value_ps $hold_wns] ps" }

set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
set status [open /proc/[pid]/status]
regexp {VmHWM:\s+(\d+)} [read $status] -> peak_kb
close $status

# ---------------------------------------------------------------
# Summary
# ---------------------------------------------------------------
set summary [open $out_dir/summary.txt w]
puts $summary "Flat timing of rce_top at $corner, $mode mode"
puts $summary ""
puts $summary [format "%-22s %s" "Top netlist" $::env(TOP_NETLIST)]
puts $summary [format "%-22s %s" "Top parasitics" $::env(TOP_SPEF)]
puts $summary [format "%-22s %s" "Partition netlist" $::env(PARTITION_NETLIST)]
puts $summary [format "%-22s %s" "Partition parasitics" $::env(PARTITION_SPEF)]
puts $summary [format "%-22s %s" "Read under" [join $spef_paths " "]]
puts $summary [format "%-22s %s" "Constraints" $::env(TOP_SDC)]
dict for {clock pin} $references { puts $summary [format "%-22s %s" "Ports of $clock from" $pin] }
puts $summary ""
puts $summary [format "%-34s %10s %10s" "Figure" "Flat" "Alone"]
puts $summary [format "%-34s %10s %10s" "Setup WNS (ps)" [value_ps $setup_wns] [value_ps [dict get $alone setup_wns]]]
puts $summary [format "%-34s %10s %10s" "Setup TNS (ps)" [value_ps $setup_tns] [value_ps [dict get $alone setup_tns]]]
puts $summary [format "%-34s %10s %10s" "Hold WNS (ps)" [value_ps $hold_wns] [value_ps [dict get $alone hold_wns]]]
puts $summary [format "%-34s %10s" "Hold TNS (ps)" [value_ps $hold_tns]]
puts $summary [format "%-34s %10s %10s" "Setup WNS inside partitions (ps)" \
                   [value_ps [lindex $setup_inside 0]] [value_ps [dict get $alone setup_inside]]]
puts $summary [format "%-34s %10s %10s" "Hold WNS inside partitions (ps)" \
                   [value_ps [lindex $hold_inside 0]] [value_ps [dict get $alone hold_inside]]]
puts $summary [format "%-34s %10d" "Unannotated nets" [llength $unannotated]]
puts $summary [format "%-34s %10d" "Partly annotated nets" [llength $partial]]
puts $summary [format "%-34s %10d" "Unannotated drivers without load" $unloaded]
puts $summary [format "%-34s %10d" "Untimed endpoints" [llength $untimed]]
puts $summary [format "%-34s %10d %10d" "Untimed endpoints in partitions" $untimed_inside [llength $untimed_alone]]
puts $summary [format "%-34s %10d" "Of those, timed alone" [llength $newly_untimed]]
puts $summary [format "%-34s %10.1f" "Run time (s)" $seconds]
puts $summary [format "%-34s %10.1f" "Peak memory (MB)" [expr {$peak_kb / 1024.0}]]
foreach side {max min} {
    puts $summary ""
    puts $summary "Worst [expr {$side eq "max" ? "setup" : "hold"}] paths across the partition boundary"
    dict for {kind paths} [dict get $boundary $side] {
        if {![llength $paths]} { puts $summary [format "  %-22s %9s" $kind none] }
        foreach found $paths {
            lassign $found slack start end
            puts $summary [format "  %-22s %9s  %s -> %s" $kind [value_ps $slack] $start $end]
        }
    }
}
puts $summary ""
puts $summary "Worst paths inside the partitions"
puts $summary [format "  %-22s %9s  %s -> %s" setup {*}[lreplace $setup_inside 0 0 [value_ps [lindex $setup_inside 0]]]]
puts $summary [format "  %-22s %9s  %s -> %s" hold {*}[lreplace $hold_inside 0 0 [value_ps [lindex $hold_inside 0]]]]
foreach name [lrange [concat $unannotated $partial] 0 19] { puts $summary "unannotated $name" }
foreach name [lrange $newly_untimed 0 19] { puts $summary "untimed $name" }
close $summary

set figures "setup WNS [value_ps $setup_wns] ps TNS [value_ps $setup_tns] ps, hold WNS [value_ps $hold_wns] ps"
if {[llength $problems]} { finish FAIL "[join $problems {, }] ($figures)" }
finish PASS $figures
