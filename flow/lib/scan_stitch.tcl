# ---------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched by location
# ---------------------------------------------------------------
# The scan flops of each clock are ordered along a path that snakes across the
# core in level bands, two bands a chain, and the path is cut into that
# clock's chains of equal length. A chain never ends on a flop that
# scan_chain_end_skip names. ASAP7's scan flop has only QN, so every link
# inverts.

set block [ord::get_db_block]

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# Flops by clock
set flops_by_clock [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
    dict lappend flops_by_clock [clock_root [$inst findITerm CLK]] $inst
}

lassign [core_box] core_left core_bottom core_right core_top
set chain 0
foreach {clock chain_count} $scan_chains {
    if {![dict exists $flops_by_clock $clock]} { error "Scan: no scan flop on clock $clock" }
    set flops [dict get $flops_by_clock $clock]
    dict unset flops_by_clock $clock
    set flop_count [llength $flops]
    if {$flop_count > $chain_count * $scan_chain_limit} {
        error "Scan: $flop_count flops on $clock exceed $chain_count chains of $scan_chain_limit"
    }

    # Snake through the bands
    set band_height [expr {($core_top - $core_bottom) / (2.0 * $chain_count)}]
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set band [expr {int(([microns $y] - $core_bottom) / $band_height)}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]

    # Cut into chains and stitch
    for {set index 0} {$index < $chain_count} {incr index} {
        set first [expr {$index * $flop_count / $chain_count}]
        set last [expr {($index + 1) * $flop_count / $chain_count - 1}]
        set members [lrange $ordered $first $last]
        set end [expr {[llength $members] - 1}]
        while {$end > 0 && [lsearch -glob $scan_chain_end_skip [[lindex $members $end] getName]] >= 0} { incr end -1 }
        set members [concat [lreplace $members $end $end] [list [lindex $members $end]]]

        set previous [port_net "scan_in\[$chain\]"]
        foreach inst $members {
            [$inst findITerm SI] connect $previous
            set previous [output_net $inst QN]
        }

        # The last flop drives the scan output through a buffer, in place of
        # the constant that the RTL gives it.
        set out_net [port_net "scan_out\[$chain\]"]
        foreach iterm [$out_net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set tie [$iterm getInst]
            $iterm disconnect
            if {[llength [lsearch -all -inline -not [lmap other [$tie getITerms] {
                expr {[$other isOutputSignal] ? [$other getNet] : "NULL"}
            }] NULL]] == 0} { odb::dbInst_destroy $tie }
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $out_net
        $buffer setLocation {*}[[lindex $members end] getLocation]
        $buffer setPlacementStatus PLACED
        puts "Scan: chain $chain on $clock, [llength $members] flops"
        incr chain
    }
}
if {[dict size $flops_by_clock]} { error "Scan: flops on clocks without chains: [dict keys $flops_by_clock]" }
global_connect
