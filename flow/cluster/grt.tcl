# The top's global route: flow/grt.tcl with the top's repair
# (flow/cluster/grt_repair.tcl), which routes the repair's buffers before it
# reads the parasitics again. The engine, signed off on flow/grt.tcl, keeps
# that step unchanged.
# Global routing as the flow's step does it, with a repair on the routed wires
# (flow/cluster/grt_repair.tcl) and without the step's reroute after power recovery
# That reroute has no -allow_congestion: on the top of run t6 the main route
# ended with 35 edges over after twenty rounds, and the empty reroute that
# followed stopped the step (GRT-0116) without writing a database. Here the
# database is written with whatever overflow remains, and the overflow is
# reported, so that detailed routing is started only by choice.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)

file delete -force $::env(REPORTS_DIR)/congestion.rpt $::env(REPORTS_DIR)/congestion_repair_design.rpt $::env(REPORTS_DIR)/congestion_repair.rpt $::env(REPORTS_DIR)/congestion_repair2.rpt
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

source $::env(PROJECT_ROOT)/flow/cluster/grt_repair.tcl

puts "Repair antennas..."
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# the overflow that detailed routing would inherit
# The router writes a report only when some gcell is over capacity.
set violations 0
foreach name {congestion.rpt congestion_repair_design.rpt congestion_repair.rpt congestion_repair2.rpt} {
  if {[file exists $::env(REPORTS_DIR)/$name]} {
    set report [open $::env(REPORTS_DIR)/$name]
    foreach line [split [read $report] "\n"] {
      if {[string match "violation type:*" $line]} {
        incr violations
      }
    }
    close $report
  }
}
puts "grt: $violations gcells over capacity (reports/congestion.rpt, reports/congestion_repair_design.rpt, reports/congestion_repair.rpt, reports/congestion_repair2.rpt)"

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
