Integration notes
=================

``spgemm_cluster`` is a hard block for the chip's top level. It is delivered
as GDS, a LEF abstract, Liberty timing views at the slow and fast corners, the
final netlist, SPEF at the SS, TT and FF corners and a standalone SDC of the
functional mode (section Hand-off views). The engine ``spgemm_engine`` is
delivered the same way for reference; the chip does not instantiate it
directly.

The coordinates in this document are in um from the lower left corner of the
block. The tables are written by ``openroad -python
scripts/integration_tables.py FINAL_ODB`` from a final layout, here that of
run route-11, the last top taken to GDS. Its base outline is 429.516 x
393.390 um. The current floorplan, on the engine of run route-22, gives
428.652 x 392.850 um, so the coordinates change with the next final layout
while their rules stay as stated.

Outlines
--------

Two outlines are delivered, whose sizes are derived in the Specification,
section Floorplan. The narrowed revision gives the east 8% of the base width
to the east neighbour, and every macro of the block lies west of that strip in
both. In the narrowed revision the RTL, the synthesized top netlist and the
engine's database are the same as in the base; only the top is placed and
routed again.

.. list-table::
   :header-rows: 1

   * - Outline
     - Width
     - Height
     - East edge
   * - Base
     - 428.652 um
     - 392.850 um
     - x = 428.652 um
   * - Narrowed
     - 0.92 of the base width, rounded down to the 0.054 um site grid:
       394.308 um
     - 392.850 um
     - x = 394.308 um

Both outlines have the same origin and height. The differences between them
are listed in section Base and narrowed revision.

Placement in the chip
---------------------

The block must be placed in R0, R180, MX or MY, because the kit's transistors
have one gate direction. Every macro inside it is placed the same way.

The LEF abstract blocks M1 to M8 over the whole outline, so the chip routes
nothing across the block below M9. M9 holds only the block's supply mesh. Its
straps are the abstract's supply pins, and the rest of M9 is left open. The
abstract does not show the keep-out, since its M1 to M3 obstructions cover the
whole outline, so the chip's floorplan must open the keep-out itself at the
coordinates of section Keep-out.

Pins
----

Every signal pin is one rectangle on the outline, 0.096 um deep and 0.024 um
wide, on M5 on the north and south edges and on M4 on the east and west
edges. The tables give the centre of each pin along its edge, for a bus that
of bit 0 and of its top bit, with the bits in order at the pitch given. Rows
follow the edge from west to east or from south to north. The supply pins are
described in section Power.

.. table:: North edge, y = 393.390 um (run route-11)

   =========  ====  =====  ===============  =====================  ==========
   Port       Bits  Layer  x of bit 0 (um)  x of the top bit (um)  Pitch (um)
   =========  ====  =====  ===============  =====================  ==========
   ``clk``    1     M5     169.788
   ``rst_n``  1     M5     169.980
   =========  ====  =====  ===============  =====================  ==========

.. table:: East edge, x = 429.516 um in the base outline (run route-11)

   ====================  ====  =====  ===============  =====================  ==========
   Port                  Bits  Layer  y of bit 0 (um)  y of the top bit (um)  Pitch (um)
   ====================  ====  =====  ===============  =====================  ==========
   ``desc_valid``        1     M4     0.780
   ``desc_ready``        1     M4     0.876
   ``desc_data[127:0]``  128   M4     0.972            13.164                 0.096
   ``cpl_valid``         1     M4     13.260
   ``cpl_ready``         1     M4     13.356
   ``cpl_data[31:0]``    32    M4     13.452           16.428                 0.096
   ====================  ====  =====  ===============  =====================  ==========

.. table:: South edge, y = 0

   ======================  ====  =====  ===============  =====================  ==========
   Port                    Bits  Layer  x of bit 0 (um)  x of the top bit (um)  Pitch (um)
   ======================  ====  =====  ===============  =====================  ==========
   ``m_axi_awvalid``       1     M5     24.012
   ``m_axi_awready``       1     M5     24.300
   ``m_axi_awid[3:0]``     4     M5     24.588           25.452                 0.288
   ``m_axi_awlen[7:0]``    8     M5     25.740           27.756                 0.288
   ``m_axi_awaddr[39:0]``  40    M5     28.044           39.276                 0.288
   ``m_axi_wvalid``        1     M5     41.532
   ``m_axi_wready``        1     M5     41.820
   ``m_axi_wlast``         1     M5     42.108
   ``m_axi_wstrb[31:0]``   32    M5     42.396           51.324                 0.288
   ``m_axi_wdata[255:0]``  256   M5     51.612           125.052                0.288
   ``m_axi_bvalid``        1     M5     127.356
   ``m_axi_bready``        1     M5     127.644
   ``m_axi_bid[3:0]``      4     M5     127.932          128.796                0.288
   ``m_axi_bresp[1:0]``    2     M5     129.084          129.372                0.288
   ``m_axi_arvalid``       1     M5     131.676
   ``m_axi_arready``       1     M5     131.964
   ``m_axi_arid[3:0]``     4     M5     132.252          133.116                0.288
   ``m_axi_arlen[7:0]``    8     M5     133.404          135.420                0.288
   ``m_axi_araddr[39:0]``  40    M5     135.708          146.940                0.288
   ``m_axi_rvalid``        1     M5     149.196
   ``m_axi_rready``        1     M5     149.484
   ``m_axi_rid[3:0]``      4     M5     149.772          150.636                0.288
   ``m_axi_rlast``         1     M5     150.924
   ``m_axi_rresp[1:0]``    2     M5     151.212          151.500                0.288
   ``m_axi_rdata[255:0]``  256   M5     151.788          225.228                0.288
   ======================  ====  =====  ===============  =====================  ==========

.. table:: West edge, x = 0

   ==================  ====  =====  ===============  =====================  ==========
   Port                Bits  Layer  y of bit 0 (um)  y of the top bit (um)  Pitch (um)
   ==================  ====  =====  ===============  =====================  ==========
   ``pclk``            1     M4     3.996
   ``presetn``         1     M4     4.188
   ``psel``            1     M4     4.380
   ``penable``         1     M4     4.572
   ``pwrite``          1     M4     4.764
   ``paddr[11:0]``     12    M4     4.956            7.068                  0.192
   ``pwdata[31:0]``    32    M4     7.260            13.212                 0.192
   ``prdata[31:0]``    32    M4     13.404           19.356                 0.192
   ``pready``          1     M4     19.548
   ``pslverr``         1     M4     19.740
   ``irq``             1     M4     19.932
   ``scan_en``         1     M4     213.852
   ``test_mode``       1     M4     214.044
   ``scan_in[11:0]``   12    M4     214.236          216.348                0.192
   ``scan_out[11:0]``  12    M4     216.540          218.652                0.192
   ==================  ====  =====  ===============  =====================  ==========

The block's port budgets are 500 ps outside for the AXI ports, 610 ps for
the job port and 4.0 ns for the APB, interrupt and scan ports, each counted
from the mean clock arrival at the block's registers. The
outputs are driven from flops, except ``prdata`` and ``pslverr``, which are
decoded from ``paddr``, ``psel``, ``penable``, ``pwrite`` and ``pwdata`` in the
same cycle. The inputs of the job port are captured in flops at the pins. In
the standalone SDC the mean arrival is a named register clock pin, given to
each port delay as its reference pin.

Clocks and resets
-----------------

``clk`` and ``pclk`` are asynchronous. ``clk`` and ``rst_n`` enter on the
north edge at the north end of the vertical channel, ``pclk`` and ``presetn``
on the west edge beside the APB pins. Both resets are active low, may be
asserted at any time and are released inside the block through two-flop
synchronizers, so the chip needs no reset sequencing. The clock must run for
at least three cycles during reset. ``rst_n`` must be shared with the reset of
the NoC stop's AXI port, because outstanding transactions are dropped on both
sides.

Keep-out
--------

A 30 um square is kept free for the chip's process and thermal monitor,
centred 40% of the width from the west edge and 55% of the height from the
south edge of the base outline. In run route-11 it runs from (156.806,
201.365) to (186.806, 231.365). It holds no cells and no signal routing on M1
to M3, while the block's M5 and M7 straps and its M8 and M9 mesh pass over it.
The chip places the monitor there and may route to it on M1 to M3. The
narrowed revision keeps these coordinates.

Engines and channels
--------------------

.. table:: Engines in run route-11 (um)

   =============  ===========  ================  ================
   Instance       Orientation  Lower left        Upper right
   =============  ===========  ================  ================
   ``u_engine0``  MX           0.048, 222.336    165.850, 388.138
   ``u_engine1``  R180         177.806, 222.336  343.608, 388.138
   ``u_engine2``  R0           0.048, 44.592     165.850, 210.394
   ``u_engine3``  MY           177.806, 44.592   343.608, 210.394
   =============  ===========  ================  ================

The engines are separated by one vertical and one horizontal channel of at
most 12 um, 11.956 um and 11.942 um in run route-11, whose crossing is
centred on the keep-out. Each engine has a notch of about 11 x 11 um at its
corner under the keep-out, with no rows and a routing blockage on M1 to M3.
The channels belong to the block. They carry the engines' lookups, tasks and
write-back, and the west engines' return buses fly over their east neighbours
on M6 and M7, between the engines' M6 supply straps. None of this is open to
the chip, whose routing stays outside the outline below M9.

Power
-----

The block's mesh is on M8 (horizontal) and M9 (vertical), pairs of 1.6 um
VDD and VSS straps 0.4 um apart, spread so that the outer pairs stand 4 um in
from each die edge. M7 straps over each engine's M6 supply pins and via stacks
through M7 connect the engines to the mesh. A narrow M8 pair, 0.4 um straps
0.4 um apart, runs along the middle of the horizontal channel between the
engine rows and ties the channel's M5 straps to the M9 mesh. The table below
is of run route-11's layout, which has a pair of 1.6 um straps in pieces
where the current floorplan has the narrow pair.

.. table:: Supply mesh of run route-11

   ===  =====  ==========  =====================  ==========  =================  ==========  ================================
   Net  Layer  Direction   Straps across the die  Width (um)  First centre (um)  Pitch (um)  Centres of straps in pieces (um)
   ===  =====  ==========  =====================  ==========  =================  ==========  ================================
   VDD  M8     horizontal  11                     1.600       6.540              38.160      217.396
   VDD  M9     vertical    12                     1.600       6.000              37.920
   VSS  M8     horizontal  11                     1.600       4.540              38.160      215.396
   VSS  M9     vertical    12                     1.600       4.000              37.920
   ===  =====  ==========  =====================  ==========  =================  ==========  ================================

The chip feeds the mesh from bumps over the M9 straps. The feed points that
sign-off uses are written from the final layout by ``make
cluster-power-sources`` into ``signoff/spgemm_cluster.power.toml``: rows of
16 um pads 40 um apart, each pad over one pair of M9 straps, VDD and VSS pads
alternating along a row and from row to row, and three points on the strap
under each pad.

.. list-table::
   :header-rows: 1

   * - Level
     - Static IR drop, each rail
     - Signed off
   * - Top, ``spgemm_cluster``
     - at most 1.6%
     - not measured on any layout of the top
   * - Engine, ``spgemm_engine``
     - at most 0.4%
     - 0.293% on VDD, 0.365% on VSS (run route-22)
   * - Both, from bump to cell
     - at most 2%
     -

SRAMs are counted at 3 mW each.

Base and narrowed revision
--------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Narrowed revision against the base
   * - Width
     - 0.92 of the base width on the site grid, at the same origin and height
   * - North, south and west pins
     - identical in name, layer, shape and location
   * - East pins
     - on the new east edge, in the same order, on the same layer and with
       the same shapes and spacing, at the same heights
   * - Keep-out, engines, channels
     - unchanged in chip coordinates, since the floorplan scripts take them
       from the base width
   * - Macros of the east strip
     - unchanged, inside the narrowed outline in both
   * - M8 mesh
     - straps at the same heights, since they follow the height
   * - M9 mesh and feed points
     - laid out again for the narrowed width, with feed points of their own
   * - RTL, top netlist, engine
     - the same

``make cluster-pin-compare`` compares the pins of the two final layouts
(``BASE`` and ``NARROW``, by default those of ``build/cluster`` and
``build/cluster_narrow``) by these rules, deciding each pin's edge from its
own layout's outline. It prints one line per edge, writes them to
``build/cluster_narrow/pin_compare.txt`` and fails on any difference, naming
the first pins that differ.

Test
----

Twelve scan chains run from ``scan_in[11:0]`` to ``scan_out[11:0]``: two
through each engine (bits 7:0), three core chains (bits 10:8) and one APB
chain (bit 11). ``scan_en`` is the shift enable and the test enable of every
clock gate; ``test_mode`` passes the raw resets through the synchronizers.
Shift runs at 100 MHz on both clocks.

Hand-off views
--------------

``make views`` writes the views of the engine and of both outlines of the top
into ``build/views/engine``, ``build/views/cluster`` and
``build/views/cluster_narrow``. ``views-engine``, ``views-cluster`` and
``views-cluster-narrow`` make one of them, and ``CLUSTER_RESULTS`` or
``CLUSTER_NARROW_RESULTS`` point the top's at the results of another run.
In the file names below, DESIGN stands for ``spgemm_engine`` or
``spgemm_cluster``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made from
   * - GDS
     - ``DESIGN.gds``
     - the flow's ``6_final.gds``
   * - LEF abstract
     - ``DESIGN.lef``
     - the final database, the engine's with M6 open between its supply
       straps, the top's with M9 open and its straps as supply pins
   * - Liberty
     - ``DESIGN_slow.lib``, ``DESIGN_fast.lib``
     - the final database with the corner's SPEF, in one session a corner,
       under the functional constraints less their driving cells
   * - Netlist
     - ``DESIGN.v``
     - the flow's ``6_final.v``
   * - SPEF
     - ``DESIGN_SS.spef``, ``DESIGN_TT.spef``, ``DESIGN_FF.spef``
     - sign-off's parasitics where its report names this final database,
       otherwise an extraction of it. The kit's extraction rules have one
       corner, so the three files are the same.
   * - SDC
     - ``DESIGN.func.sdc``
     - the functional constraints read on the final database with its SPEF
       and written out again by OpenSTA

The standalone SDC holds only constraint commands and object queries, with
every budget and reference pin resolved. The target checks that it uses no
variable, procedure or ``source``, that it reads back without a message in a
fresh OpenSTA session on the final netlist and SPEF, and that the worst
endpoints of every corner, for all paths and for the ports' paths, time the
same as under the source constraints. The Liberty views and the SDC are of
the functional mode, in which ``scan_en`` and ``test_mode`` are held low, and
at the top the scan inputs too. These inputs, the unread inputs and the
constant outputs have no timing arcs in the Liberty views.

The SRAMs have typical-corner models only, which both corners use. Every view
that times a path through an SRAM is therefore an estimate at the slow and
fast corners. This holds for both levels' Liberty views, the top's through
its own cache banks, tag array and lookahead window and through the engine's
view, and for the SDC, whose doubled derate on the SRAM cells (0.90 and 1.10)
stands in for the missing corners. The IR drop figures, which count each
SRAM at 3 mW, are estimates too. The GDS, LEF, netlist and SPEF do not rest on
these models.
