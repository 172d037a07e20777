source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core_box [$block getCoreArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set level $::env(DESIGN_NAME)
set failures 0

# A failure of an item that signoff/pending lists under LEVEL.floorplan.ITEM
# is printed as a listed miss and lands; a listed item that passes fails.
set listed {}
set pending_file $::env(PROJECT_ROOT)/signoff/pending
if {[file readable $pending_file]} {
  set stream [open $pending_file]
  foreach line [split [read $stream] "\n"] {
    if {[regexp "^[string map {. \\.} $level]\\.floorplan\\.(\[a-z_\]+)\\s" $line -> item]} {
      lappend listed $item
    }
  }
  close $stream
}
set missed {}

proc fail {message {item ""}} {
  global failures listed missed level
  if {$item ne "" && $item in $listed} {
    lappend missed $item
    puts "MISS (listed in signoff/pending as $level.floorplan.$item) $message"
    return
  }
  incr failures
  puts "FAIL $message"
}

proc pass {message} {
  puts "pass $message"
}

proc um {value} {
  return [format %.2f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

proc overlaps {a x0 y0 x1 y1} {
  return [expr {[$a xMin] < $x1 && $x0 < [$a xMax] && [$a yMin] < $y1 && $y0 < [$a yMax]}]
}

proc covers {outer x0 y0 x1 y1} {
  return [expr {[$outer xMin] <= $x0 && [$outer yMin] <= $y0 && [$outer xMax] >= $x1 && [$outer yMax] >= $y1}]
}

# constraints: every name matches, every endpoint and port is constrained
utl::teeStringBegin
set read_error [catch {read_sdc $::env(SDC_FILE)} result]
set messages [utl::teeStringEnd]
set unmatched [regexp -all -inline -line {^.*(WARNING|ERROR).*$} $messages]
if {$read_error} {
  fail "constraints: $::env(SDC_FILE) stops with $result"
} elseif {[llength $unmatched]} {
  fail "constraints: [llength $unmatched] warnings while reading $::env(SDC_FILE)"
} else {
  pass "constraints read without warnings"
}

set scan_cells 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_cells
  }
}
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks
set messages [string trim [utl::teeStringEnd]]
set problems 0
foreach line [split $messages "\n"] {
  if {![regexp {^\s+(\S+)} $line -> name]} {
    continue
  }
  # chain outputs are driven by constants until the chains are stitched
  if {!$scan_cells && [string match scan_out* $name]} {
    continue
  }
  incr problems
}
if {$problems || ($messages ne "" && ![regexp {^\s} [lindex [split $messages "\n"] end]])} {
  fail "constraints: check_setup reports $problems problems"
} elseif {$messages ne ""} {
  pass "check_setup clean apart from chain outputs, which wait for the chains"
} else {
  pass "check_setup clean"
}

# flow settings
set top_layer [dict get {spgemm_engine M5 spgemm_cluster M7} $level]
if {$::env(MAX_ROUTING_LAYER) ne $top_layer || $::env(MIN_ROUTING_LAYER) ni {M1 M2}} {
  fail "routing layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), expected M1 to $top_layer"
} else {
  pass "signal routing $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
        fail "net [$net getName] is routed above $top_layer"
        break
      }
    }
  }
}

# cells and Vt share
set cells 0
set slvt 0
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight])}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core_area [expr {[$core_box dx] * double([$core_box dy])}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "cells %d, SLVT %.1f%%, utilization %.1f%% of the core" $cells [expr {100.0 * $slvt / max($cells, 1)}] $utilization]
if {$slvt > 0.35 * $cells} {
  fail "SLVT cells are [format %.1f [expr {100.0 * $slvt / $cells}]]% of the cells, at most 35%"
}

# macros: placed, fixed, inside the core, on the manufacturing grid, apart
set grid [$tech getManufacturingGrid]
set macros {}
set rotated 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {![covers $core_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    fail "macro $name lies outside the core"
  }
  # the kit has one gate direction, so macros are never rotated
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    incr rotated
    fail "macro $name is [$inst getOrient], only R0, R180, MX and MY keep its gates upright"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other getName] > $name
        && [overlaps $box [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax]]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
}

if {!$rotated} {
  pass "[llength $macros] macros upright"
}

# supplies: every supply pin on its net, each net a connected grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
# cells reach the rails only once legalized, so before that the grid is judged alone
set grid_options {}
if {$unplaced || [string match 3_3* $::env(CHECK_ODB)]} {
  set grid_options -floorplanning
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_options} result] || $result == 0} {
    fail "grid $net is not connected: $result"
  } else {
    pass "grid $net connected [expr {$grid_options eq "" ? "to every cell" : "as a grid"}]"
  }
}

# pins by edge
proc pin_edge {bterm} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box xMin] == [$die xMin]} { return west }
  return inside
}

if {$level eq "spgemm_engine"} {
  set sides {* north}
} else {
  set sides {m_axi_* south desc_* east cpl_* east p* west irq west scan_* west test_mode west clk north rst_n north}
}
set pins_wrong 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {![llength [$bterm getBPins]]} {
    fail "pin $name is not placed"
    continue
  }
  set edge [pin_edge $bterm]
  set expected ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  if {$edge ne $expected} {
    incr pins_wrong
    fail "pin $name is on the $edge edge, expected $expected"
  }
}
if {!$pins_wrong} {
  pass "every pin on its edge"
}

# scan chains, once stitched: every chain input reaches a scan flop or an engine's chain through buffers at most
proc reaches_scan_input {net depth} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match SDF* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      return 1
    }
    if {[$master getName] eq "spgemm_engine" && [string match scan_in* [[$iterm getMTerm] getName]]} {
      return 1
    }
    if {$depth > 0 && [$iterm isInputSignal] && [regexp {^(BUF|INV)} [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_scan_input [$output getNet] [expr {$depth - 1}]]} {
          return 1
        }
      }
    }
  }
  return 0
}

set chains [dict get {spgemm_engine 2 spgemm_cluster 12} $level]
if {$scan_cells} {
  set stitched 0
  foreach bterm [$block getBTerms] {
    if {[string match scan_in* [$bterm getName]] && [$bterm getNet] ne "NULL" && [reaches_scan_input [$bterm getNet] 8]} {
      incr stitched
    }
  }
  if {$stitched != $chains} {
    fail "scan: $stitched of $chains chain inputs reach a scan flop"
  } else {
    pass "scan: $chains chains over $scan_cells scan flops"
  }
} else {
  puts "scan: no scan flops yet, $chains chains expected"
}

if {$level eq "spgemm_engine"} {
  # notch under the monitor keep-out
  set notch [expr {round(11.0 * $dbu)}]
  set x0 [expr {[$die xMax] - $notch}]
  set y0 [expr {[$die yMax] - $notch}]
  set blocked 0
  foreach blockage [$block getBlockages] {
    if {[covers [$blockage getBBox] $x0 $y0 [$die xMax] [$die yMax]]} {
      set blocked 1
    }
  }
  set layers {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[covers $box $x0 $y0 [$die xMax] [$die yMax]]} {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  if {!$blocked || [llength [lsort -unique $layers]] < 3} {
    fail "notch: placement blockage $blocked, routing blockages on {$layers}"
  } else {
    pass "notch blocked for cells and on [lsort -unique $layers]"
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > $x0 && [$box yMax] > $y0} {
      fail "row [$row getName] reaches into the notch"
    }
  }

  # pins start at least 20 um from the notch
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      if {[[$bpin getBBox] xMax] > $x0 - round(20.0 * $dbu)} {
        fail "pin [$bterm getName] lies within 20 um of the notch"
      }
    }
  }

  # supply pins on M6
  foreach net {VDD VSS} {
    set layers {}
    foreach bpin [[$block findBTerm $net] getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    if {[lsort -unique $layers] ne "M6"} {
      fail "$net pins on {[lsort -unique $layers]}, expected M6"
    }
  }

  # starting utilization: 54 +- 0.5 %, as the floorplan reports it
  set utilization ""
  set log_file $::env(LOG_DIR)/2_1_floorplan.log
  if {[file readable $log_file]} {
    set stream [open $log_file]
    foreach line [split [read $stream] "\n"] {
      regexp {IFP-0104\] Effective utilization: +([0-9.]+)} $line -> utilization
    }
    close $stream
  }
  if {$utilization eq ""} {
    fail "utilization: no IFP-0104 line in $log_file"
  } elseif {abs($utilization * 100.0 - 54.0) > 0.5} {
    fail "utilization: starting utilization [format %.1f [expr {$utilization * 100.0}]]%, the plan starts the engine at 54 +- 0.5%" utilization
  } else {
    pass "starting utilization [format %.1f [expr {$utilization * 100.0}]]%"
  }

  # macro orientation: values face east and keys west, run buffers face the sorter
  set middle [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2}]
  foreach inst $macros {
    set expected [dict get {fakeram_256x64 MY fakeram7_256x32 R0 fakeram_256x128 MY} [[$inst getMaster] getName]]
    if {[[$inst getMaster] getName] eq "fakeram_256x128" && [[$inst getBBox] xMin] > $middle} {
      set expected R0
    }
    if {[$inst getOrient] ne $expected} {
      fail "macro [$inst getName] is [$inst getOrient], expected $expected"
    }
  }

  # pin channels of about 8 um between facing macros
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne "fakeram7_256x32"} {
      continue
    }
    set box [$inst getBBox]
    set channel ""
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$other_box xMax] <= [$box xMin] && [$other_box yMin] == [$box yMin]} {
        set gap [expr {[$box xMin] - [$other_box xMax]}]
        if {$channel eq "" || $gap < $channel} {
          set channel $gap
        }
      }
    }
    if {$channel eq "" || $channel < round(7.0 * $dbu) || $channel > round(9.0 * $dbu)} {
      fail "pin channel west of [$inst getName] is [expr {$channel eq "" ? "missing" : [um $channel]}]"
    }
  }
} else {
  # engines as whole instances around the crossing
  set orientations {u_engine0 MX u_engine1 R180 u_engine2 R0 u_engine3 MY}
  set boxes {}
  foreach {name orientation} $orientations {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "engine $name is missing"
      continue
    }
    if {[$inst getOrient] ne $orientation} {
      fail "engine $name is [$inst getOrient], expected $orientation"
    }
    dict set boxes $name [$inst getBBox]
  }
  set vertical [expr {[[dict get $boxes u_engine1] xMin] - [[dict get $boxes u_engine0] xMax]}]
  set horizontal [expr {[[dict get $boxes u_engine0] yMin] - [[dict get $boxes u_engine2] yMax]}]
  set crossing_x [expr {([[dict get $boxes u_engine1] xMin] + [[dict get $boxes u_engine0] xMax]) / 2.0}]
  set crossing_y [expr {([[dict get $boxes u_engine0] yMin] + [[dict get $boxes u_engine2] yMax]) / 2.0}]
  puts "channels [um $vertical] um vertical, [um $horizontal] um horizontal, crossing at ([um $crossing_x], [um $crossing_y])"
  foreach channel [list $vertical $horizontal] {
    if {$channel <= 0 || $channel > round(12.0 * $dbu)} {
      fail "channel of [um $channel] um, at most 12 um"
    }
  }
  # the narrowed revision keeps the base's chip coordinates
  set base_dx [$die dx]
  if {[info exists ::env(CLUSTER_REVISION)] && $::env(CLUSTER_REVISION) eq "narrow"} {
    set base_dx [expr {round($::env(CLUSTER_BASE_WIDTH) * $dbu)}]
  }
  set center_x [expr {[$die xMin] + 0.4 * $base_dx}]
  set center_y [expr {[$die yMin] + 0.55 * [$die dy]}]
  if {abs($crossing_x - $center_x) > 0.5 * $dbu || abs($crossing_y - $center_y) > 0.5 * $dbu} {
    fail "crossing is not centred on the keep-out at ([um $center_x], [um $center_y])"
  }

  # monitor keep-out
  set half [expr {round(15.0 * $dbu)}]
  set x0 [expr {round($center_x) - $half}]
  set y0 [expr {round($center_y) - $half}]
  set x1 [expr {round($center_x) + $half}]
  set y1 [expr {round($center_y) + $half}]
  set blocked 0
  foreach blockage [$block getBlockages] {
    if {[covers [$blockage getBBox] $x0 $y0 $x1 $y1]} {
      set blocked 1
    }
  }
  set layers {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[covers $box $x0 $y0 $x1 $y1]} {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  if {!$blocked || [llength [lsort -unique $layers]] < 3} {
    fail "keep-out: placement blockage $blocked, routing blockages on {$layers}"
  } else {
    pass "keep-out blocked for cells and on [lsort -unique $layers]"
  }
  # Global placement leaves the repair's buffers where the placer's density
  # put them, so cells in the keep-out are judged once legalized.
  set inside {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced] && [overlaps [$inst getBBox] $x0 $y0 $x1 $y1]} {
      lappend inside [$inst getName]
    }
  }
  if {[string match 3_3* $::env(CHECK_ODB)]} {
    pass "keep-out: [llength $inside] cells not yet legalized overlap it, judged after detailed placement"
  } else {
    foreach name $inside {
      fail "cell $name lies in the keep-out"
    }
  }

  # top macros inside the narrowed outline: banks and tag array in the east
  # strip, the lookahead window in the south band
  set narrowed [expr {min([$die xMax], [$die xMin] + $base_dx - round(0.08 * $base_dx))}]
  set strip_x [expr {max([[dict get $boxes u_engine1] xMax], [[dict get $boxes u_engine3] xMax])}]
  set band_y [expr {min([[dict get $boxes u_engine2] yMin], [[dict get $boxes u_engine3] yMin])}]
  set outside 0
  foreach inst $macros {
    set master [[$inst getMaster] getName]
    if {$master eq "spgemm_engine"} {
      continue
    }
    if {[[$inst getBBox] xMax] > $narrowed} {
      incr outside
      fail "macro [$inst getName] reaches into the east 8% of the die"
    }
    if {$master eq "fakeram_256x64"} {
      if {[[$inst getBBox] yMax] > $band_y} {
        incr outside
        fail "macro [$inst getName] reaches above the south band"
      }
    } elseif {[[$inst getBBox] xMin] < $strip_x} {
      incr outside
      fail "macro [$inst getName] lies west of the east strip"
    }
  }
  if {!$outside} {
    pass "top macros inside x [um $narrowed] um: banks and tag array east of x [um $strip_x] um, the window below y [um $band_y] um"
  }
}

foreach item $listed {
  if {$item ni $missed} {
    fail "signoff/pending lists $level.floorplan.$item, which did not fail here"
  }
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: passed"
