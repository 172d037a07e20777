# Global placement of the narrowed revision: the base's step (port cells,
# registers placed by rule, scan stitch), then the gates that feed the
# registers placed by rule follow them.
#
# On the narrowed revision the rule moves the completion queue and the return
# registers after global placement, and the gates in front of them stay where
# the placer had put them: the placed-edge diagnostic of run route-15 read
# -101.4 ps from cpl_ready (its input gate 21.5 fF of wire away from the port)
# and -87.1 ps into the return registers (their input gates driving repeater
# chains to the registers). The base met both edges from its own global
# placement (+95.0 and +115.4 ps), so it keeps its step unchanged.
source $::env(PROJECT_ROOT)/flow/cluster/global_place.tcl

namespace eval ::pull_cones {}

proc ::pull_cones::sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG)} [$master getName]]}]
}

# fanin INSTS DEPTH: the gates in front of the D pins of INSTS, through at
# most DEPTH gates, up to registers, macros and ports
proc ::pull_cones::fanin {insts depth} {
  set found [dict create]
  set frontier {}
  foreach inst $insts {
    set iterm [$inst findITerm D]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
  for {set level 0} {$level < $depth && [llength $frontier]} {incr level} {
    set next {}
    foreach net $frontier {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      if {[::pull_cones::sequential $inst] || [dict exists $found [$inst getName]]} {
        continue
      }
      if {[$inst getPlacementStatus] in {LOCKED FIRM}} {
        continue
      }
      dict set found [$inst getName] $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set frontier $next
  }
  return [dict values $found]
}

# fanout PORT DEPTH: the gates that the input PORT reaches through at most DEPTH gates
proc ::pull_cones::fanout {port depth} {
  set found [dict create]
  set frontier [list [[$::pull_cones::block findBTerm $port] getNet]]
  for {set level 0} {$level < $depth && [llength $frontier]} {incr level} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [::pull_cones::sequential $inst] || [dict exists $found [$inst getName]]} {
          continue
        }
        dict set found [$inst getName] $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

# relax CELLS ROUNDS ONPATH: each cell moves to the mean, over its signal
# nets of at most 64 pins, of the centre of the net's other pins; the
# registers, macros and ports around them stay where they are. A cell named
# in the dict ONPATH counts only the nets that join it to the port, to other
# cells in ONPATH or to the registers named in the dict TARGETS, and of
# those nets only these pins, so that the gates on a port's path line up
# between the port and its registers.
proc ::pull_cones::relax {cells rounds {onpath {}} {targets {}}} {
  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst $cells {
      set sum_x 0.0
      set sum_y 0.0
      set nets 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        set terms [$net getITerms]
        set bterms [$net getBTerms]
        if {[llength $terms] + [llength $bterms] > 64} {
          continue
        }
        if {[dict exists $onpath [$inst getName]]} {
          set joined {}
          foreach other $terms {
            set name [[$other getInst] getName]
            if {[dict exists $onpath $name] || [dict exists $targets $name]} {
              lappend joined $other
            }
          }
          set terms $joined
        }
        set x 0.0
        set y 0.0
        set count 0
        foreach other $terms {
          if {[$other getInst] eq $inst} {
            continue
          }
          set box [[$other getInst] getBBox]
          set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
          set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
          incr count
        }
        foreach bterm $bterms {
          set box [[lindex [$bterm getBPins] 0] getBBox]
          set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
          set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
          incr count
        }
        if {$count} {
          set sum_x [expr {$sum_x + $x / $count}]
          set sum_y [expr {$sum_y + $y / $count}]
          incr nets
        }
      }
      if {$nets} {
        set master [$inst getMaster]
        place_at $inst [expr {int($sum_x / $nets - [$master getWidth] / 2.0)}] \
          [expr {int($sum_y / $nets - [$master getHeight] / 2.0)}]
      }
    }
  }
}

set ::pull_cones::block [ord::get_db_block]
set ::pull_cones::dbu [$::pull_cones::block getDbUnitsPerMicron]
foreach {label pattern depth port} {
  "completion queue" {u_desc_port.cpl_queue*} 6 cpl_ready
  "return registers" {u_xbar.return_data*} 3 {}
} {
  set registers [registers_matching $pattern]
  if {![llength $registers]} {
    error "pull cones: no register matches $pattern"
  }
  set cells [::pull_cones::fanin $registers $depth]
  set onpath [dict create]
  set targets [dict create]
  if {$port ne ""} {
    set reached [::pull_cones::fanout $port $depth]
    foreach inst $cells {
      if {[dict exists $reached [$inst getName]]} {
        dict set onpath [$inst getName] $inst
      }
    }
    foreach inst $registers {
      dict set targets [$inst getName] $inst
    }
    if {![dict size $onpath]} {
      error "pull cones: $port reaches no gate in front of the $label"
    }
    puts "pull cones: [dict size $onpath] gates on the paths from $port"
  }
  foreach inst $cells {
    lappend ::pull_cones::start([$inst getName]) {*}[$inst getLocation]
  }
  ::pull_cones::relax $cells 20 $onpath $targets
  set moved 0.0
  foreach inst $cells {
    lassign $::pull_cones::start([$inst getName]) x0 y0
    lassign [$inst getLocation] x y
    set moved [expr {$moved + abs($x - $x0) + abs($y - $y0)}]
  }
  puts [format "pull cones: %d gates in front of the %s, %.1f um moved on average" \
    [llength $cells] $label [expr {[llength $cells] ? $moved / [llength $cells] / $::pull_cones::dbu : 0}]]
}
