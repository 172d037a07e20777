Run route-31: the top of the current RTL through its global route
=================================================================

The top of the current RTL (commit 5cbd913, which holds the mends of the six
port defects' cases 1 to 5) on the engine of run route-30, at 8 threads
(``make -f flow/flow.mk cluster-place``, ``cluster-cts``, ``cluster-grt``,
``cluster-route``), in a 428.436 x 392.58 um die. Synthesis gave 55,545 cells
(21,563.9 um2; the pilot of run route-26, commit 4c5a9df: 53,391).

Placement and tree
------------------

With ideal clocks at SS the worst placed path ran inside the dispatcher,
-190.5 ps on 92 endpoints (``u_dispatcher.cr_col[1]`` to ``next_hot[6]``,
28 cells). The tree step's repair reached -39.9 ps, and after the retune
setup read -74.7 ps and hold -20.8 ps on placement parasitics. The worst setup
paths run again from the job port's inputs through three hold cells each
(run route-27)::

  desc_data[24] (in)              1575.8
  hold28075/Y (HB4xp67_ASAP7_75t_R)  125.3  1701.2
  hold23235/Y (HB4xp67_ASAP7_75t_R)  138.7  1839.9
  input389/Y (BUFx2_ASAP7_75t_L)      35.3  1875.2
  hold23236/Y (HB4xp67_ASAP7_75t_R)  119.1  1994.3
  slack (VIOLATED)                           -84.1

The port registers lie within 30 ps of the clock's mean register arrival
(``make -f flow/flow.mk cluster-port-skew``)::

  skew job slow: against the clock's mean 896.4 ps, registers from -7.1 to +22.8 ps
  skew job fast: against the clock's mean 611.8 ps, registers from -2.4 to +28.4 ps
  skew axi slow: against the clock's mean 896.4 ps, registers from -20.8 to +21.3 ps
  skew axi fast: against the clock's mean 611.8 ps, registers from -23.6 to +29.0 ps

so the cells pay for the derates alone: the input delay counts from the
clock's mean, derated late at SS and early at FF, while the register's own
clock is derated the other way, which takes about 90 ps of setup at SS and
60 ps of hold at FF from a path that has only its input buffer.

``make targets`` on the tree database counts 66,124 placed cells, with 4,888
hold buffers apart, against at most 62,700 (a miss, listed). Beside 51,584
cells of synthesis there are about 5,980 placement repair buffers, 3,430
buffers of the tree and its balance, and 1,288 dummy loads of the tree.

Global route
------------

The pilot of run route-27 had sent 539 of 1,338 clock nets over 1.5 times
their bounding box around the overflow. That measure also counts a leaf net's
Steiner tree, longer than its box, as a detour, so the step now routes the
clock nets alone first and measures the full route's clock wires against those
own routes (``flow/cluster/clock_routes.tcl``). A first form of the step put
the own routes back over the full route's with ``read_global_route_segments``;
its repair then stopped at once::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place15647/Y'
  and net 'net15615' at grid (229425, 38475): found route to 1 pins, expected 3

so the signal nets had lost their routes, and the timing read before it
(setup +4.4 ps) was that of unrouted nets. An earlier form, which measured
each net by ``grt::route_layer_lengths``, had stopped the step after its full
route with signal 11 inside that call, so the lengths are now read from the
routes' segment files. The full route's routes now stand. The route converged::

  gcells over capacity after rounds 10, 20, 30: 789, 397, 18; 0 from round 36
  Total         12864377       2080583           16.17%             0 /  0 /  0
  [INFO GRT-0303] Global routing runtime = 00:45:28
  clock routes: 4836 clock nets, 4836 routed alone (53529.8 um), then 67405 signal nets with them
  clock routes: full route, 53627.3 um, 0 nets over 1.5 times their own route and 5 um, 0 without a route

The overflow of the early rounds lay where the write-back data of engines 0
and 2 leaves their pins (x = 106 to 131 um) into the horizontal channel,
horizontal, at x = 100 to 120 um. With no overflow left, the clock nets kept
their own length, and before the repair the route read::

  worst slack max -72.07
  worst slack min -10.20
  tns max -2667.48

against -629.2 ps and -227.9 ps on the pilot of run route-27.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run route-27 (pilot)
     - Run route-31
   * - Gcells over after the last round
     - 61
     - 0
   * - Setup before the repair
     - -629.2 ps
     - -72.1 ps
   * - Hold before the repair
     - -227.9 ps
     - -10.2 ps

Repair
------

The repair's ``repair_design`` took 2,655 s and inserted 957 buffers on 455
nets, whose slew had read up to 545 ps against 320 ps, most of them the
return crossbar's (``u_xbar.return_data``). Its ``repair_timing`` started
from 153 endpoints at -71.4 ps, most of them the job port's inputs behind
their hold cells, and had reached -20.4 ps after 141 rounds when the step
stopped in the router's incremental update::

  Signal 11 received
   2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
   3# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
   ...
   7# grt::GlobalRouter::updateDirtyRoutes(bool)
   8# est::EstimateParasitics::updateParasitics()

Once a named set of nets has been routed (``grt::add_net_to_route``), the
router knows only those nets, and a net that the repair creates is unknown
to it; the same call had stopped a test of the clock pass on the engine's
tree database in the same way. No database was written. Since the full
route, with no overflow, had kept the clock nets at their own length, the
clock pass was taken out again (commit 8302245), and the global route of the
same tree database was started again with the step of commit 5cbd913::

  Total         12864377       2068857           16.08%             0 /  0 /  0
  [INFO GRT-0303] Global routing runtime = 01:01:28
  worst slack max -72.88
  worst slack min -10.82
  tns max -2708.52

Its repair, and detailed routing behind it, were running at the end of this
record, so the run has no routed figures.
