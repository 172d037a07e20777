# The engines' clock chains tuned again to the engine's views as given, on the
# database after the clock tree (4_1_cts.odb to 4_cts.odb)
#
# The top's tree may be built on early views of the engine (its clock-tree
# abstract), whose insertion delay differs from the routed engine's: 411 ps
# against 262 ps at the slow corner. Each chain is rebuilt for the views that
# the flow now reads, and timing is repaired once more. Where the chains are
# already right, nothing changes but the repair's check.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 3_place.sdc
source $::env(PROJECT_ROOT)/flow/cluster/engine_feed.tcl
set block [ord::get_db_block]

set ::clock_tree_built 1
source $::env(SDC_FILE_CLUSTER)
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

set insertion [engine_insertion]
set target [expr {[mean_clock_arrival clk slow] - $insertion}]
puts [format "retune: engine clock pins are due at %.1f ps (slow), the engine's insertion is %.1f ps" $target $insertion]

# two rounds: each measures the delay that a buffer of the chain gives
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "spgemm_engine"} {
    lappend engines $inst
  }
}
set changed 0
for {set round 0} {$round < 2} {incr round} {
  set rebuilt {}
  foreach engine $engines {
    set name [$engine getName]
    set count -1
    while {[$block findInst ${name}_clock_buffer_[expr {$count + 1}]] ne "NULL"} {
      incr count
    }
    if {$count < 0} {
      error "retune: $name has no clock chain"
    }
    set root [[[$block findInst ${name}_clock_buffer_0] findITerm A] getNet]
    set root_arrival [get_property [sta::find_pin "${name}_clock_buffer_0/A"] arrival_max_rise]
    set arrival [get_property [get_pins $name/clk] arrival_max_rise]
    set stage_delay [expr {($arrival - $root_arrival) / ($count + 1)}]
    set wanted [expr {max(0, $count + int(round(($target - $arrival) / $stage_delay)))}]
    puts [format "retune: %s clock pin at %.1f ps with %d more (%.1f ps a buffer), due at %.1f ps" $name $arrival $count $stage_delay $target]
    if {$wanted != $count && abs($arrival - $target) > 10.0} {
      lappend rebuilt [list $engine $root $wanted]
    }
  }
  foreach item $rebuilt {
    lassign $item engine root wanted
    engine_chain $engine $root $wanted
    puts "retune: [$engine getName] now $wanted more"
    incr changed
  }
  if {![llength $rebuilt]} {
    break
  }
  detailed_placement -max_displacement {90 90}
  estimate_parasitics -placement
}
foreach engine $engines {
  puts [format "retune: %s clock pin at %.1f ps (slow), due at %.1f ps" [$engine getName] \
    [get_property [get_pins [$engine getName]/clk] arrival_max_rise] $target]
}

if {$changed} {
  repair_timing_helper
  detailed_placement -max_displacement {90 90}
  check_placement -verbose
  estimate_parasitics -placement
}
report_worst_slack -max
report_tns
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
