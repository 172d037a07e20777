source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb
source $::env(PLATFORM_DIR)/setRC.tcl

# past the clock tree the views carry its latency, and a routed engine its extracted wires
set routed [string match {[56]_*} $::env(ABSTRACT_SOURCE)]
if {[string match {[456]_*} $::env(ABSTRACT_SOURCE)]} {
  set ::clock_tree_built 1
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
} else {
  estimate_parasitics -placement
}

# drivers stay out of the views, since write_timing_model would count them into every arc at the top
set constraints [open $::env(SDC_FILE)]
set text [read $constraints]
close $constraints
set lines {}
foreach line [split $text "\n"] {
  if {![string match set_driving_cell* $line]} {
    lappend lines $line
  }
}
eval [join $lines "\n"]
set_clock_latency -source 0 [all_clocks]

set corner [lindex $::env(CORNERS) 0]
if {[info exists ::clock_tree_built]} {
  puts "abstract: clock insertion at the $corner corner"
  report_clock_latency -clock clk
}
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
