set block [ord::get_db_block]

# drop_tie NET: a net left with only its tie cell goes, with the cell
proc drop_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match TIE* [[[lindex $iterms 0] getInst] getMaster] getName]]} {
    odb::dbInst_destroy [[lindex $iterms 0] getInst]
  }
  if {![llength [$net getITerms]]} {
    odb::dbNet_destroy $net
  }
}

# port_buffer NAME BTERM ITERM DIRECTION: a port reaches a chain's first scan
# input, or the last scan output reaches a port, through a buffer under the pin
proc port_buffer {name bterm iterm direction} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set port_net [$bterm getNet]

  # an output buffer from the port buffering stays, and takes the chain
  if {$direction eq "out"} {
    foreach driver [$port_net getITerms] {
      if {[$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        set old [$input getNet]
        $input disconnect
        $input connect [$iterm getNet]
        drop_tie $old
        return
      }
    }
  }

  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  if {$direction eq "in"} {
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $port_net
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm Y] connect $net
  } else {
    foreach driver [$port_net getITerms] {
      if {[$driver isOutputSignal]} {
        $driver disconnect
        odb::dbInst_destroy [$driver getInst]
      }
    }
    [$buffer findITerm A] connect [$iterm getNet]
    [$buffer findITerm Y] connect $port_net
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$pin_box xMin]))}]
  set y [expr {[$core yMax] - [$master getHeight]}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# scan flops by location, split at the median x into a west and an east chain
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flops [lsort -integer -index 1 $flops]
set half [expr {[llength $flops] / 2}]
set halves [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]]

# each chain snakes through an even number of upright strips, so that it
# starts and ends on the north edge beside the scan pins
set strips 16
foreach chain {0 1} flops $halves {
  set x0 [lindex $flops 0 1]
  set x1 [lindex $flops end 1]
  set width [expr {max(1, ($x1 - $x0 + 1) / double($strips))}]
  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set members {}
    foreach flop $flops {
      if {min($strips - 1, int(([lindex $flop 1] - $x0) / $width)) == $strip} {
        lappend members $flop
      }
    }
    if {$strip % 2 == 0} {
      set members [lsort -integer -decreasing -index 2 $members]
    } else {
      set members [lsort -integer -increasing -index 2 $members]
    }
    lappend order {*}$members
  }

  # scan_in, flop by flop, scan_out; each flop's inverted output feeds the next
  set first [lindex $order 0 0]
  port_buffer scan_in_$chain [$block findBTerm scan_in\[$chain\]] [$first findITerm SI] in
  set previous $first
  foreach flop [lrange $order 1 end] {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect [[$previous findITerm QN] getNet]
    set previous $inst
  }
  port_buffer scan_out_$chain [$block findBTerm scan_out\[$chain\]] [$previous findITerm QN] out
  puts "scan: chain $chain of [llength $order] flops from [$first getName] to [$previous getName]"
}

global_connect
