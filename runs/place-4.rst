Top placement on the new floorplan
==================================

Runs p2 to p7 of the top on the abstract of the engine of run place-2 (die
454.4 x 403.9 um), each synthesized from the working tree between commits
86c4d58 and the commit that carries this record, with Yosys clock gating, scan
flops and twelve chains, 4 threads. Slow corner, ideal clocks, 35 ps
uncertainty and 5% derate, from ``flow/report_placed.tcl``.

The ten top macros now stand upright in the east strip: two columns of four
banks (MY and R0) facing a 10.0 um logic channel, and the lookahead window
(MY) and the tag array (R0) side by side at the foot. The stack is 386.8 um
of the core's 403.3 um, and every macro lies west of the narrowed edge at
418.0 um. The job-port pins moved below the foot.

The grid fault of run place-3 came from PDN-0195: the M2 to M5 vias of the
channel's top rail at y = 227.07 um were dropped, 0.074 um from where the M5
straps end at the engines' 1 um grid halo. The macro grid halos are now
0.7 um, and the check reports every cell connected to VDD and VSS.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ns)
     - Worst
   * - place-3
     - before, old floorplan
     - -299.6
     - -45.35
     - ``u_wb3`` to the collector
   * - p2
     - new floorplan, clock gating (48,218 cells), twelve chains
     - -129.4
     -
     - collector ``pending_count`` to ``current_hot``
   * - p3
     - synchronizer exceptions kept across the scan swap, tied-on clock gates removed
     - -208.5
     - -0.62
     - core reset to ``desc_ready``
   * - p4
     - reset synchronizer copies beside the AXI and job-port pins
     - -138.4
     - -1.50
     - job-port reset to ``desc_ready``
   * - p5
     - the copies' test-mode muxes held beside them
     - -154.2
     - -1.17
     - ``desc_port`` registers far from the pins
   * - p6
     - job-port registers and output gates moved to their pins after global placement
     - -128.3
     - -0.13
     - dispatcher ``ext_next`` to ``bus_busy``
   * - p7
     - ``task_stage`` registers its ready
     - -68.3
     - -2.93
     - dispatcher tag queue head to clock-gate enables and ``rw_room``

From the floorplan check of p3::

    pass constraints read without warnings
    FAIL constraints: check_setup reports 12 problems
    cells 52544, SLVT 7.8%, utilization 79.5% of the core
    pass 14 macros upright
    pass grid VDD connected to every cell
    pass grid VSS connected to every cell
    pass scan: 12 chains over 12883 scan flops
    pass keep-out blocked for cells and on M1 M2 M3

The check_setup problems are the engine outputs ``scan_out[0..7]``, which
have no arcs in the abstract of run place-2, and the four chain heads behind
them. A global route of p6 did not finish in 25 minutes and gave no overflow
figure. The clock tree of p7 stopped twice in legalization (DPL-0036): the
buffers of two gated nets were put on the north die edge above E1, where there
are no rows. The cause is open.
