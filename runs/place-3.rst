Top placement on the placed engine
==================================

Commit d787bcb for both levels, ``make cluster-place`` with 4 threads on the
abstract of the engine of run place-2. The die follows the engine's outline
(175.7 um) by the plan's formulas: 454.4 x 403.9 um, with channels of 11.96
and 11.97 um whose crossing is centred on the keep-out.

.. image:: ../doc/images/cluster_placed.png
   :width: 600

Global placement ran more than thirteen routability iterations, each
reporting a weighted routing congestion of about 1.22 (GPL-0047) and
reverting to its snapshot. The congestion map was not read for this run.

From the placed timing report (slow corner, ideal clocks)::

    worst slack max -299.6
    tns max -45354.9
    worst slack min -19.6

Worst groups::

    u_wb3 -> u_wb_collector     31 endpoints, worst -299.6 ps
    u_wb3 -> u_wb2               5 endpoints, worst -279.2 ps
    u_dispatcher -> u_dispatcher 374 endpoints, worst -254.7 ps
    u_core_reset -> m_axi_bready  1 endpoint,  worst -179.2 ps
    u_wb_collector -> u_wb_collector 40 endpoints, worst -141.0 ps

Diagnosis from the endpoints: one register of the write-back buffer of
engine 3 (``read_hot``) reaches the collector's overflow midpoint register and
the ready flops of all four buffers in one cycle; the dispatcher's row-walker
count (``rw_left``) misses inside one register; and the synchronized core
reset drives the port gates and about 5,000 register resets with no
distribution. These are RTL fixes: registered buffer outputs, split
arithmetic, and a reset flop for each unit beside it.

From the floorplan check::

    pass constraints read without warnings
    pass check_setup clean apart from chain outputs, which wait for the chains
    pass signal routing M2 to M7
    cells 68998, SLVT 5.8%, utilization 79.9% of the core
    FAIL grid VDD is not connected: PSM-0069

The grid check reports cells near x = 361 um, y = 227 um, beside the east
bank columns, as not connected to VDD (PSM-0039). The power grid scripts of
this run predate the last change to ``flow/cluster/pdn.tcl``; the cause is
open until the top is placed again with the committed scripts.
