# The clock nets of the top's tree database as the global router lays them:
# each net of 10 um and more against its bounding box, and the worst hold
# path into a write-back buffer on the route's wires. A diagnostic; the
# database is not written.
# With DETOURS_ODB set (5_1_grt.odb), the route stored in that database is read instead.
source $::env(SCRIPTS_DIR)/load.tcl
if {[info exists ::env(DETOURS_ODB)]} {
  load_design $::env(DETOURS_ODB) 5_1_grt.sdc
  if {![grt::have_routes]} {
    error "clock detours: $::env(DETOURS_ODB) holds no global route"
  }
} else {
  load_design 4_cts.odb 4_cts.sdc
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  pin_access
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
}
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set rows {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set box [$net getTermBBox]
  set hpwl [expr {double([$box dx] + [$box dy]) / $units}]
  if {$hpwl < 10.0} {
    continue
  }
  # pairs of a count and a length in database units, one pair a layer
  set routed 0
  foreach {count length} [grt::route_layer_lengths $net] {
    set routed [expr {$routed + $length}]
  }
  lappend rows [list [expr {double($routed) / $units / $hpwl}] $hpwl [expr {double($routed) / $units}] [$net getName] [grt::route_layer_lengths $net]]
}
set rows [lsort -real -decreasing -index 0 $rows]
set detours 0
foreach row $rows {
  if {[lindex $row 0] > 1.5} {
    incr detours
  }
}
puts "clock detours: [llength $rows] clock nets of 10 um and more, $detours over 1.5 times their box"
foreach row [lrange $rows 0 24] {
  puts [format "clock detours: %5.2f  box %6.1f um  route %7.1f um  %s {%s}" {*}$row]
}
report_checks -path_delay min -to [get_pins u_wb*.entry1*/D] -format full_clock_expanded
source /opt/signoff/sdc.tcl
foreach corner {slow fast} {
  puts [format "clock detours: mean register arrival of clk %.1f ps (%s)" [mean_clock_arrival clk $corner] $corner]
}
