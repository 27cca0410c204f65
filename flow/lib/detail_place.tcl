# ---------------------------------------------------------------
# detail_place.tcl  Design repair and detailed placement
# ---------------------------------------------------------------

# Slew, load and fanout, with the scan enable tree
estimate_parasitics -placement
repair_design_step

# Legal sites
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
