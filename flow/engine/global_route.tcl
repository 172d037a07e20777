# Over the macros only M5 is free, so the channels and the band between the
# macro rows carry every pin's net. A quarter of each layer held back, as the
# platform does, left a few thousand edges over capacity there after thirty
# rounds; 15% is held back for global routing instead, and what remains is left
# to the detailed router. Placement saw the platform's quarter.
set_global_routing_layer_adjustment M2-M5 0.15

# the clock's root nets lose the tree builder's double spacing
# With it, the router spent round after round of thirty iterations dropping it
# one net at a time.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
