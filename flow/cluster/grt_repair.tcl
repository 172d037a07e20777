# The top's repair at global route: flow/grt_repair.tcl with the repair's
# buffers legalized and routed before the timing repair reads the parasitics.
# Repair on the global route's parasitics, then a route for the nets that changed
# Placement's wire model misses the detours around macros and the keep-out:
# on the engine of run route-4, 35 pins failed the slew limit and a clock
# gate's enable lost 80 ps; the top of run t6 went from +0.4 ps at the tree to
# -305 ps at global route, through weak gates driving 30 fF.
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing
puts "grt: before repair"
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay min -group_path_count 2 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -violators

# The router's resistance-aware mode is set again by every call, the
# incremental ones too, so they carry it when the main route had it.
set incremental_args {}
if {"-resistance_aware" in $::env(GLOBAL_ROUTE_ARGS)} {
  lappend incremental_args -resistance_aware
}
global_route -start_incremental {*}$incremental_args
# Ports that the flow's constraints hold constant (DESIGN_REPAIR_FREE_PORTS)
# are freed for repair_design alone, which skips constant nets: on the top of
# run route-9 test_mode, held at 0, reached 1.1 ns of slew and three gates
# behind it 2.7 ns.
set free_ports {}
if {[env_var_exists_and_non_empty DESIGN_REPAIR_FREE_PORTS]} {
  set free_ports [get_ports $::env(DESIGN_REPAIR_FREE_PORTS)]
  unset_case_analysis $free_ports
}
# The resizer legalizes its buffers itself while it reads the incremental
# route, at the legalizer's default range (500 sites by 100 rows). In a trial
# of run route-15 and in run route-17 that legalization failed on one buffer
# (wire26500, DPL-0036) with about 3,400 of 63,400 nets still to check, and
# the error ended the step. Here such a stop is reported with the cells that
# are not legal, those are legalized over a wider range, the changed nets
# are routed, and repair_design runs once more on the rest; a second stop
# ends the step.
proc grt_repair_design {incremental_args} {
  for {set attempt 1} {$attempt <= 2} {incr attempt} {
    if {![catch {repair_design_helper} message]} {
      return
    }
    puts "grt: repair_design stopped (attempt $attempt): $message"
    if {$attempt == 2 || ![regexp {DPL-0036|Detailed placement failed} $message]} {
      error "grt: repair_design stopped: $message"
    }
    catch {check_placement -verbose} report
    puts "grt: placement check after the stop: $report"
    set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
      -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
    detailed_placement -max_displacement {100 100}
    check_placement -verbose
    global_route -end_incremental {*}$incremental_args -allow_congestion
    estimate_parasitics -global_routing
    global_route -start_incremental {*}$incremental_args
  }
}
grt_repair_design $incremental_args
if {[llength $free_ports]} {
  set_case_analysis 0 $free_ports
}
# The repair's buffers are legalized and their nets routed before the
# parasitics are read again. On run route-15, whose route had ended with 36
# gcells over capacity, the estimate inside the open incremental route
# stopped the step (EST-0005: no global route).
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
global_route -end_incremental {*}$incremental_args -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_design.rpt
estimate_parasitics -global_routing
global_route -start_incremental {*}$incremental_args
# GRT_REPAIR_HOLD = 0 leaves hold to the stages after detailed routing: on the
# top of run route-10 the hold repair here took 8,173 s and about 6,200
# buffers, and legalization then failed beside the write-back buffers.
# No buffer removal here: on run route-19 each removal inside the open
# incremental route took the worst setup from -412 ps to -1,351 ps and back
# (the move undone), and the step then stopped in the router
# (GRT-0228: an edge's usage read 65,533 against 3,300, a count run below
# zero) with no database written.
if {[env_var_equals GRT_REPAIR_HOLD 0]} {
  repair_timing_helper -setup -skip_buffer_removal
} else {
  source $::env(PROJECT_ROOT)/flow/hold_cells.tcl
  hold_cells_free
  repair_timing_helper -skip_buffer_removal
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
global_route -end_incremental {*}$incremental_args -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt

estimate_parasitics -global_routing

# A second round for slew and capacitance on the routed repair: on the global
# route of run route-13 the incremental route laid a scan enable net of 48
# pins over about 290 um, which left 30 pins at up to 456 ps; a second round
# on that database put 7 buffers into 6 nets and left one pin at 362 ps.
# GRT_REPAIR_ROUNDS = 2 asks for it (the top's configuration); the engine,
# signed off without it, keeps one round.
if {[env_var_exists_and_non_empty GRT_REPAIR_ROUNDS] && $::env(GRT_REPAIR_ROUNDS) > 1} {
  global_route -start_incremental {*}$incremental_args
  grt_repair_design $incremental_args
  detailed_placement
  check_placement -verbose
  global_route -end_incremental {*}$incremental_args -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_repair2.rpt
  estimate_parasitics -global_routing
}
puts "grt: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
