# The engines' clock chains tuned again to the engine's views as given, on the
# database after the clock tree (4_1_cts.odb to 4_cts.odb)
#
# The top's tree may be built on early views of the engine (its clock-tree
# abstract), whose insertion delay differs from the routed engine's: 411 ps
# against 262 ps at the slow corner. Each chain is rebuilt for the views that
# the flow now reads, and timing is repaired once more. Where the chains are
# already right, nothing changes but the repair's check.
#
# The chains are timed at the fast corner (ENGINE_CLOCK_CORNER). A chain is
# buffers alone, whose delay shrinks at the fast corner more than the top's
# tree with its long wires: timed at the slow corner, the engines' registers
# came early at the fast corner, the engines' outputs into the top missed hold
# by up to 106 ps, and repair put 5,521 hold buffers into the channels, where
# global routing then overflowed. Hold binds at the fast corner; at the slow
# corner the engines are then clocked late, which the top's paths from the
# engines' output registers can afford.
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
source $::env(PROJECT_ROOT)/flow/hold_cells.tcl

set corner [expr {[env_var_exists_and_non_empty ENGINE_CLOCK_CORNER] ? $::env(ENGINE_CLOCK_CORNER) : "fast"}]
set insertion [engine_insertion $corner]
# ENGINE_CLOCK_OFFSET (ps) puts the due time that much later
set offset [expr {[env_var_exists_and_non_empty ENGINE_CLOCK_OFFSET] ? $::env(ENGINE_CLOCK_OFFSET) : 0.0}]
set target [expr {[mean_clock_arrival clk $corner] - $insertion + $offset}]
puts [format "retune: engine clock pins are due at %.1f ps (%s), the engine's insertion is %.1f ps" $target $corner $insertion]

# the pin's arrival at the corner, midway between early and late as for the mean
proc pin_arrival {name corner} {
  # brings the timing graph up to date after the chains change
  sta::worst_slack_cmd max
  set pin [sta::find_pin $name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $times clk $corner] * 1e12}]
}

set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "spgemm_engine"} {
    lappend engines $inst
  }
}

# The tree step's hold buffers and delay cells padded paths for the engine's
# early views and for chains fed from ahead of the tree; they go, and hold is
# repaired once below, on these views and chains. Delay cells left in place
# held up to three on a job input (400 ps at SS), and setup missed by 85.7 ps.
set padding {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    lappend padding [$inst getName]
  }
}
if {[llength $padding]} {
  puts "retune: [llength $padding] hold buffers of the tree step removed"
  remove_buffers {*}[get_cells $padding]
}

# each chain starts inside the top's tree (engine_tap), one buffer first
foreach engine $engines {
  engine_chain $engine [engine_tap $engine $corner $target] 0
}
detailed_placement -max_displacement {90 90}
estimate_parasitics -placement

# A chain's first buffer stands at its tap and drives the wire to the engine,
# which took 64 to 79 ps at the fast corner on run route-10, so a tap up to
# 20 ps ahead of the due time clocked every engine 43 to 57 ps late. An engine
# that is late by more than 6 ps with no buffer ahead of that one is tapped
# again, earlier by what its first stage measured. An earlier tap lies higher
# in the tree and often farther from the engine, so its stage is slower, and
# the engine is tapped again up to three times.
for {set attempt 0} {$attempt < 3} {incr attempt} {
  set retapped 0
  foreach engine $engines {
    set name [$engine getName]
    if {[$block findInst ${name}_clock_buffer_1] ne "NULL"} {
      continue
    }
    set tap_arrival [pin_arrival ${name}_clock_buffer_0/A $corner]
    set arrival [pin_arrival $name/clk $corner]
    if {$arrival - $target > 6.0} {
      set stage [expr {$arrival - $tap_arrival}]
      puts [format "retune: %s clock pin at %.1f ps (%s) from a tap at %.1f ps, due at %.1f ps; tapped again %.1f ps earlier" \
        $name $arrival $corner $tap_arrival $target $stage]
      engine_chain $engine [engine_tap $engine $corner [expr {$target - $stage + 20.0}]] 0
      incr retapped
    }
  }
  if {!$retapped} {
    break
  }
  detailed_placement -max_displacement {90 90}
  estimate_parasitics -placement
}

# three rounds: each measures the delay that a buffer of the chain gives
set changed 1
for {set round 0} {$round < 3} {incr round} {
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
    set root_arrival [pin_arrival ${name}_clock_buffer_0/A $corner]
    set arrival [pin_arrival $name/clk $corner]
    set stage_delay [expr {($arrival - $root_arrival) / ($count + 1)}]
    set wanted [expr {max(0, $count + int(round(($target - $arrival) / $stage_delay)))}]
    puts [format "retune: %s clock pin at %.1f ps (%s) with %d more (%.1f ps a buffer), due at %.1f ps" $name $arrival $corner $count $stage_delay $target]
    if {$wanted != $count && abs($arrival - $target) > 6.0} {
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
  puts [format "retune: %s clock pin at %.1f ps (%s), due at %.1f ps; %.1f ps (slow) against %.1f ps" [$engine getName] \
    [pin_arrival [$engine getName]/clk $corner] $corner $target \
    [pin_arrival [$engine getName]/clk slow] [expr {[mean_clock_arrival clk slow] - [engine_insertion slow]}]]
}

if {$changed} {
  hold_cells_free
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
