# Channel spreading, after global placement and again before the top's
# global route.
#
# Detailed routing of run route-18 left 17,872 violations after its second
# round, 77% of them in ten 10 um bins: the bank channel between the two bank
# columns at y = 200 to 250 um (10,300; the 512 return registers placed there
# by rule at the height where global placement had put them, the middle of
# the bank stack, with the multiplexers of all eight banks: 80 to 84% of the
# free area, 162 to 180 registers or 336 gates in one bin) and the horizontal
# channel between the engine rows at x = 110 to 150 um (3,100; the west
# write-back buffers' registers with up to 151 hold cells a bin, 73 to 85%).
# The global route saw neither: the violations are pin access and
# end-of-line spacing on M2 to M4 among the cells, not wires short of tracks.
#
# Each channel's cells are spread along the channel's length so that no 1 um
# stretch holds more cell area than a given share of its area. After global
# placement every placed cell may move, down to SPREAD_PLACE_DENSITY, which
# leaves room for the tree and hold cells (flow/cluster/place_registers.tcl).
# Before the global route the bound is SPREAD_DENSITY.
# Before the global route the tree is built, so registers, clock gates,
# clock-tree cells and fixed cells stay and count against the room; gates,
# buffers and hold cells move, the placement is legalized, and the repair
# after the global route mends the timing.

namespace eval ::spread {}

# after global placement: every placed cell
proc ::spread::placed {inst} {
  return [expr {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getType] eq "CORE"}]
}

# once the tree is built: not sequential cells, clock gates, clock-tree cells
# or cells held by dont_touch
proc ::spread::movable {inst} {
  if {[$inst getPlacementStatus] ni {PLACED}} {
    return 0
  }
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  if {[regexp {^(SDF|DFF|ICG|DLL|DHL|TAP|DECAP|FILL)} [$master getName]]} {
    return 0
  }
  # the scan enable and test mode trees, built by location and held
  # (dont_touch): moved on run route-20, their pins read up to 537 ps of slew
  if {[$inst isDoNotTouch]} {
    return 0
  }
  set name [$inst getName]
  if {[regexp {^(clkbuf|clkload|clock_balance|cts_|clknet)} $name]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# spread NAME X0 Y0 X1 Y1 AXIS DENSITY FILTER: spread the cells that FILTER takes whose centre
# lies in the box (dbu) along AXIS (x or y), so that no 1 um stretch of the
# box holds more than DENSITY of its area in cells, the cells that stay
# counted. The cells keep their order along the axis and move as little as
# they can (least squared displacement, clusters merged as in Abacus), on a
# scale that counts the room each stretch has left.
proc ::spread::spread {name x0 y0 x1 y1 axis density filter} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {$axis eq "y"} {
    set lo $y0; set hi $y1; set width [expr {$x1 - $x0}]
  } else {
    set lo $x0; set hi $x1; set width [expr {$y1 - $y0}]
  }
  set step $dbu
  set slots [expr {int(ceil(($hi - $lo) / double($step)))}]
  for {set k 0} {$k < $slots} {incr k} {
    set fixed($k) 0.0
  }
  set cells {}
  set area 0.0
  set fixed_area 0.0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$cx < $x0 || $cx >= $x1 || $cy < $y0 || $cy >= $y1 || [[$inst getMaster] isBlock]} {
      continue
    }
    set a [expr {double([$box getDX]) * [$box getDY]}]
    set centre [expr {$axis eq "y" ? $cy : $cx}]
    if {[$filter $inst]} {
      lappend cells [list $centre $a $inst]
      set area [expr {$area + $a}]
    } else {
      # a staying cell's area over the stretches that it covers
      if {$axis eq "y"} {
        set c0 [$box yMin]; set c1 [$box yMax]
      } else {
        set c0 [$box xMin]; set c1 [$box xMax]
      }
      set c0 [expr {max($c0, $lo)}]
      set c1 [expr {min($c1, $hi)}]
      if {$c1 > $c0} {
        for {set k [expr {int(($c0 - $lo) / $step)}]} {$k < $slots && $lo + $k * $step < $c1} {incr k} {
          set overlap [expr {min($c1, $lo + ($k + 1) * $step) - max($c0, $lo + $k * $step)}]
          set fixed($k) [expr {$fixed($k) + $a * $overlap / double($c1 - $c0)}]
        }
        set fixed_area [expr {$fixed_area + $a}]
      }
    }
  }
  # the room left in each stretch, summed along the axis
  set room {}
  set sum 0.0
  set cumulative {0.0}
  for {set k 0} {$k < $slots} {incr k} {
    set left [expr {max(0.0, $width * $step * $density - $fixed($k))}]
    lappend room $left
    set sum [expr {$sum + $left}]
    lappend cumulative $sum
  }
  if {$area > $sum} {
    error [format "spread %s: %.0f um2 of cells to move, %.0f um2 of room at %.2f" $name \
      [expr {$area / $dbu / $dbu}] [expr {$sum / $dbu / $dbu}] $density]
  }
  # positions on the scale of room: u(position) and its inverse
  proc ::spread::to_room {position} {
    upvar 1 lo lo step step slots slots room room cumulative cumulative
    set k [expr {min($slots - 1, max(0, int(($position - $lo) / $step)))}]
    set fraction [expr {min(1.0, max(0.0, ($position - $lo - $k * $step) / double($step)))}]
    return [expr {[lindex $cumulative $k] + [lindex $room $k] * $fraction}]
  }
  proc ::spread::from_room {u} {
    upvar 1 lo lo step step slots slots room room cumulative cumulative
    set first 0
    set last [expr {$slots - 1}]
    while {$first < $last} {
      set middle [expr {($first + $last + 1) / 2}]
      if {[lindex $cumulative $middle] <= $u} {
        set first $middle
      } else {
        set last [expr {$middle - 1}]
      }
    }
    set r [lindex $room $first]
    set fraction [expr {$r > 0 ? min(1.0, ($u - [lindex $cumulative $first]) / $r) : 0.0}]
    return [expr {$lo + ($first + $fraction) * $step}]
  }
  set order {}
  foreach cell $cells {
    lassign $cell centre a inst
    lappend order [list [expr {[::spread::to_room $centre] - $a / 2.0}] $a $centre $inst]
  }
  set order [lsort -real -index 0 $order]
  # clusters: {start weight q length first last}
  set clusters {}
  set index 0
  foreach cell $order {
    lassign $cell position length
    set cluster [list [expr {min(max($position, 0.0), $sum - $length)}] 1.0 $position $length $index $index]
    while {[llength $clusters]} {
      lassign [lindex $clusters end] pstart pweight pq plength pfirst plast
      lassign $cluster start weight q length first last
      if {$pstart + $plength <= $start} {
        break
      }
      set q [expr {$pq + $q - $weight * $plength}]
      set weight [expr {$pweight + $weight}]
      set length [expr {$plength + $length}]
      set start [expr {min(max($q / $weight, 0.0), $sum - $length)}]
      set cluster [list $start $weight $q $length $pfirst $last]
      set clusters [lrange $clusters 0 end-1]
    }
    lappend clusters $cluster
    incr index
  }
  set moved 0
  set most 0.0
  set total 0.0
  foreach cluster $clusters {
    lassign $cluster start weight q length first last
    set at $start
    foreach cell [lrange $order $first $last] {
      lassign $cell position length centre inst
      set shift [expr {round([::spread::from_room [expr {$at + $length / 2.0}]] - $centre)}]
      if {abs($shift) > 0} {
        lassign [$inst getLocation] x y
        if {$axis eq "y"} {
          $inst setLocation $x [expr {$y + $shift}]
        } else {
          $inst setLocation [expr {$x + $shift}] $y
        }
        incr moved
        set most [expr {max($most, abs($shift))}]
        set total [expr {$total + abs($shift)}]
      }
      set at [expr {$at + $length}]
    }
  }
  puts [format "spread %s: %d cells to move (%.0f um2) and %.0f um2 staying along %s from %.1f to %.1f um; %d moved, mean %.2f um, at most %.1f um" \
    $name [llength $cells] [expr {$area / $dbu / $dbu}] [expr {$fixed_area / $dbu / $dbu}] $axis \
    [expr {$lo / double($dbu)}] [expr {$hi / double($dbu)}] $moved \
    [expr {[llength $cells] ? $total / [llength $cells] / $dbu : 0}] [expr {$most / $dbu}]]
}

# channels DENSITY FILTER ?HORIZONTAL?: the bank channel and the horizontal
# channel on either side of the keep-out, the latter to HORIZONTAL if given
proc ::spread::channels {density filter {horizontal {}}} {
  if {$horizontal eq ""} {
    set horizontal $density
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]

  # the bank channel: between the two bank columns, over the banks' height
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      lappend banks $inst
    }
  }
  set columns [lsort -integer -unique [lmap bank $banks {[$bank getBBox] xMin}]]
  if {[llength $columns] != 2} {
    error "spread: the banks stand in [llength $columns] columns, not 2"
  }
  set bank_x0 0
  set bank_x1 [$core xMax]
  set bank_y0 [$core yMax]
  set bank_y1 [$core yMin]
  foreach bank $banks {
    set box [$bank getBBox]
    if {[$box xMin] == [lindex $columns 0]} {
      set bank_x0 [expr {max($bank_x0, [$box xMax])}]
    } else {
      set bank_x1 [expr {min($bank_x1, [$box xMin])}]
    }
    set bank_y0 [expr {min($bank_y0, [$box yMin])}]
    set bank_y1 [expr {max($bank_y1, [$box yMax])}]
  }
  ::spread::spread "bank channel" $bank_x0 $bank_y0 $bank_x1 $bank_y1 y $density $filter

  # the horizontal channel between the engine rows, on either side of the keep-out
  set engines {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "spgemm_engine"} {
      lappend engines [$inst getBBox]
    }
  }
  if {[llength $engines] != 4} {
    error "spread: [llength $engines] engines, not 4"
  }
  set bottom [tcl::mathfunc::min {*}[lmap box $engines {$box yMin}]]
  set channel_y0 [tcl::mathfunc::max {*}[lmap box $engines {expr {[$box yMin] == $bottom ? [$box yMax] : -1}}]]
  set channel_y1 [tcl::mathfunc::min {*}[lmap box $engines {expr {[$box yMin] == $bottom ? 1e12 : [$box yMin]}}]]
  set east_end [tcl::mathfunc::max {*}[lmap box $engines {$box xMax}]]
  set crossing {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box yMin] < $channel_y1 && [$box yMax] > $channel_y0} {
      lappend crossing $box
    }
  }
  if {[llength $crossing] != 1} {
    error "spread: [llength $crossing] blockages across the horizontal channel, not the keep-out alone"
  }
  set keepout [lindex $crossing 0]
  ::spread::spread "horizontal channel west" [$core xMin] $channel_y0 [$keepout xMin] $channel_y1 x $horizontal $filter
  ::spread::spread "horizontal channel east" [$keepout xMax] $channel_y0 $east_end $channel_y1 x $horizontal $filter
}
