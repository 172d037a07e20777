set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set core_y [expr {ceil([[$block getCoreArea] yMin] / double($dbu) / 0.048) * 0.048}]

proc macros_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc master_size {master} {
  set cell [[ord::get_db] findMaster $master]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$cell getWidth] / double($dbu)}] [expr {[$cell getHeight] / double($dbu)}]]
}

# on the M4 and M5 track pitch, east of and below the given corner
proc place_on_grid {name x y orientation} {
  set grid 0.048
  set x [expr {ceil($x / $grid - 1e-6) * $grid}]
  set y [expr {floor($y / $grid + 1e-6) * $grid}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

set engines [macros_of spgemm_engine]
set banks [macros_of fakeram_256x128]
set tags [macros_of fakeram7_64x256]
set windows [macros_of fakeram_256x64]
if {$engines ne {u_engine0 u_engine1 u_engine2 u_engine3} || [llength $banks] != 8 || [llength $tags] != 1 || [llength $windows] != 1} {
  error "cluster macros: found engines {$engines}, [llength $banks] banks, [llength $tags] tag arrays, [llength $windows] lookahead windows"
}
lassign [master_size spgemm_engine] engine_width engine_height
lassign [master_size fakeram_256x128] bank_width bank_height
lassign [master_size fakeram7_64x256] tag_width tag_height
lassign [master_size fakeram_256x64] window_width window_height

# engines around the crossing of the channels, each notch at the crossing
set channel 12.0
set half [expr {$channel / 2}]
set center_x [expr {0.4 * $width}]
set center_y [expr {0.55 * $height}]
set west_x [expr {ceil(($center_x - $half - $engine_width) / 0.048) * 0.048}]
set east_x [expr {floor(($center_x + $half) / 0.048) * 0.048}]
set north_y [expr {floor(($center_y + $half) / 0.048) * 0.048}]
set south_y [expr {ceil(($center_y - $half - $engine_height) / 0.048) * 0.048}]
place_macro -macro_name u_engine0 -location [list $west_x $north_y] -orientation MX
place_macro -macro_name u_engine1 -location [list $east_x $north_y] -orientation R180
place_macro -macro_name u_engine2 -location [list $west_x $south_y] -orientation R0
place_macro -macro_name u_engine3 -location [list $east_x $south_y] -orientation MY

# two columns of three banks in the east strip facing a logic channel, fixed for the narrowed die
set strip_x [expr {$east_x + $engine_width + 0.2}]
set logic_channel 10.0
set column_gap 1.0
foreach column {0 1} orientation {MY R0} {
  set x [expr {$strip_x + $column * ($bank_width + $logic_channel)}]
  foreach row {0 1 2} {
    set y [expr {$height - ($row + 1) * $bank_height - $row * $column_gap}]
    place_on_grid [lindex $banks [expr {3 * $column + $row}]] $x $y $orientation
  }
}

# tag array at the foot of the east strip, pins toward the engines
set tag_x [expr {$strip_x + 2 * $bank_width + $logic_channel - $tag_width}]
place_on_grid [lindex $tags 0] $tag_x $core_y R0

# two banks and the lookahead window on their sides in the south band, pins facing north
set band_x [expr {$east_x + $engine_width - 2 * $bank_height - 4.0}]
place_on_grid [lindex $banks 6] $band_x $core_y R270
place_on_grid [lindex $banks 7] [expr {$band_x + $bank_height + 2.0}] $core_y R270
place_on_grid [lindex $windows 0] 4.0 $core_y R270
