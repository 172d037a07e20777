source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

proc unit_of {pin} {
  set name [get_full_name $pin]
  regsub {/[^/]*$} $name {} instance
  if {[regexp {^(u_[a-z0-9_]+)} $instance -> unit]} {
    return $unit
  }
  if {[regexp {^([a-z0-9_]+)} $instance -> unit] && $instance ne $name} {
    return $unit
  }
  return [get_full_name $pin]
}

puts "setup, worst over the corners"
report_worst_slack -max -digits 1
report_tns -max -digits 1
puts "hold, worst over the corners, clocks ideal"
report_worst_slack -min -digits 1

puts "\nworst setup paths by unit, slow corner"
set seen {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
  set slack [get_property $path slack]
  if {$slack > 0} {
    break
  }
  set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
  if {![dict exists $seen $key]} {
    dict set seen $key [list 0 $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  dict set seen $key [lreplace [dict get $seen $key] 0 0 [expr {[lindex [dict get $seen $key] 0] + 1}]]
}
dict for {key value} $seen {
  lassign $value count slack start end
  puts [format "%-40s %4d endpoints, worst %7.1f ps  %s -> %s" $key $count $slack $start $end]
}

puts "\nworst path"
report_checks -path_delay max -scenes slow -path_group clk -format full_clock_expanded -fields {fanout cap slew} -digits 1
