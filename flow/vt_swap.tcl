# ECO on a routed database: the cells of failing setup paths take the
# same cell in SLVT, which has the same footprint and pins, so that no wire
# changes. The resizer cannot serve here: on a routed database it crashed in
# the global router's netlist callback (signal 11 in addDirtyNet from the
# first cell swap), and with the router's incremental mode on it stopped with
# RSZ-0074, having no global route to build a tree from.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_SOURCE).odb 5_1_grt.sdc
set block [ord::get_db_block]

set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# parasitics from flow/extract.tcl: an extraction in this session would drop
# the router's patches from the database that is written at the end
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_SOURCE).spef
}

puts "vt swap: before"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Clock buffers whose sinks see more than ECO_CLOCK_SLEW ps of slew at the
# slow corner take the SLVT cell. Route-5's leaf buffers of the sorter's
# a_fifo (10 sinks each) gave 62.3 ps at the typical corner against a limit
# of 60 ps, and 68.8 ps at the slow corner. The swaps come ahead of the setup
# rounds: on run route-8, made after them, they clocked
# u_hash_accum/keys0[8] earlier and left its path at -2.4 ps.
set clock_swapped 0
if {[info exists ::env(ECO_CLOCK_SLEW)]} {
  set limit [expr {$::env(ECO_CLOCK_SLEW)}]
  set drivers {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] <= $limit} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [lsearch -exact $drivers [$driver getInst]] < 0} {
      lappend drivers [$driver getInst]
    }
  }
  foreach inst $drivers {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF.*_ASAP7_75t_)(L|R)$} $master -> stem flavor]} {
      puts "vt swap: clock driver [$inst getName] ($master) left as it is"
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster ${stem}SL]
    incr clock_swapped
  }
  puts [format "vt swap: %d clock buffers to SLVT for sink slew over %.1f ps" $clock_swapped $limit]
}

set margin [expr {$::env(ECO_SETUP_MARGIN)}]
set swapped 0
for {set round 0} {$round < 8} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 4 -slack_max $margin]
  if {![llength $paths]} {
    break
  }
  # every path is read before the first swap, which changes the timing graph
  set chosen {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set master [[$inst getMaster] getName]
      if {[$inst isBlock] || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem flavor]} {
        continue
      }
      # registers and clock gates keep their cells: their clock pins are on the tree
      if {[string match DFF* $master] || [string match SDF* $master] || [string match ICG* $master] || [string match DHL* $master]} {
        continue
      }
      set faster [[ord::get_db] findMaster ${stem}SL]
      if {$faster ne "NULL" && ![dict exists $chosen $inst]} {
        dict set chosen $inst $faster
      }
    }
  }
  set count 0
  dict for {inst faster} $chosen {
    $inst swapMaster $faster
    incr count
  }
  incr swapped $count
  puts [format "vt swap: round %d, %d paths under %.1f ps, %d cells to SLVT" $round [llength $paths] $margin $count]
  if {!$count} {
    break
  }
}

# hold: one cell of each failing path takes the next slower flavor (SLVT to
# LVT to RVT), and a round that costs setup below the margin is taken back.
# A path with no gate between its flops, such as a scan shift path from Q to
# SI, slows its launching flop instead.
set slower_of {SL L L R}
set hold_margin [expr {$::env(ECO_HOLD_MARGIN)}]
set slowed 0
set hold_target $hold_margin
for {set round 0} {$round < 4} {incr round} {
  # setup is read first: a search after find_timing_paths frees the paths it
  # found, and reading them then crashed the timer
  set setup_before [sta::worst_slack_cmd max]
  set paths [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_target]
  if {![llength $paths]} {
    break
  }
  set chosen {}
  foreach path $paths {
    set gate ""
    set launch ""
    foreach point [lrange [get_property $path points] 0 end-1] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set master [[$inst getMaster] getName]
      if {[$inst isBlock] || ![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem flavor]} {
        continue
      }
      set slower [[ord::get_db] findMaster $stem[dict get $slower_of $flavor]]
      if {$slower eq "NULL" || [string match ICG* $master]} {
        continue
      }
      if {[string match DFF* $master] || [string match SDF* $master]} {
        if {$launch eq ""} {
          set launch [list $inst $slower]
        }
        continue
      }
      set gate [list $inst $slower]
      break
    }
    if {$gate eq ""} {
      set gate $launch
    }
    if {$gate ne ""} {
      lassign $gate inst slower
      if {![dict exists $chosen $inst]} {
        dict set chosen $inst $slower
      }
    }
  }
  set changes {}
  dict for {inst slower} $chosen {
    lappend changes [list $inst [$inst getMaster]]
    $inst swapMaster $slower
  }
  if {[sta::worst_slack_cmd max] < min($setup_before, $margin * 1e-12)} {
    foreach change $changes {
      lassign $change inst master
      $inst swapMaster $master
    }
    puts "vt swap: hold round $round (paths under $hold_target ps) cost setup, taken back"
    if {$hold_target > 0} {
      set hold_target 0
      continue
    }
    break
  }
  incr slowed [llength $changes]
  puts [format "vt swap: hold round %d, %d paths under %s ps, %d cells slower" $round [llength $paths] $hold_target [llength $changes]]
  if {![llength $changes]} {
    break
  }
}

puts "vt swap: after, $swapped cells to SLVT, $clock_swapped clock buffers to SLVT, $slowed slower for hold"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -format full -digits 1
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
