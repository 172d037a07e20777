# Clock arrival of each port's registers at the slow and fast corners,
# against the port's own mean and the clock's mean register arrival, on
# placement parasitics of a tree database (SKEW_ODB, 4_cts.odb unless set); a
# diagnostic
# (make -f flow/flow.mk cluster-port-skew). The registers are those that
# flow/cluster/port_leaves.tcl puts on leaves of their own. It stops where a
# port has no register with a clock arrival.
source $::env(SCRIPTS_DIR)/load.tcl
load_design [expr {[info exists ::env(SKEW_ODB)] ? $::env(SKEW_ODB) : "4_cts.odb"}] 4_cts.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source /opt/signoff/sdc.tcl
# the leaf master named here is only read when leaves are built
set ::clock_balance_master BUFx4_ASAP7_75t_L
source $::env(PROJECT_ROOT)/flow/cluster/port_leaves.tcl
sta::worst_slack_cmd max
foreach {group clock patterns} {job clk {desc_* cpl_*} axi clk {m_axi_*} apb pclk {paddr[*] psel penable pwrite pwdata[*] prdata[*] pready pslverr irq}} {
  set insts [port_registers $patterns]
  foreach corner {slow fast} {
    set values {}
    foreach inst $insts {
      set pin [sta::find_pin [$inst getName]/CLK]
      set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if {[dict exists $times $clock $corner]} { lappend values [list [$inst getName] [expr {[dict get $times $clock $corner]*1e12}]] }
    }
    if {![llength $values]} {
      error "port skew: no register of the $group port has a clock arrival at $corner"
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap v $values {lindex $v 1}]] / [llength $values]}]
    set worst 0; set wname ""
    foreach v $values { if {abs([lindex $v 1]-$mean) > $worst} { set worst [expr {abs([lindex $v 1]-$mean)}]; set wname [lindex $v 0] } }
    puts [format "skew %s %s: %d registers, mean %.1f ps, worst %.1f ps off (%s)" $group $corner [llength $values] $mean $worst $wname]
    set clock_mean [mean_clock_arrival $clock $corner]
    set low 1e9; set high -1e9
    foreach v $values { set low [expr {min($low, [lindex $v 1])}]; set high [expr {max($high, [lindex $v 1])}] }
    puts [format "skew %s %s: against the clock's mean %.1f ps, registers from %+.1f to %+.1f ps" $group $corner $clock_mean [expr {$low - $clock_mean}] [expr {$high - $clock_mean}]]
  }
}
