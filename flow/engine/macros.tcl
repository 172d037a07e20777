set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

proc macros_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc master_size {master} {
  set cell [[ord::get_db] findMaster $master]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$cell getWidth] / double($dbu)}] [expr {[$cell getHeight] / double($dbu)}]]
}

# on the M4 and M5 track pitch, so that the macro pins and the strap vias land on tracks
proc place_on_grid {name x y orientation} {
  set grid 0.048
  set x [expr {ceil($x / $grid - 1e-6) * $grid}]
  set y [expr {ceil($y / $grid - 1e-6) * $grid}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

set values [macros_of fakeram_256x64]
set keys [macros_of fakeram7_256x32]
set runs [macros_of fakeram_256x128]
if {[llength $values] != 4 || [llength $keys] != 4 || [llength $runs] != 2} {
  error "engine macros: expected 4 value, 4 key and 2 run buffer macros, found [llength $values], [llength $keys], [llength $runs]"
}
lassign [master_size fakeram_256x64] value_width value_height
lassign [master_size fakeram7_256x32] key_width key_height
lassign [master_size fakeram_256x128] run_width run_height

set channel 8.0

# hash banks along the south edge, value and key of a bank facing one pin channel
set bank_width [expr {$value_width + $channel + $key_width}]
set bank_gap [expr {($core_width - 4 * $bank_width - 0.2) / 3.0}]
if {$bank_gap < 0.5} {
  error "engine macros: four banks need [expr {4 * $bank_width}] um of the south edge, the core has $core_width um"
}
set bank_gap [expr {min($bank_gap, 2.0)}]
set x $core_x
foreach value $values key $keys {
  place_on_grid $value $x $core_y MY
  place_on_grid $key [expr {$x + $value_width + $channel}] $core_y R0
  set x [expr {$x + $bank_width + $bank_gap}]
}

# run buffers above the banks, one on the west edge and one on the east edge,
# each with its pins facing the sorter between them
# With both on the west edge, the outer one's nets turned round the inner one
# at both ends of its pin edge, and global routing overflowed there.
set band [expr {2 * $channel}]
set run_channel [expr {1.5 * $channel}]
set run_y [expr {$core_y + $value_height + $band}]
if {$run_y + $run_height > $core_y + $core_height - 12.0} {
  error "engine macros: run buffers end at [expr {$run_y + $run_height}] um, too near the notch"
}
place_on_grid [lindex $runs 0] $core_x $run_y MY
set east_x [expr {floor(($core_x + $core_width - $run_width) / 0.048) * 0.048}]
place_macro -macro_name [lindex $runs 1] -location [list $east_x [expr {ceil($run_y / 0.048 - 1e-6) * 0.048}]] -orientation R0

# pin channels and the gaps between macros take no logic
# The placer filled them, and nets between two channels then had to cross the
# macros, whose M1 to M4 are blocked. The blockages are soft, so that the
# legalizer can still put hold and repair buffers beside the pins.
proc keep_free {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}

set boxes {}
foreach name [concat $values $keys $runs] {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set boxes [lsort -real -index 0 $boxes]
foreach west $boxes {
  lassign $west wx0 wy0 wx1 wy1
  set nearest ""
  foreach east $boxes {
    lassign $east ex0 ey0 ex1 ey1
    if {$ex0 >= $wx1 && $ey0 < $wy1 && $wy0 < $ey1 && ($nearest eq "" || $ex0 < [lindex $nearest 0])} {
      set nearest $east
    }
  }
  if {$nearest ne "" && [lindex $nearest 0] - $wx1 <= $run_channel + 0.5} {
    keep_free $wx1 [expr {max($wy0, [lindex $nearest 1])}] [lindex $nearest 0] [expr {min($wy1, [lindex $nearest 3])}]
  }
}

# A macro corner with rows on both of its sides and no pins on either of its
# edges keeps no rows within 3.5 um. Wires that turn such a corner run between
# the macro's obstruction on M1 to M4 and the pins of the cells beside it. On the layout of commit 4c5a9df, whose
# hash key macro of bank 3 has logic both east and north of its top right
# corner, every violation that detailed routing left after round 12 (22)
# lay within 1.5 um of that corner. The rows are cut rather than blocked, so
# that the tap cell step puts its end caps at the new row ends: a hard
# placement blockage held the end caps already placed there, which the
# detailed placer's check then found outside any row (DPL-0004).
source $::env(PROJECT_ROOT)/flow/rows.tcl
set corner_keepout 3.5
set free_boxes {}
foreach blockage [[ord::get_db_block] getBlockages] {
  set box [$blockage getBBox]
  lappend free_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
# ORFS sources this script inside a procedure, so the areas come as arguments
proc point_free {x y core obstacles} {
  lassign $core core_x core_y core_width core_height
  if {$x <= $core_x || $y <= $core_y || $x >= $core_x + $core_width || $y >= $core_y + $core_height} {
    return 0
  }
  foreach box $obstacles {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  return 1
}
set corners 0
foreach name [concat $values $keys $runs] {
  set inst [[ord::get_db_block] findInst $name]
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  # edges that carry signal pins
  set pinned {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] / double($dbu) < $x0 + 0.5} { lappend pinned west }
    if {[$pin xMax] / double($dbu) > $x1 - 0.5} { lappend pinned east }
    if {[$pin yMin] / double($dbu) < $y0 + 0.5} { lappend pinned south }
    if {[$pin yMax] / double($dbu) > $y1 - 0.5} { lappend pinned north }
  }
  foreach {cx sx side_x} [list $x0 -1 west $x1 1 east] {
    foreach {cy sy side_y} [list $y0 -1 south $y1 1 north] {
      if {$side_x in $pinned || $side_y in $pinned} {
        continue
      }
      set d $corner_keepout
      set core [list $core_x $core_y $core_width $core_height]
      set obstacles [concat $boxes $free_boxes]
      if {![point_free [expr {$cx + $sx * $d}] [expr {$cy - $sy * 1.0}] $core $obstacles] ||
          ![point_free [expr {$cx - $sx * 1.0}] [expr {$cy + $sy * $d}] $core $obstacles]} {
        continue
      }
      cut_rows_in [expr {round(($cx - $d) * $dbu)}] [expr {round(($cy - $d) * $dbu)}] \
        [expr {round(($cx + $d) * $dbu)}] [expr {round(($cy + $d) * $dbu)}]
      puts "engine macros: no rows within $d um of the $side_y $side_x corner of $name"
      incr corners
    }
  }
}
puts "engine macros: rows cut at $corners corners"
