# Balance of the core clock's tree after legalization
#
# The tree builder balances its branches before the legalizer carries the
# buffers that fell over the engines up to 90 um away. On the first balanced
# tree the two halves of the register tree then differed by about 130 ps at
# the fast corner (about 190 ps slow), and thousands of register pairs across
# them missed hold. Here each node of the tree, buffers and clock gates alike,
# gets the mean late arrival of the registers below it, bottom up; where a child's mean
# lies more than ::clock_balance_threshold below that of its latest sibling,
# a chain of buffers is put ahead of the child. The registers on a net count
# as one child, since the tree builder hangs clock gates and registers on one
# tree and a gate's branch runs three levels deeper. Means, not maxima, so that one
# far register does not delay a whole branch. Two passes, since the chains
# add wire of their own.
# Needs: propagated clocks with the tree's wire model, and the clock pins of
# the macros held back.
#
# CLOCK_BALANCE_CELL and CLOCK_BALANCE_STAGE (ps, slow, late) name the chain's
# buffer; CLOCK_BALANCE_SPREAD = 1 puts each stage of a chain one row above the
# last. Stacked on one row, the engine's chains of BUFx12 (6 uW each at the
# typical corner) gave it its worst static drop on VDD (0.49%), on the rail
# segment that they shared.

set ::clock_balance_stage [expr {[info exists ::env(CLOCK_BALANCE_STAGE)] ? $::env(CLOCK_BALANCE_STAGE) : 23.5}]
set ::clock_balance_master [expr {[info exists ::env(CLOCK_BALANCE_CELL)] ? $::env(CLOCK_BALANCE_CELL) : "BUFx12_ASAP7_75t_L"}]
set ::clock_balance_spread [expr {[info exists ::env(CLOCK_BALANCE_SPREAD)] ? $::env(CLOCK_BALANCE_SPREAD) : 0}]

proc clock_balance_pin_arrival {inst pin} {
  return [get_property [sta::find_pin "[$inst getName]/$pin"] arrival_max_rise]
}

# the clock input of a tree cell, or "" for a sink
proc clock_balance_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master]} {
    return A
  }
  if {[string match ICG* $master]} {
    return CLK
  }
  return ""
}

proc clock_balance_output {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
}

# {mean count}: the mean late arrival of the registers below the net, once
# the early children of every tree cell below it get their chains, bottom up
proc clock_balance_net {net} {
  set items {}
  set sum 0.0
  set count 0
  set direct {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set input [clock_balance_input $inst]
    if {$input ne "" && [[$iterm getMTerm] getName] eq $input} {
      set output [[$inst findITerm [clock_balance_output $inst]] getNet]
      if {$output eq "NULL"} {
        continue
      }
      lassign [clock_balance_net $output] mean below
      if {$below} {
        lappend items [list $inst $iterm $mean $below]
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match *DF* [[$inst getMaster] getName]]} {
      set sum [expr {$sum + [clock_balance_pin_arrival $inst CLK]}]
      incr count
      lappend direct $iterm
    }
  }
  # registers on the net itself share one chain
  if {$count} {
    lappend items [list "" $direct [expr {$sum / $count}] $count]
  }
  if {![llength $items]} {
    return {0.0 0}
  }
  set latest [tcl::mathfunc::max {*}[lmap item $items {lindex $item 2}]]
  set sum 0.0
  set count 0
  foreach item $items {
    lassign $item inst iterm mean below
    set deficit [expr {$latest - $mean}]
    if {$deficit > $::clock_balance_threshold} {
      set stages [expr {max(1, int(round($deficit / $::clock_balance_stage)))}]
      set block [ord::get_db_block]
      set master [[ord::get_db] findMaster $::clock_balance_master]
      if {$inst ne ""} {
        lassign [$inst getLocation] x y
      } else {
        set x 0
        set y 0
        foreach register $iterm {
          lassign [[$register getInst] getLocation] register_x register_y
          incr x $register_x
          incr y $register_y
        }
        set x [expr {$x / [llength $iterm]}]
        set y [expr {$y / [llength $iterm]}]
      }
      set feed $net
      set row_height [$master getHeight]
      set core [$block getCoreArea]
      for {set stage 0} {$stage < $stages} {incr stage} {
        while {[$block findInst clock_balance_$::clock_balance_serial] ne "NULL"} {
          incr ::clock_balance_serial
        }
        set name clock_balance_$::clock_balance_serial
        incr ::clock_balance_serial
        set buffer [odb::dbInst_create $block $master $name]
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $output
        set stage_y $y
        if {$::clock_balance_spread} {
          set stage_y [expr {$y + $stage * $row_height}]
          if {$stage_y > [$core yMax] - $row_height} {
            set stage_y [expr {$y - $stage * $row_height}]
          }
        }
        $buffer setLocation $x $stage_y
        $buffer setPlacementStatus PLACED
        set feed $output
      }
      foreach sink $iterm {
        $sink disconnect
        $sink connect $feed
      }
      incr ::clock_balance_chains
      incr ::clock_balance_buffers $stages
      set mean [expr {$mean + $stages * $::clock_balance_stage}]
    }
    set sum [expr {$sum + $mean * $below}]
    incr count $below
  }
  return [list [expr {$sum / $count}] $count]
}

proc clock_balance {clock_port passes} {
  set ::clock_balance_threshold 10.0
  set ::clock_balance_serial 0
  set root [[[ord::get_db_block] findBTerm $clock_port] getNet]
  for {set pass 0} {$pass < $passes} {incr pass} {
    set ::clock_balance_chains 0
    set ::clock_balance_buffers 0
    lassign [clock_balance_net $root] mean count
    puts [format "clock balance: pass %d, %d chains of %d buffers, for %d registers at a mean of %.1f ps (slow, late) as planned" \
      $pass $::clock_balance_chains $::clock_balance_buffers $count $mean]
    detailed_placement
    estimate_parasitics -placement
  }
  set ::clock_balance_threshold 1e30
  lassign [clock_balance_net $root] mean count
  puts [format "clock balance: %d registers at a mean of %.1f ps (slow, late)" $count $mean]
}

# clock_delay_chain PORT COUNT: COUNT buffers between a clock port and the
# loads of its net, one row apart beside the first load; a chain built before
# for the port is taken out first
proc clock_delay_chain {port count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::clock_balance_master]
  set port_net [[$block findBTerm $port] getNet]
  set loads {}
  set stage 0
  set feed $port_net
  while {[set buffer [$block findInst ${port}_delay_$stage]] ne "NULL"} {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    set feed $output
    incr stage
  }
  foreach iterm [$feed getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$feed ne $port_net} {
    odb::dbNet_destroy $feed
    for {set s 0} {$s < $stage - 1} {incr s} {
      set net [$block findNet ${port}_delay_${s}_net]
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
    foreach iterm $loads {
      $iterm connect $port_net
    }
  }
  if {![llength $loads]} {
    error "clock delay chain: $port has no loads"
  }
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  set row_height [$master getHeight]
  set core [$block getCoreArea]
  set feed $port_net
  for {set stage 0} {$stage < $count} {incr stage} {
    set buffer [odb::dbInst_create $block $master ${port}_delay_$stage]
    set output [odb::dbNet_create $block ${port}_delay_${stage}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $output
    set stage_y [expr {$y + $stage * $row_height}]
    if {$stage_y > [$core yMax] - $row_height} {
      set stage_y [expr {$y - $stage * $row_height}]
    }
    $buffer setLocation $x $stage_y
    $buffer setPlacementStatus PLACED
    set feed $output
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $feed
  }
}
