# ---------------------------------------------------------------
# repair_design.tcl  laypnr options of the design repair step
# ---------------------------------------------------------------

# laypnr leaves the nets of ports under case analysis unbuffered unless
# asked, which left scan_en and test_mode over the slew limit.
lappend repair_design_options -case_ports
