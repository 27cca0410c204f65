# ---------------------------------------------------------------
# scan_trace.tcl  Clock roots and scan paths through buffers
# ---------------------------------------------------------------

proc is_repeater {inst} {
    regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

# Root port of a clock pin, through clock gates, buffers and inverters;
# inverted roots get a leading ~
proc clock_root {iterm} {
    set inverted 0
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [expr {$inverted % 2 ? "~[$bterm getName]" : [$bterm getName]}]
        }
        set driver NULL
        foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver $other } }
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_repeater $inst]} {
            if {[string match *INV* [[$inst getMaster] getName]]} { incr inverted }
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return unknown
}

# Loads of a net behind any buffers and inverters: input pins of other cells
# and output ports
proc loads_through_repeaters {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} { lappend found {*}[loads_through_repeaters $out] }
        } else {
            lappend found $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend found $bterm }
    }
    return $found
}
