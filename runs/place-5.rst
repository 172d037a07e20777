Top placement after the dispatcher and collector restructuring
==============================================================

Run p8 of the top, RTL and scripts of the commit that carries this record,
``make -f flow/flow.mk cluster-place cluster-timing cluster-check
cluster-picture`` with 8 threads, on the abstract of the engine of run place-2
(die 454.4 x 403.9 um). Slow corner, ideal clocks, scan flops and clock gates
in, 35 ps uncertainty and 5% derate. 21 minutes.

The collector's report pick, the copy strobe into the record arithmetic, the
dispatcher's tag queue head (``head_tag``), its bus-busy and idle flops, the
registered row-walker room and the spare read entry took the paths of run
place-4 off the critical list.

.. list-table::
   :header-rows: 1

   * - Figure
     - p7 (place-4)
     - p8
   * - Setup WNS (ps)
     - -68.3
     - -14.7
   * - Setup TNS (ns)
     - -2.93
     - -0.088
   * - Hold WNS, ideal clocks (ps)
     - -10.7
     - -6.2
   * - Cells
     - 52,463
     - 52,177
   * - SLVT share
     -
     - 6.0%

Every failing endpoint is in the dispatcher, from one register::

    u_dispatcher -> u_dispatcher   19 endpoints, worst -14.7 ps  head_tag[1] -> job_status[2][1]
    u_dispatcher -> _78332_         1 endpoint,  worst -13.9 ps  head_tag[1] -> clock gate enable
    u_dispatcher -> _78334_         1 endpoint,  worst  -9.9 ps
    u_dispatcher -> _78494_         1 endpoint,  worst  -7.3 ps
    u_dispatcher -> _78333_         1 endpoint,  worst  -0.1 ps

The worst path fans ``head_tag[1]`` out through three placement buffers (to 25
and 19 loads) before 20 levels of logic; the placement's 35 ps uncertainty
and the clock tree are still to come, so the margin is thin.

From the floorplan check::

    FAIL constraints: check_setup reports 8 problems
    pass signal routing M2 to M7
    cells 52177, SLVT 6.0%, utilization 79.5% of the core
    pass 14 macros upright
    pass grid VDD connected to every cell
    pass grid VSS connected to every cell
    pass every pin on its edge
    pass scan: 12 chains over 12722 scan flops
    pass keep-out blocked for cells and on M1 M2 M3
    pass top macros in the east strip between x 363.48 and 418.01 um

The eight check_setup problems are the engine outputs ``scan_out[0..7]``,
which have no timing arcs in the abstract of run place-2 (placed before scan
was inserted). The engine's later abstract from its clock tree stage has the
scan arcs but a smaller outline (166.6 um) and has not been used for a top run.

.. image:: ../doc/images/cluster_placed.png
   :width: 600
