# ---------------------------------------------------------------
# detail_place.tcl  Design repair and detailed placement
# ---------------------------------------------------------------

# Slew, load and fanout, with the scan enable tree
estimate_parasitics -placement
set repair_design_options {-slew_margin 10 -cap_margin 10}
tool_hook repair_design
repair_design {*}$repair_design_options

# Legal sites
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
