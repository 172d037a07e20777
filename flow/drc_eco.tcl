# Violations left by detailed routing, routed again: the nets named in each
# violation and the nets of every cell near it lose their wires, and the
# router lays them anew with the rest of the wiring kept. The radius grows
# with each attempt, and the stage fails if violations remain after the last.
# Clock, supply and other nets of more than a few pins keep their wires.
#
# ECO_SOURCE names the routed database, DRC_REPORT the router's report of it;
# writes 5_2_route_clean.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_SOURCE).odb 5_1_grt.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc read_violations {path} {
  if {![file exists $path]} {
    error "drc_eco: no report $path"
  }
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel
  set violations {}
  set kind ""
  set sources {}
  set number 0
  foreach line $lines {
    incr number
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {[regexp {^violation type:\s*(.*)$} $line -> kind]} {
      set sources {}
    } elseif {[regexp {^srcs:\s*(.*)$} $line -> words]} {
      set sources $words
    } elseif {[regexp {^(congestion information|comment):} $line]} {
      continue
    } elseif {[regexp {^bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)$} \
                 $line -> x0 y0 x1 y1 layer]} {
      if {$kind eq ""} {
        error "drc_eco: $path:$number: box without a violation type"
      }
      lappend violations [list $kind $layer $x0 $y0 $x1 $y1 $sources]
      set kind ""
    } else {
      error "drc_eco: $path:$number: unread line: $line"
    }
  }
  return $violations
}

# Only nets of a few pins lose their wires. On the engine of commit 4c5a9df a
# spot's clock and scan enable nets were routed again across the block, the
# route stopped on their far pins without an access point (DRT-1231), and the
# holes cut around those pins left 3,473 violations that did not fall.
set ::drc_eco_max_pins 8

proc small_net {net} {
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
    return 0
  }
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] <= $::drc_eco_max_pins}]
}

proc add_inst_nets {nets inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[small_net $net]} {
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

# nets named by the violations, and those of every cell within RADIUS um
proc violation_nets {block violations radius} {
  set dbu [$block getDbUnitsPerMicron]
  set nets [dict create]
  set boxes {}
  foreach violation $violations {
    lassign $violation kind layer x0 y0 x1 y1 sources
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name]} {
        set net [$block findNet $name]
        if {[small_net $net]} {
          dict set nets $name $net
        }
      } elseif {[regexp {^inst:(.+)$} $source -> name]} {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
          set nets [add_inst_nets $nets $inst]
        }
      }
    }
    lappend boxes [list [expr {round(($x0 - $radius) * $dbu)}] [expr {round(($y0 - $radius) * $dbu)}] \
      [expr {round(($x1 + $radius) * $dbu)}] [expr {round(($y1 + $radius) * $dbu)}]]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set bbox [$inst getBBox]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {[$bbox xMax] >= $x0 && [$bbox xMin] <= $x1 && [$bbox yMax] >= $y0 && [$bbox yMin] <= $y1} {
        set nets [add_inst_nets $nets $inst]
        break
      }
    }
  }
  return $nets
}

# A pin left without an access point stops the route (DRT-1231), also on a
# net that lost no wires: on the engine of commit 4c5a9df, scan enable pins of
# unchanged flops far from any violation. The named pin's net loses its
# wires, whatever its size, and the route starts again.
proc access_failure {} {
  set logs [lsort -command {apply {{a b} {expr {[file mtime $a] - [file mtime $b]}}}} \
    [glob -nocomplain $::env(LOG_DIR)/*.log]]
  if {![llength $logs]} {
    return ""
  }
  set channel [open [lindex $logs end]]
  set text [read $channel]
  close $channel
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
  if {![llength $pins]} {
    return ""
  }
  return [lindex $pins end]
}

proc route_with_access {block report arguments} {
  set stops 0
  set seen {}
  while {[catch {detailed_route -output_drc $report -droute_end_iter 20 -verbose 1 {*}$arguments} message]} {
    incr stops
    set pin [access_failure]
    if {$stops > 12 || ![string match *DRT-1231* $message] || $pin eq "" || $pin in $seen} {
      error "drc_eco: route stopped ($message) at [expr {$pin eq "" ? "no pin found in the log" : $pin}]"
    }
    lappend seen $pin
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 $slash-1]]
    if {$inst eq "NULL"} {
      error "drc_eco: route stopped on $pin, whose cell is not in the design"
    }
    set iterm [$inst findITerm [string range $pin $slash+1 end]]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      error "drc_eco: route stopped on $pin, which has no net with wires"
    }
    odb::dbWire_destroy [$net getWire]
    puts "drc_eco: route stopped at $pin without an access point; its net [$net getName] ([llength [$net getITerms]] pins) loses its wires"
  }
}

set violations [read_violations $::env(DRC_REPORT)]
puts "drc_eco: [llength $violations] violations in $::env(DRC_REPORT)"
foreach violation [lrange $violations 0 49] {
  lassign $violation kind layer x0 y0 x1 y1 sources
  puts "drc_eco:   $kind on $layer at ($x0, $y0) - ($x1, $y1): $sources"
}

set arguments {}
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
set attempt 0
foreach radius {1 3 6} {
  if {![llength $violations]} {
    break
  }
  incr attempt
  set nets [violation_nets $block $violations $radius]
  set destroyed 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "drc_eco: attempt $attempt, $destroyed nets within $radius um lose their wires"
  set report $::env(REPORTS_DIR)/5_2_drc_eco_$attempt.rpt
  route_with_access $block $report $arguments
  set violations [read_violations $report]
  puts "drc_eco: attempt $attempt leaves [llength $violations] violations"
}
if {[llength $violations]} {
  error "drc_eco: [llength $violations] violations remain after $attempt attempts"
}
if {![design_is_routed]} {
  error "drc_eco: nets left unrouted"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route_clean.odb
