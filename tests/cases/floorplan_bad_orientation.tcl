# ---------------------------------------------------------------
# floorplan_bad_orientation.tcl  Placement with one mask turned outwards
# ---------------------------------------------------------------
# Deliberate bad input for the floorplan check: the first rule mask keeps its
# place but is turned so that its pins face the die edge.

read_db $::env(DB_FILE)
set masks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} { lappend masks $inst }
}
set mask [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $masks] 0]
set location [$mask getLocation]
$mask setPlacementStatus PLACED
$mask setOrient [expr {[$mask getOrient] eq "MY" ? "R0" : "MY"}]
$mask setLocation {*}$location
$mask setPlacementStatus FIRM
file mkdir [file dirname $::env(BAD_DB_FILE)]
write_db $::env(BAD_DB_FILE)
