# the clock's root nets lose the tree builder's double spacing
# The engine's global route spent round after round dropping them one net at a time.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# The platform holds back a quarter of each layer. With that, the first global
# route of the top overflowed by 2,815 edges after ten rounds, nearly all
# horizontal and at the channels' crossing beside the keep-out, where M1 to M3
# are closed; 15% is held back instead, as in the engine.
# M6 and M7 hold nothing back: over the engines M6 is the only layer that runs
# east-west, and there it offers 3 tracks a gcell. Five rounds on the placed
# top then left 683 edges over, against 2,707 with 15% held back on them.
set_global_routing_layer_adjustment M2-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.0

# Clock nets on M4 to M7 (MIN_CLK_ROUTING_LAYER), as the tree was built for
# The flow's floorplan step sets only the signal layers, which left the clock
# free to take M2 and M3, whose resistance is twice that of the M5 that the
# tree step assumes (flow/cluster/cts_pre.tcl).
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# the channels' gates, buffers and hold cells spread again along each channel,
# with the tree's cells and the registers held (flow/cluster/spread.tcl)
source $::env(PROJECT_ROOT)/flow/cluster/spread.tcl
::spread::channels $::env(SPREAD_DENSITY) ::spread::movable $::env(SPREAD_HORIZONTAL_DENSITY)
detailed_placement
check_placement -verbose
