Integration notes
=================

``spgemm_cluster`` is a hard block for the chip's top level. It is delivered
as GDS, a LEF abstract, Liberty timing views at the slow, typical and fast
corners, the final netlist, SPEF and the SDC of each mode. The engine
``spgemm_engine`` is delivered the same way for reference; the chip does not
instantiate it directly.

Outlines
--------

Two outlines are delivered, whose sizes are derived in the Specification,
section Floorplan. The narrowed revision gives the east 8% of the base width
to the east neighbour, and every macro of the block lies west of that strip in
both. In the narrowed revision the RTL, the synthesized top netlist
and the engine's database are the same as in the base; only the top is placed
and routed again. The north, south and west pins are exactly where they are in
the base, and the keep-out keeps its coordinates. The east pins keep their
order, layer and spacing on the new east edge. A pin comparison of the two
outlines is part of the hand-off.

The block must be placed in R0, R180, MX or MY, because the kit's transistors
have one gate direction. Every macro inside it is placed the same way.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - North
     - ``clk``, ``rst_n``
   * - East
     - ``desc_*``, ``cpl_*``, facing the far side of the die
   * - South
     - ``m_axi_*``, beside the NoC stop
   * - West
     - ``pclk``, ``presetn``, APB, ``irq``, ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out``

The port budgets that the block was closed against are 500 ps outside for the
AXI ports, 610 ps for the job port and 4.0 ns for the APB, interrupt and scan
ports, each counted from the mean clock arrival at the block's registers. The
outputs are driven from flops, and the inputs of the job port are captured in
flops at the pins.

Keep-out
--------

A 30 um square is kept free for the chip's process and thermal monitor,
centred 40% of the width from the west edge and 55% of the height from the
south edge of the base outline. It holds no cells and no signal routing on M1
to M3. The chip places the monitor there and may route to it on M1 to M3.

Clocks and resets
-----------------

``clk`` and ``pclk`` are asynchronous. Both resets are active low, may be
asserted at any time and are released inside the block through two-flop
synchronizers, so the chip needs no reset sequencing. The clock must run for
at least three cycles during reset. ``rst_n`` must be shared with the reset of
the NoC stop's AXI port, because outstanding transactions are dropped on both
sides.

Power
-----

The block's mesh is on M8 and M9. The chip feeds it from bumps over the mesh;
the IR-drop budget of the block is 1.6% for the top and 0.4% for each engine,
2% in all. SRAMs are counted at 3 mW each.

Test
----

Twelve scan chains run from ``scan_in[11:0]`` to ``scan_out[11:0]``: two
through each engine (bits 7:0), three core chains (bits 10:8) and one APB
chain (bit 11). ``scan_en`` is the shift enable and the test enable of every
clock gate; ``test_mode`` passes the raw resets through the synchronizers.
Shift runs at 100 MHz on both clocks.
