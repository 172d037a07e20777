source $::env(PROJECT_ROOT)/flow/pins.tcl
source $::env(PROJECT_ROOT)/flow/rows.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# notch under the monitor keep-out at the engine's own north-east corner.
# Its south edge lies half a row below a row boundary, at least 11 um from
# the north edge: at 165.451 um an edge 2 nm above a row's rail made the grid
# drop that rail under the notch and left the row's end cell off VSS.
set notch 11.0
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_y0 [[$block getCoreArea] yMin]
set notch_x0 [expr {[$die xMax] - round($notch * $dbu)}]
set notch_y0 [expr {[$die yMax] - round($notch * $dbu)}]
set notch_y0 [expr {$core_y0 + (($notch_y0 - $core_y0) / $row_height) * $row_height - $row_height / 2}]
odb::dbBlockage_create $block $notch_x0 $notch_y0 [$die xMax] [$die yMax]
foreach layer {M1 M2 M3} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $notch_x0 $notch_y0 [$die xMax] [$die yMax]
}

# rows stop short of the notch
cut_rows_in $notch_x0 $notch_y0 [$die xMax] [$die yMax]

# pins on the engine's own north edge, cache groups farthest from the notch
set pin_pitch 0.192
set group_gap 1.0
set pin_end [expr {$die_width - $notch - 20.0}]
set groups [list \
  [ports_in_order cret_*] \
  [concat [ports_in_order creq_slot] [ports_in_order creq_valid] [ports_in_order creq_op*] [ports_in_order creq_line*] [ports_in_order creq_code*]] \
  [concat [ports_in_order task_valid] [ports_in_order task_ready] [ports_in_order task_data*]] \
  [concat [ports_in_order wb_valid] [ports_in_order wb_ready] [ports_in_order wb_header] [ports_in_order wb_data*]] \
  [concat [ports_in_order scan_*] [ports_in_order test_mode] [ports_in_order rst_n] [ports_in_order clk]]]
set count 0
foreach group $groups {
  incr count [llength $group]
}
set position [expr {$pin_end - ($count - 1) * $pin_pitch - ([llength $groups] - 1) * $group_gap}]
foreach group $groups {
  set position [place_edge_pins north M5 $position $pin_pitch $group]
  set position [expr {$position - $pin_pitch + $group_gap}]
}
