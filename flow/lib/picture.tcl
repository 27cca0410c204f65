# ---------------------------------------------------------------
# picture.tcl  Picture of a layout from its DEF
# ---------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF_FILE)

# Cells and macros, without the supply straps
set resolution 0.1
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/M6 false} -display_option {Layers/M5 false} $::env(PICTURE)
