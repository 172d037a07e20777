set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# The flow sources this file inside a procedure, so place_at reads its
# settings from the namespace ::place_registers rather than as globals.
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
namespace eval ::place_registers {}
set ::place_registers::core $core
set ::place_registers::site_width $site_width

proc registers_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc place_at {inst x y} {
  set core $::place_registers::core
  set site_width $::place_registers::site_width
  set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], $y))}]
  $inst setLocation [expr {$x / $site_width * $site_width}] $y
  $inst setPlacementStatus PLACED
}

# Edge 5: the return registers stand in the logic channel between the two
# bank columns. Global placement of the narrowed revision pulled the west
# engines' registers to x = 80 um, 285 um from the banks, and the bank read
# missed by 70.8 ps there.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend banks $inst
  }
}
set columns [lsort -integer -unique [lmap bank $banks {[$bank getBBox] xMin}]]
if {[llength $columns] != 2} {
  error "place registers: the banks stand in [llength $columns] columns, not 2"
}
set channel_x0 0
set channel_y0 [$core yMax]
set channel_y1 [$core yMin]
foreach bank $banks {
  set box [$bank getBBox]
  if {[$box xMin] == [lindex $columns 0]} {
    set channel_x0 [expr {max($channel_x0, [$box xMax] + 500)}]
  }
  set channel_y0 [expr {min($channel_y0, [$box yMin])}]
  set channel_y1 [expr {max($channel_y1, [$box yMax])}]
}
set channel_x1 [expr {[lindex $columns 1] - 500}]
set moved 0
foreach inst [registers_matching {u_xbar.return_data*}] {
  lassign [$inst getLocation] x y
  place_at $inst [expr {max($channel_x0, min($channel_x1 - [[$inst getMaster] getWidth], $x))}] \
    [expr {max($channel_y0, min($channel_y1, $y))}]
  incr moved
}
puts [format "place registers: %d edge-5 registers between x %.2f and %.2f um" $moved \
  [expr {$channel_x0 / double($dbu)}] [expr {$channel_x1 / double($dbu)}]]

# Edge 6: each engine's return register bit beside its own cret pin, in the channel
foreach index {0 1 2 3} {
  set engine [$block findInst u_engine$index]
  set box [$engine getBBox]
  set moved 0
  foreach iterm [$engine getITerms] {
    if {![string match {cret_*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    # through the inverter at the register's inverted output and the placer's buffers
    set inst ""
    set chain {}
    set net [$iterm getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set cell [$driver getInst]
      if {[regexp {^(SDF|DFF)} [[$cell getMaster] getName]]} {
        set inst $cell
        break
      }
      if {![regexp {^(BUF|INV)} [[$cell getMaster] getName]]} {
        break
      }
      lappend chain $cell
      set net [[$cell findITerm A] getNet]
    }
    if {$inst eq "" || ![string match "u_xbar.u_cret$index.*" [$inst getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
      set y [expr {[$box yMin] - 2000 - [[$inst getMaster] getHeight]}]
    } else {
      set y [expr {[$box yMax] + 2000}]
    }
    foreach cell [concat $chain [list $inst]] {
      place_at $cell [expr {$pin_x - [[$cell getMaster] getWidth] / 2}] $y
    }
    incr moved
  }
  if {!$moved} {
    error "place registers: no return register drives a cret pin of u_engine$index"
  }
  puts "place registers: $moved edge-6 registers beside the cret pins of u_engine$index"
}

# The completion queue stands within 15 um of the east edge: cpl_ready reaches
# it through gates, so the port move in global_place.tcl leaves it, and on the
# narrowed revision's global placement it stood 78.7 um from the edge with
# 108 ps missing of the port's inside budget.
set moved 0
foreach inst [registers_matching {u_desc_port.cpl_queue*}] {
  lassign [$inst getLocation] x y
  place_at $inst [expr {max($x, [$core xMax] - 15000)}] $y
  incr moved
}
puts "place registers: $moved completion queue registers within 15 um of the east edge"

# the channels' cells spread along each channel to SPREAD_PLACE_DENSITY (flow/cluster/spread.tcl)
source $::env(PROJECT_ROOT)/flow/cluster/spread.tcl
::spread::channels $::env(SPREAD_PLACE_DENSITY) ::spread::placed
