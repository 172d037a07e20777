Top on the new synthesis and the engine of run route-4, to global route
======================================================================

RTL of commit 28ec28e with the synthesis script of commit 47bc50c, the engine's
views of run route-4, the top's flow of commits ad8065f to dbc37d5, in a
build folder of its own (``make -f flow/flow.mk cluster-cts cluster-grt
BUILD_DIR=build/t6 ENGINE_RESULTS=build/e3/engine/results NUM_CORES=8``).
The run was stopped in the hold repair of its global-route step, once the
RTL change of commit ce732d8 had made its netlist out of date (run route-7
follows it).

Clock tree
----------

One tree for clock gates and registers, balanced after legalization: 1,942
balancing buffers, the registers at a mean of 802 ps (slow, late). The engine
retune put the engines' clock pins at 322 to 338 ps (fast), against 279 ps
due, and its hold repair stopped short (RSZ-0064) after 493 buffers: setup
+0.4 ps, hold -12.2 ps on placement parasitics.

Global route
------------

The flow's global-route step failed without writing a database. Its main
route ran with ``-allow_congestion`` and ended at 35 edges over after
twenty rounds (502, 235, 69, 17 and 5 gcells at rounds 5 to 20; M4 19, M6 13,
M2 3), and the empty incremental reroute after its power recovery has no such
flag::

    [ERROR GRT-0116] Global routing finished with congestion.
    Error: global_route.tcl, 121 GRT-0116

The project's own step (``flow/grt.tcl``) writes the database with whatever
overflow remains and takes forty rounds. The top reached 0 edges over after
22 rounds (25 minutes at 8 threads).

On the global route's parasitics the top was far from met::

    grt: before repair
    worst slack max -304.61
    worst slack min -85.05
    tns max -23811.28

The worst setup path ran from ``u_wb3.read_hot[1]`` to
``u_wb_collector.slice_count[3]`` through an OAI22x1 driving 30 fF (481 ps
slew) and an AOI21x1 driving 25 fF (396 ps); its launch clock arrived 173 ps
after its capture clock. 293 nets were over the slew limit, the worst at
2.28 ns. The repair on the route's parasitics (``flow/grt_repair.tcl``)
buffered 292 nets (583 buffers, 16 minutes) and brought setup to +0.18 ps with
103 more buffers and 105 resized cells. Hold repair then found 2,190
endpoints and moved slowly: after 90 minutes it stood at -53.5 ps (TNS from
-38.4 to -6.5 ns), on paths from the engines' outputs into the write-back
buffers' entry registers (``u_engine2/wb_data[119]`` to
``u_wb2.entry0[119]``: the engine's clock pin at 295 ps, the entry register's
clock at 611 ps, fast). The run was stopped there; detailed routing was not
started.

Findings for the next pass
--------------------------

- The write-back buffers' registers sit on a late branch of the top's tree
  (about 130 ps after the mean at the fast corner), so engine outputs miss
  hold into them by up to 85 ps. The engine retune aims the engines' clock
  pins at the mean of the top's registers, not at the registers that their
  outputs reach.
- Placement's wire model misses the detours around the engines and the
  keep-out by far (2.28 ns of slew at global route), so the top needs the
  repair at global route, and hold repair there is slow.
