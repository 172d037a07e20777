# Clock nets routed alone, ahead of the full route, as the yardstick of the
# full route's clock wires. In run route-27 the full route took 539 clock nets
# around the channels' overflow, up to ten times their length on M6 and M7.
# The full route's routes stand. With the clock nets' own routes read back
# over them (read_global_route_segments), the repair found a signal net's
# route reaching one of its three pins and stopped (RSZ-0074).
namespace eval clock_routes {

  # route length in um of each net of a segments file, for the nets in names
  # (a dict) or for all when names is empty
  proc lengths {path names} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set result [dict create]
    set stream [open $path]
    set net ""
    while {[gets $stream line] >= 0} {
      set line [string trim $line]
      if {$line eq "(" || $line eq ""} {
        continue
      }
      if {$line eq ")"} {
        set net ""
        continue
      }
      if {$net eq ""} {
        set net $line
        set keep [expr {![dict size $names] || [dict exists $names $net]}]
        if {$keep} {
          dict set result $net 0.0
        }
        continue
      }
      if {!$keep} {
        continue
      }
      lassign $line x0 y0 layer0 x1 y1 layer1
      if {$layer0 eq $layer1} {
        dict set result $net [expr {[dict get $result $net] + double(abs($x1 - $x0) + abs($y1 - $y0)) / $units}]
      }
    }
    close $stream
    return $result
  }

  # the clock nets alone, then every net (the next global_route routes all)
  proc route_alone {segments} {
    set clocks 0
    set signals 0
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] eq "CLOCK"} {
        grt::add_net_to_route $net
        incr clocks
      }
    }
    global_route -allow_congestion -resistance_aware
    write_global_route_segments $segments
    foreach net [[ord::get_db_block] getNets] {
      set type [$net getSigType]
      if {$type ne "CLOCK" && $type ne "POWER" && $type ne "GROUND"} {
        grt::add_net_to_route $net
        incr signals
      }
    }
    set alone [lengths $segments {}]
    puts [format "clock routes: %d clock nets, %d routed alone (%.1f um), then %d signal nets with them" \
      $clocks [dict size $alone] [tcl::mathop::+ 0.0 {*}[dict values $alone]] $signals]
  }

  proc compare {alone path tag} {
    set routed [lengths $path $alone]
    set total 0.0
    set longer {}
    set missing 0
    dict for {net own} $alone {
      if {![dict exists $routed $net]} {
        incr missing
        continue
      }
      set length [dict get $routed $net]
      set total [expr {$total + $length}]
      if {$length > 1.5 * $own + 5.0} {
        lappend longer [list $net $own $length]
      }
    }
    puts [format "clock routes: %s, %.1f um, %d nets over 1.5 times their own route and 5 um, %d without a route" \
      $tag $total [llength $longer] $missing]
    foreach row [lrange [lsort -real -decreasing -index 2 $longer] 0 4] {
      puts [format "clock routes:   %s %.1f um alone, %.1f um" {*}$row]
    }
    return [expr {[llength $longer] + $missing}]
  }

  # the full route's clock wires against their own routes
  proc report {segments} {
    set alone [lengths $segments {}]
    write_global_route_segments $segments.full
    compare $alone $segments.full "full route"
    file delete $segments.full
  }
}
