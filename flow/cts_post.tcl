source $::env(PROJECT_ROOT)/flow/clock_gates.tcl
source $::env(PROJECT_ROOT)/flow/clock_split.tcl

# gated and ungated branches balanced on the legalized tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(PROJECT_ROOT)/flow/clock_balance.tcl
clock_balance clk 2

set block [ord::get_db_block]

# leaf buffers of the ungated tree: reached from the clock port through
# buffers alone, and driving register clock pins
set leaves {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend nets $output
      }
    } elseif {[string match SDF* $master]} {
      incr registers
    }
  }
  set driver [$net getFirstOutput]
  if {$registers && $driver ne "NULL"} {
    lappend leaves $driver
  }
}
if {![llength $leaves]} {
  error "cts: no ungated leaf buffer found for the SRAM clocks"
}

# each SRAM gets a buffer of its own at its clock pin, fed three levels above
# the nearest leaf buffer
# That clocks it some 30 ps (fast) to 100 ps (slow) ahead of the flops, which
# covers its 50 ps hold at the inputs. Its inputs had over 300 ps of setup
# slack at placement, and its reads gain what the inputs lose.
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set ::m5_straps {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach wire [$swire getWires] {
    if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] eq "M5"} {
      lappend ::m5_straps [list [expr {([$wire xMin] + [$wire xMax]) / 2}] [$wire yMin] [$wire yMax]]
    }
  }
}
set count 0
foreach sram $::sram_clocks {
  lassign $sram inst original
  set clock_pin [$inst findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [$leaf getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set feed [[[$best getInst] findITerm A] getNet]
  for {set level 1} {$level < 3} {incr level} {
    set driver [$feed getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set feed [[[$driver getInst] findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$count]
  set net [odb::dbNet_create $block sram_clock_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net

  # on the logic side of the macro, over the first M5 strap clear of it
  # Legalized against the macro, the buffers stood at the ends of short row
  # segments, whose rails reach the grid only at the next strap, and gave the
  # engine's worst static drop (0.57%).
  set box [$inst getBBox]
  set width [$buffer_master getWidth]
  set halo [expr {2 * [$block getDbUnitsPerMicron]}]
  set y [expr {min($pin_y, [[$block getCoreArea] yMax] - [$buffer_master getHeight])}]
  set left [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2}]
  set x [expr {$left ? [$box xMin] - $halo - $width : [$box xMax] + $halo}]
  set best_strap ""
  foreach strap $::m5_straps {
    lassign $strap center bottom top
    if {$y < $bottom || $y > $top} continue
    if {$left ? $center > $x + $width / 2 : $center < $x + $width / 2} continue
    if {$best_strap eq "" || abs($center - $x) < abs($best_strap - $x)} {
      set best_strap $center
    }
  }
  if {$best_strap ne ""} {
    set x [expr {$best_strap - $width / 2}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clock from %s, the leaf buffer %s is %.1f um away" [$inst getName] [$feed getName] \
    [[$best getInst] getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  incr count
}
detailed_placement

# port budgets follow the built tree
set ::clock_tree_built 1
source $::env(ENGINE_FLOW_SDC)
estimate_parasitics -placement

# chains follow the clock leaves from here on
source $::env(PROJECT_ROOT)/flow/scan_reorder.tcl
estimate_parasitics -placement
write_db $::env(RESULTS_DIR)/4_1_tree.odb

puts "cts: insertion delay before repair"
report_clock_latency -clock clk
report_clock_skew

# clock gates whose enable has less than 30 ps of setup slack get their clock a
# buffer later
# The gates hang near the root, some 70 ps ahead of the flops that launch their
# enables, and a gate's own setup is 68 ps at the slow corner. Routing took up
# to 90 ps from these paths.
set delayed 0
for {set round 0} {$round < 3} {incr round} {
  set late {}
  foreach inst [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set name [get_full_name $inst]
    if {[get_property [get_pins $name/ENA] slack_max] < 30} {
      lappend late $name
    }
  }
  foreach name $late {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $name/CLK] \
      -buffer_name clock_gate_delay_$delayed -net_name clock_gate_delay_$delayed
    incr delayed
  }
  estimate_parasitics -placement
}
puts "cts: $delayed buffers delay clock gates with late enables"


# setup and hold at both corners, then legal places for the new cells
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_tns
report_worst_slack -min
