source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

# a global route of the placed level, judged by its overflow and congestion map
global_route -allow_congestion -congestion_iterations 20 \
  -congestion_report_file $::env(REPORTS_DIR)/placed_congestion.rpt
report_wire_length -net * -global_route -summary
