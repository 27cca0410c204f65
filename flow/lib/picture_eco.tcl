# ---------------------------------------------------------------
# picture_eco.tcl  Picture of the cells that an ECO added
# ---------------------------------------------------------------
# The layout from its DEF, cropped to the box around the instances that a
# changed-instance list gives as added, with a margin, and with those
# instances selected so that they stand out.

read_lef $::env(TECH_LEF)
foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set margin [expr {[info exists ::env(PICTURE_MARGIN)] ? $::env(PICTURE_MARGIN) : 10.0}]

set names {}
set list_file [open $::env(PICTURE_CHANGED_LIST)]
foreach line [split [read $list_file] "\n"] {
    set fields [split $line ","]
    if {[lindex $fields 3] eq "added"} { lappend names [lindex $fields 0] }
}
close $list_file
if {[llength $names] == 0} {
    puts "picture_eco: no added instance in $::env(PICTURE_CHANGED_LIST)"
    exit 1
}

set boxes {}
foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts "picture_eco: no instance $name in $::env(DEF_FILE)"
        exit 1
    }
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    # The name is a pattern to the selection: it must select this one instance
    set selected [gui::select Inst $name "" "" 0]
    if {$selected != 1} {
        puts "picture_eco: the name $name selected $selected instances, not one"
        exit 1
    }
}
set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
set area [list [expr {$x0 / $units - $margin}] [expr {$y0 / $units - $margin}] \
              [expr {$x1 / $units + $margin}] [expr {$y1 / $units + $margin}]]
puts "picture_eco: [llength $boxes] instances, area $area um"

save_image -area $area -resolution $::env(PICTURE_RESOLUTION) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} $::env(PICTURE)
# The window code's exit status is 0 even after an error, so the caller
# takes this last line as the run's success
puts "picture written"
