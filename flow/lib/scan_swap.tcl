# ---------------------------------------------------------------
# scan_swap.tcl  Flops swapped for their scan twins
# ---------------------------------------------------------------
# The twin keeps the flop's name and nets. Its scan enable joins the scan
# enable port at once, and its scan input stays open until the chains are
# stitched after the first global placement.

set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regsub $scan_flop_pattern $master_name $scan_flop_twin twin_name]} continue
    set name [$inst getName]
    set twin [odb::dbInst_create $block [[ord::get_db] findMaster $twin_name] "${name}__scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { [$twin findITerm [[$iterm getMTerm] getName]] connect $net }
    }
    [$twin findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped
}
global_connect
puts "Scan: $swapped flops swapped for scan flops"
