# Hold misses of the top's tree database without its hold buffers, counted by
# the modules of their start and end points (placement parasitics, both
# corners). A diagnostic; the database is not written.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
set names {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} { lappend names [$inst getName] }
}
puts "hold cause: removing [llength $names] hold buffers"
remove_buffers {*}$names
estimate_parasitics -placement
report_worst_slack -min
report_tns -min
proc grp {name} {
  if {[regexp {^(u_[a-z_]+[0-9]*)} $name -> m]} { return $m }
  return $name
}
set paths [find_timing_paths -path_delay min -group_path_count 20000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
puts "hold cause: [llength $paths] violating endpoints (fast and slow corners mixed, worst per endpoint)"
array set n {}; array set s {}; array set sk {}
foreach p $paths {
  set sp [get_full_name [get_property $p startpoint]]
  set ep [get_full_name [get_property $p endpoint]]
  set k "[grp $sp] -> [grp $ep]"
  incr n($k)
  set sl [get_property $p slack]
  if {![info exists s($k)] || $sl < $s($k)} { set s($k) $sl }
}
foreach k [array names n] { lappend rows [list $n($k) $s($k) $k] }
foreach r [lrange [lsort -integer -decreasing -index 0 $rows] 0 40] { puts [format "hold cause: %5d worst %8.1f  %s" [lindex $r 0] [lindex $r 1] [lindex $r 2]] }
