Runs route-16 to route-18: the top's global-route repair, the narrowed revision's port paths
=============================================================================================

Run route-16
------------

The top of commit 165f09f (the channel's narrow M8 pair, the repair's
buffers routed before the parasitics are read again), 8 threads, from the
clock tree database of run route-15's placement. Its global route repeated
the grid trial of run route-15 (``runs/route-15.rst``), and its repair
printed the report that had ended that trial::

    [INFO DPL-0034] Detailed placement failed on the following 1 instances:
    [INFO DPL-0035]  wire26500
    [ERROR DPL-0036] Detailed placement failed.

The run was stopped there, and no database was written. As run route-18
shows below, the command goes on for a while after this report and then
ends with its error.

Run route-17
------------

The top of commit b86ba16, whose legalization after repair_design searches
2,000 by 400 um (commit 1be7113), 10 threads
(``make -f flow/flow.mk cluster-final-odb``; the stages through the clock
tree's retune kept from run route-16). Global route, 45 minutes::

    Layer   Max H / Max V / Total Overflow
    M2      1 / 0 /  4
    M4      1 / 0 / 10
    M6      1 / 0 /  9
    Total   3 / 0 / 23

and before the repair setup -524.0 ps, hold -182.3 ps, total negative setup
slack -73,069.9 ps: the grid trial's figures to the tenth of a picosecond
at 3 threads, so the route repeats across thread counts.

The repair reported the same buffer. The legalizer's report came *inside*
repair_design: the repair's table had reached 60,000 of 63,415 nets, and
the ``Took N seconds: repair_design`` line that the flow prints after a
command of more than five seconds had not come::

    60000 |  +0.1% |  50 |  927 |  431 |  3415
    [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
    ...
    [INFO DPL-0035]  wire26500
    [ERROR DPL-0036] Detailed placement failed.

The resizer legalizes its own buffers while it reads the incremental route,
at the legalizer's default range, so the widened call after repair_design
had not yet run. The step was stopped by hand two minutes after this
report, in the belief that the error had ended it; run route-18 shows that
the command goes on for a while and then ends with the error (below), so
run route-17 has no result past this point.

Two checks on the tree database, each with one buffer moved by hand, show
that the default range is no bar in itself: a buffer put at the middle of
``u_engine0`` (82 um from its nearest side) and one put in the blocked band
along the north edge (86 um from the vertical channel's gap) were both
legalized by a plain ``detailed_placement``. What holds ``wire26500`` is not
known yet.

Commit 7755d3c makes the top's repair (``flow/cluster/grt_repair.tcl``)
catch a stop of repair_design on that error, print the placement check,
legalize over 100 um, route the changed nets and run repair_design once
more; a second stop ends the step.

Run route-18
------------

The top of commit 7755d3c at 12 threads, from the same tree database. Its
global route gave run route-17's figures to the last digit (23 edges over,
setup -524.0 ps, hold -182.3 ps before the repair; 49:43 for the route).
repair_design printed the same DPL-0036 on ``wire26500`` at the same point
and went on: a stack sample of the process about 13 minutes later, with the
log silent, showed it inside repair_design, rebuffering one long net
(``RepairDesign::repairNetWire``, ten levels deep), each new buffer routed
again by the incremental global route (``updateDirtyRoutes``). Later the
command ended with the error, and the step's new catch took it up::

    grt: repair_design stopped (attempt 1): DPL-0036
    [WARNING DPL-0004] Placed in rows check failed (1).
     wire26500
    [INFO DPL-0005] Max displacement: +/- 1851 sites horizontally, +/- 370 rows vertically.
    max displacement           27.2 u

so the buffer needed 27.2 um, 0.2 um past the default range of 500 sites
(27.0 um). repair_design then ran once more to its end (2 slew violations
left, 2 buffers), and the timing repair took setup from 428 endpoints short
to +0.006 ps (159 buffers, 245 cells resized, 180 of them to a faster Vt)
and ran the hold repair on 1,177 endpoints for 44 minutes in all; it stopped
at -25.6 ps on ``u_task2.taken`` with 16 hold buffers (RSZ-0064). After the
repair's routes::

    grt: after repair
    worst slack max -0.56
    worst slack min -26.00
    tns max -0.73
    grt: 22 gcells over capacity

and no antenna violation. This is the first top since run route-13 whose
global route step wrote a database (``5_1_grt.odb``, stamped). Detailed
routing started from it at 12 threads with the gcells above still over,
against the rule of routing only without overflow, to measure where they
leave violations; hold goes to the ECO stage. Violations after the first
rounds (12 threads)::

    round 0   41,994
    round 1   17,872
    round 2   15,555

Round 3 had run for over 30 minutes when this record was written, and the
run was still going; the narrowed revision's global route (3 threads) was
in its 32nd round of 40 at the same time.

Before the repair: what the -524 ps is
--------------------------------------

A diagnostic global route of the same tree database at 4 threads
(``flow/cluster/clock_detours.tcl`` with the worst setup paths added)
gave the same route and the same worst path::

    u_wb3.read_hot[1]/CLK                     866.0  (clock arrival)
    place19622/Y   BUFx3     74.2 fF  241 ps slew
    _76095_/Y      OAI22x1   11.7 fF  381 ps delay
    _76097_/Y      AO32x1    45.7 fF  734 ps slew, 337 ps delay
    _76098_/Y      AO221x2             292 ps delay
    u_wb_collector.low_entry[127]/D  2365.5 against 1841.4 required

The launch clock is 114 ps later than the capture clock, but most of the
miss is the data path: three gates drive 45 to 75 fF of routed wire at up to
734 ps of slew. That is what repair_design mends; on run route-13 (0 gcells
over) the same repair took -90.2 ps to +0.17 ps.

Clock nets: of 1,100 clock nets of 10 um and more, 447 are routed over 1.5
times their box. The worst lie at the channels' crossing, around the
keep-out (156.8 to 186.8 um by 201.4 to 231.4 um)::

    ratio  box      route     net
    9.08   29.7 um  269.8 um  clknet_4_13__leaf__42061_  (155.4-168.4, 221.0-237.7)
    7.54   24.8 um  186.7 um  clknet_3_6_0__42062_       (155.8-168.5, 220.5-232.6)
    7.22   25.2 um  182.1 um  clknet_3_2_0__42063_       (175.9-187.6, 219.1-232.6)
    4.34   68.3 um  296.4 um  clknet_4_4_0_clk           (147.3-169.5, 166.2-212.4)
    2.79  147.7 um  411.8 um  u_engine0_clock_0          (134.1-271.5, 212.1-222.4)

most of their length on M7 over the engines. Their loads sit in the
vertical channel just north of the keep-out, where the channel is closed
from 201.4 to 231.4 um, and in the horizontal channel beside it.

Placement density of the tree database in 10 um bins (cell area over the
area left free by macros): the densest bins are in the bank channel at
x = 360 um, y = 210 to 230 um (79 to 84%: return registers and their
multiplexers), in the horizontal channel from x = 120 to 250 um (68 to
80%: write-back registers, buffers, hold cells) and along the south edge
from x = 170 to 250 um (66 to 82%, with 76 to 121 hold cells a bin).

Narrowed revision: the gates in front of the registers placed by rule
--------------------------------------------------------------------------

The narrowed revision places the completion queue and the return registers
by rule after global placement, as the base does, and the gates in front
of them stayed where the placer had put them (``runs/route-15.rst``). Its
global placement step is now the base's followed by a relaxation of those
gates (``flow/cluster_narrow/global_place.tcl``): each gate moves, over 20
rounds, to the mean of its nets' other pins, with registers, macros and
ports held. The base keeps its step, since it met both edges from its own
placement. Trials on the narrowed netlist of run route-15, each from global
placement in a folder of its own (4 threads), read by the placed-edge
diagnostic (ideal clocks, SS)::

    trial                                              edge 5     cpl_ready
    none (run route-15)                                -87.1 ps   -101.4 ps
    all gates on all nets                              -56.5 ps   -145.2 ps
    cpl_ready's path gates on the nets of that path    -53.8 ps   -184.0 ps
    the same, on that path's pins only                 -51.5 ps     -7.7 ps
    and the return multiplexers on the select's path   legalization failed (851 cells)
    the same, multiplexers only (fan-in depth 3)       stopped after global placement

In the first two trials the gate after the port's buffer, ``_73403_``
(NAND2), stood 92 um west of the port, drawn by its other input and by the
other loads of its nets, which lie to the west; in the third (commit
1ed9297) the gates between ``cpl_ready`` and the queue count only the pins
on that path, and the path is then local::

    cpl_ready                       610.0
    input270/Y    BUFx2  (390.0, 13.2)    685.0
    _71721_/Y     AND2x2 (387.1, 15.9)    815.3
    _73574_/Y     OA21x2 (386.3, 12.7)    896.6
    place14538/Y  BUFx2  (384.1, 14.0)    962.9
    _73608_/Y     NAND2  (381.5,  4.0)   1014.0
    _73609_/Y     OA21x2 (386.5, 11.1)   1059.3
    u_desc_port.cpl_queue[1][17]/D       1059.8   slack -7.7 ps

with the AND2 driving the queue's select (128 ps) left for the tree step's
timing repair. Edge 5's worst path is the bank select: 537 ps through
the decode of ``u_bcache.s4_engine`` and its buffer tree (the base: 534 ps), then 460 ps through four multiplexer levels whose gates
stand between the west bank column's pins (x = 326 um, on the banks' far
side) and the registers in the 9 um channel at x = 361 to 370 um (the base:
292 ps, its gates within 1 um of one another). Pulling the multiplexers to
the registers overfilled that channel in the fourth trial. The fifth trial
stopped in the stage after global placement; its log was overwritten by the
next run before it was read.

Narrowed revision: tree and retune
----------------------------------

The narrowed revision of commit 1ed9297 from its placement through the
tree at 3 threads, in a folder of its own. Its first tree went straight to
the global route without the retune: the flow's ``do-cts`` copies the tree
to ``4_cts.odb``, which then stood newer than the tree, and the target's
test for a retune found nothing to do. The narrowed revision's tree target
now runs the tree step alone (commit 0917284), as the base's does, and the
retune then ran. It began with 8 endpoints short of setup, the worst a
clock gate's enable at -6.8 ps, so the two placed edges above no longer
bind once the tree is in; after its setup repair (-6.8 ps left on that
enable) and its hold repair (3,980 endpoints at the start, 15 hold buffers;
worst hold -13.2 ps, on ``u_desc_port.pin_data[36]``) the retune's report
reads::

    worst slack max -72.45
    tns max -1036.61
    worst slack min -13.24

The base's retune of run route-15 ended at setup +0.01 ps and hold
-24.4 ps. The retuned database read again with propagated clocks and
placement parasitics (a diagnostic, 2 threads) gives -118.6 ps at SS, on a
clock gate's enable in the dispatcher::

    u_dispatcher.rw_left[4]/CLK   1146.7  (clock)
    ... 22 gates (a chain of AND3 of the row counter's compare) ...
    _76317_/ENA (ICGx1)           1984.6
    _76317_/CLK                    813.3 + 1111.0  (clock)
    slack                         -118.6

The gate is clocked 333 ps before the register that launches its enable,
since it stands near the tree's root; the narrowed revision's path is the
same logic as the base's. Not mended yet.
