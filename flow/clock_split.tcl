# leaf nets whose registers spread over more than CLOCK_SPLIT_SPAN um get a
# buffer for each group of registers
# Beside a macro the tree builder's leaf buffers are moved out of the macro,
# and a leaf can then serve registers along the whole macro edge. On run
# route-28 leaves of ten sorter registers spanned 104 um beside the east run
# buffer and gave 65 ps of clock slew at the typical corner (limit 60 ps).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set split_span [expr {round($::env(CLOCK_SPLIT_SPAN) * $dbu)}]
set group_span [expr {$split_span * 2 / 3}]
set split_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]

set leaf_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set registers {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match SDF* $master] || [string match DFF* $master]} {
      lappend registers $iterm
    } elseif {[[$iterm getInst] isBlock]} {
      set leaf 0
      break
    } elseif {[string match BUF* $master] || [string match ICG* $master]} {
      # dummy loads of the tree builder have no output net
      set output [[$iterm getInst] findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
      if {$output eq "NULL" || [$output getNet] ne "NULL"} {
        set leaf 0
        break
      }
    }
  }
  if {$leaf && [llength $registers] > 1} {
    lappend leaf_nets [list $net $registers]
  }
}

set split_count 0
set buffer_count 0
foreach item $leaf_nets {
  lassign $item net registers
  set points {}
  foreach iterm $registers {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $x $y $iterm]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($dx, $dy) <= $split_span} {
    continue
  }

  # groups along the longer side, each at most two thirds of the span
  set axis [expr {$dy > $dx ? 1 : 0}]
  set groups {}
  set group {}
  set start ""
  foreach point [lsort -integer -index $axis $points] {
    set position [lindex $point $axis]
    if {$start ne "" && $position - $start > $group_span} {
      lappend groups $group
      set group {}
      set start ""
    }
    if {$start eq ""} {
      set start $position
    }
    lappend group $point
  }
  lappend groups $group

  # every group gets a buffer, so that the leaf's registers keep one depth
  foreach group $groups {
    set name clock_split_$buffer_count
    set buffer [odb::dbInst_create $block $split_master $name]
    set group_net [odb::dbNet_create $block ${name}_net]
    $group_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $group_net
    set sum_x 0
    set sum_y 0
    foreach point $group {
      lassign $point x y iterm
      $iterm disconnect
      $iterm connect $group_net
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $group]
    $buffer setLocation [expr {$sum_x / $count - [$split_master getWidth] / 2}] [expr {$sum_y / $count}]
    $buffer setPlacementStatus PLACED
    incr buffer_count
  }
  puts [format "cts: leaf %s split, %d registers over %.1f um into %d groups" [$net getName] \
    [llength $registers] [expr {max($dx, $dy) / double($dbu)}] [llength $groups]]
  incr split_count
}
puts "cts: $split_count leaf nets split by $buffer_count buffers"
