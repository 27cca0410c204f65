# ---------------------------------------------------------------
# congestion.tcl  Congestion estimate by a global route
# ---------------------------------------------------------------
# Run after the database is written: the routes are for the estimate only.

global_route -allow_congestion -congestion_report_file $::env(LEVEL_DIR)/reports/congestion.rpt -verbose
