# Each engine's clock pin is fed from the net ahead of the top's tree, behind
# a chain of buffers that times it at the top's mean register arrival less the
# engine's insertion delay (max_clock_tree_path in its slow view).

# the engine's insertion delay in ps at a corner (slow or fast), from that
# corner's view in the flow's libraries
proc engine_insertion {{corner slow}} {
  set variable [string toupper $corner]_LIB_FILES
  set channel [open [lindex [lsearch -all -inline $::env($variable) *spgemm_engine_$corner.lib] 0]]
  set text [read $channel]
  close $channel
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> insertion]} {
    error "engine feed: no max_clock_tree_path in the engine's $corner view"
  }
  return $insertion
}

# engine_feed ENGINE FEED COUNT: COUNT buffers and one at the pin, from the net FEED
proc engine_feed {engine feed count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set clock_pin [$engine findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set name [$engine getName]
  for {set stage 0} {$stage <= $count} {incr stage} {
    set buffer [odb::dbInst_create $block $master ${name}_clock_buffer_$stage]
    set net [odb::dbNet_create $block ${name}_clock_$stage]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    set feed $net
  }
  $clock_pin connect $feed
}

# engine_chain ENGINE ROOT COUNT: the engine's feed rebuilt with COUNT buffers ahead of the one at its pin
proc engine_chain {engine root count} {
  set block [ord::get_db_block]
  [$engine findITerm clk] disconnect
  for {set stage 0} {[set buffer [$block findInst [$engine getName]_clock_buffer_$stage]] ne "NULL"} {incr stage} {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  engine_feed $engine $root $count
}

