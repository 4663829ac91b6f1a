# Global route of the placed top, for its congestion before the clock tree

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)

global_route -allow_congestion -congestion_iterations 5 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_place.rpt
