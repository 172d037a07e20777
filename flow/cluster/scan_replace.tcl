set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Exceptions that name registers lose them when the flops are swapped, and
# would then cover every path from their clock. They are taken off before the
# swap and read again from the constraints after it.
proc take_off_exception {args} {
  set points {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    if {$word in {-from -to -through}} {
      lappend points $word [lindex $args [incr i]]
    } elseif {$word in {-setup -hold -rise -fall}} {
      lappend points $word
    }
  }
  unset_path_exceptions {*}$points
}

set exceptions {}
set constraints [open $::env(CLUSTER_FUNC_SDC)]
foreach line [split [read $constraints] "\n"] {
  if {[regexp {^set_(max_delay|false_path|multicycle_path) } $line] && [string match {*get_cells*} $line]} {
    lappend exceptions $line
  }
}
close $constraints
foreach line $exceptions {
  eval [regsub {^set_\w+ } $line {take_off_exception }]
}

# plain flops to scan flops of the same drive and Vt
# The reset synchronizers keep their asynchronous flops, which have no scan
# twin: test mode hands the raw reset past them.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFASRHQN* $master]} {
    if {![regexp {^u_(core|axi_port|job_port|apb)_reset\.stage} [$inst getName]]} {
      error "scan: [$inst getName] has an asynchronous reset outside the reset synchronizers"
    }
    incr kept
    continue
  }
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan: no scan flop for $master"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# Gates whose enable synthesis left tied high gate nothing, and OpenSTA passes
# no edge through them, which would leave their registers untimed. Their
# registers take the clock directly.
set ungated 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [[$inst findITerm ENA] getNet]
  set driver [expr {$enable eq "NULL" ? "NULL" : [$enable getFirstOutput]}]
  if {$driver eq "NULL" || ![string match TIEHI* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  set gated [[$inst findITerm GCLK] getNet]
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $clock
    }
  }
  set ties [list $enable [[$inst findITerm SE] getNet]]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $gated
  foreach net $ties {
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
      odb::dbNet_destroy $net
    }
  }
  incr ungated
}

# clock gates pass the clock while shifting
# The floorplan gave every gate a tie cell of its own, which goes once the pin moves to scan_en.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set tie_net [$test_enable getNet]
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr gates
  if {$tie_net eq "NULL" || [llength [$tie_net getITerms]] != 1 || [llength [$tie_net getBTerms]]} {
    continue
  }
  set tie [[lindex [$tie_net getITerms] 0] getInst]
  if {[string match TIE* [[$tie getMaster] getName]]} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
}
foreach line $exceptions {
  eval $line
}
puts "scan: [llength $exceptions] exceptions read again"
puts "scan: $swapped flops swapped to scan flops, $kept reset synchronizer flops kept, $gates clock gates on scan_en, $ungated gates with a constant enable removed"
