# ---------------------------------------------------------------
# global_place.tcl  Global placement
# ---------------------------------------------------------------

global_placement -density $place_density -timing_driven -routability_driven -random_seed 1
estimate_parasitics -placement
