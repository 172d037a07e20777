# place_edge_pins EDGE LAYER START PITCH NAMES: pins in the given order along one die edge,
# from START (um, along the edge) at PITCH, each on a track of LAYER
proc place_edge_pins {edge layer start pitch names} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set width [expr {[$tech_layer getWidth] / double($dbu)}]
  set grid [$block findTrackGrid $tech_layer]
  if {$edge in {north south}} {
    set track_origin [expr {[lindex [$grid getGridPatternX 0] 0] / double($dbu)}]
    set track_pitch [expr {[lindex [$grid getGridPatternX 0] 2] / double($dbu)}]
  } else {
    set track_origin [expr {[lindex [$grid getGridPatternY 0] 0] / double($dbu)}]
    set track_pitch [expr {[lindex [$grid getGridPatternY 0] 2] / double($dbu)}]
  }
  set depth [expr {4 * $width}]
  set position $start
  foreach name $names {
    set on_track [expr {$track_origin + round(($position - $track_origin) / $track_pitch) * $track_pitch}]
    switch $edge {
      north { set location [list $on_track [expr {[$die yMax] / double($dbu)}]]; set size [list $width $depth] }
      south { set location [list $on_track [expr {[$die yMin] / double($dbu)}]]; set size [list $width $depth] }
      east  { set location [list [expr {[$die xMax] / double($dbu)}] $on_track]; set size [list $depth $width] }
      west  { set location [list [expr {[$die xMin] / double($dbu)}] $on_track]; set size [list $depth $width] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
  return $position
}

# port names of a bus or a pattern, in bit order
proc ports_in_order {pattern} {
  set names {}
  foreach port [get_ports -quiet $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}
