# The kit's delay cells for hold repair (HOLD_CELLS, patterns of cell names)
# The flow's list of cells not to use bars every *xp* cell of the kit, the
# delay cells HB1xp67 to HB4xp67 among them, so hold was padded with BUFx2,
# 15 ps a cell at the fast corner against about 37 ps for HB4xp67: the top's
# tree step of run route-10 put 12,962 of them in, 3,294 into the channel
# between the north and south engines. They are freed only for the repairs
# that call this procedure.
proc hold_cells_free {} {
  if {![env_var_exists_and_non_empty HOLD_CELLS]} {
    return
  }
  set cells [get_lib_cells $::env(HOLD_CELLS)]
  if {![llength $cells]} {
    error "hold cells: no cell matches HOLD_CELLS ($::env(HOLD_CELLS))"
  }
  unset_dont_use $cells
  puts "hold cells: [llength $cells] delay cells free for hold repair"
}
