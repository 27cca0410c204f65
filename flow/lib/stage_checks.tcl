# ---------------------------------------------------------------
# stage_checks.tcl  Checks of a placed level
# ---------------------------------------------------------------

source flow/lib/read_design.tcl
source flow/$::env(LEVEL)/setup.tcl

read_stage $::env(LEVEL_DIR)/$::env(STAGE).odb
source flow/lib/checks.tcl
