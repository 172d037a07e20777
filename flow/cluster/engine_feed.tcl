# Each engine's clock pin is fed from a net of the top's tree, behind a chain
# of buffers that times it at the top's mean register arrival less the
# engine's insertion delay (max_clock_tree_path in its view).

# the engine's insertion delay in ps at a corner (slow or fast), from that
# corner's view in the flow's libraries
proc engine_insertion {{corner slow}} {
  set variable [string toupper $corner]_LIB_FILES
  set channel [open [lindex [lsearch -all -inline $::env($variable) *spgemm_engine_$corner.lib] 0]]
  set text [read $channel]
  close $channel
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> insertion]} {
    error "engine feed: no max_clock_tree_path in the engine's $corner view"
  }
  return $insertion
}

# engine_feed ENGINE FEED COUNT: COUNT buffers and one at the pin, from the net FEED
proc engine_feed {engine feed count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set clock_pin [$engine findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set name [$engine getName]
  for {set stage 0} {$stage <= $count} {incr stage} {
    set buffer [odb::dbInst_create $block $master ${name}_clock_buffer_$stage]
    set net [odb::dbNet_create $block ${name}_clock_$stage]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    # the first buffer of a chain fed from inside the tree stands at the
    # tree's buffer, so that the tree net gets no long wire
    set x $pin_x
    set y $pin_y
    if {$stage == 0 && [set driver [$feed getFirstOutput]] ne "NULL"} {
      lassign [[$driver getInst] getLocation] x y
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set feed $net
  }
  $clock_pin connect $feed
}

# engine_chain ENGINE ROOT COUNT: the engine's feed rebuilt with COUNT buffers ahead of the one at its pin
proc engine_chain {engine root count} {
  set block [ord::get_db_block]
  [$engine findITerm clk] disconnect
  for {set stage 0} {[set buffer [$block findInst [$engine getName]_clock_buffer_$stage]] ne "NULL"} {incr stage} {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  engine_feed $engine $root $count
}

# engine_tap ENGINE CORNER DUE: the net of the top's register tree that the
# engine's chain starts from
#
# Fed from the net ahead of the tree, a chain shares no clock path with the
# top's registers, so every path between an engine and the top paid the
# derate on the whole insertion of both sides (about 60 ps at the fast corner)
# and hold repair padded thousands of paths in the channels. The chain starts
# instead on the ungated tree net, driven by a buffer and timed at the corner
# no later than DUE less one buffer, that gives the most clock path in common
# with the top registers that the engine's outputs reach: for each such
# register, the arrival at the deepest net that both share. Those paths bind
# hold; counted with the registers that feed the engine as well, the east
# engines' chains started where their write-back registers shared little.
proc engine_tap {engine corner due} {
  set block [ord::get_db_block]
  set name [$engine getName]
  # the tree, down from the clock port: parent of each net, and the gated ones
  set root [[$block findBTerm clk] getNet]
  set parent [dict create $root ""]
  set gated [dict create $root 0]
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match *_clock_buffer_* [$inst getName]]} continue
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [[$inst findITerm GCLK] getNet]
      } else {
        continue
      }
      if {$output eq "NULL" || [dict exists $parent $output]} continue
      dict set parent $output $net
      dict set gated $output [expr {[dict get $gated $net] || [string match ICG* $master]}]
      lappend nets $output
    }
  }
  # the registers that the engine's outputs reach through logic of up to 12 levels
  set registers [dict create]
  set nets {}
  foreach iterm [$engine getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "SIGNAL"} {
      lappend nets $net
    }
  }
  set seen [dict create]
  for {set level 0} {$level < 12 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {$inst eq $engine || [dict exists $seen $inst]} continue
        dict set seen $inst 1
        set clock [$inst findITerm CLK]
        if {$clock ne "NULL"} {
          if {[dict exists $parent [$clock getNet]]} {
            dict set registers [$inst getName] [$clock getNet]
          }
        } elseif {[[$inst getMaster] getType] eq "CORE"} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  # how many of them lie below each net
  set below [dict create]
  dict for {register net} $registers {
    while {$net ne ""} {
      dict incr below $net
      set net [dict get $parent $net]
    }
  }
  # the arrival at each net, at its driver's output
  set arrival [dict create $root 0.0]
  foreach net [dict keys $below] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set pin [sta::find_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]]
      dict set arrival $net [expr {[dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk $corner] * 1e12}]
    }
  }
  set best $root
  set best_score -1
  set latest [expr {$due - 20.0}]
  dict for {net count} $below {
    if {[dict get $gated $net] || [dict get $arrival $net] > $latest} continue
    # the shared arrival, summed over the registers
    set score 0.0
    set child_count 0
    set node $net
    while {$node ne ""} {
      set count [dict get $below $node]
      set score [expr {$score + [dict get $arrival $node] * ($count - $child_count)}]
      set child_count $count
      set node [dict get $parent $node]
    }
    if {$score > $best_score} {
      set best $net
      set best_score $score
    }
  }
  puts [format "engine tap: %s from %s at %.1f ps (%s), %d of %d registers of its outputs below it, due at %.1f ps" $name \
    [$best getName] [dict get $arrival $best] $corner [dict get $below $best] [dict size $registers] $due]
  return $best
}
