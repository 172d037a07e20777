# clock wires on M5, which has less than half the resistance the platform assumes
set_wire_rc -clock -layer M5

# SRAM clock pins leave the tree builder's macro tree and hang on the register
# tree after it is built, so that the SRAMs are clocked with the flops that they
# exchange data with. The engines stay on the tree, which balances their clock
# pins against the insertion delay that their views give.
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  lappend ::sram_clocks [list $inst [$clock_pin getNet]]
  $clock_pin disconnect
}
puts "cts: [llength $::sram_clocks] SRAM clock pins held back"
