source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb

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

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

set corner [lindex $::env(CORNERS) 0]
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
