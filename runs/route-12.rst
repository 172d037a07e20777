Top, trial: hold repair with the kit's delay cells
==================================================

The tree database of run route-10 (``4_1_cts.odb``, before the engine
retune) taken again through the retune and the global-route step of commit
fb5b24c with ``HOLD_CELLS='HB*xp67_ASAP7_75t_R'`` (``flow/hold_cells.tcl``)
and hold repair at global route (``GRT_REPAIR_HOLD=1``), in a work folder of
its own at 6 threads. A trial: it was stopped in its hold repair at global
route to free the cores for the detailed routing of run route-11.

Why
---

The top's tree step of run route-10 put in 12,962 hold buffers, 3,294 of
them into the 12 um channel between the north and south engines, which
carries the write-back buffers and whose clock nets the global router
detours. A diagnostic on that tree database (hold buffers removed, placement
parasitics) counted the endpoints that miss hold by their start and end::

    hold cause:  1185 worst    -70.1  u_bcache -> u_bcache
    hold cause:   297 worst    -26.7  u_apb_regs -> u_apb_regs
    hold cause:   261 worst    -79.0  u_engine0 -> u_wb0
    hold cause:   259 worst    -57.9  u_engine1 -> u_wb1
    hold cause:   258 worst    -82.9  u_engine2 -> u_wb2
    hold cause:   258 worst    -72.2  u_engine3 -> u_wb3
    hold cause:   165 worst    -57.0  u_dispatcher -> u_dispatcher

(``make -f flow/flow.mk cluster-hold-cause``, ``flow/cluster/hold_cause.tcl``
of commit 8594d86, on the tree database of run route-10; 3,135 endpoints
under 0 ps, the worst of each, slack in ps.) The cache's paths end on the banks'
inputs, which need 50 ps of hold; the write-back buffers' entries capture the
engines' outputs on gated clocks that arrive 44 ps after the registers' mean
at the fast corner. The flow's list of cells not to use bars every ``*xp*``
cell of the kit, the delay cells ``HB1xp67`` to ``HB4xp67`` among them, so
hold was padded with ``BUFx2`` (about 15 ps at the fast corner, against about
37 ps for ``HB4xp67_ASAP7_75t_R``).

Results
-------

==========================  ==================================================
stage                       result
==========================  ==================================================
retune (184 s of repair)    3,822 endpoints under hold; 5,472 ``HB4xp67`` and
                            66 ``BUFx2`` put in (12,962 ``BUFx2`` on run
                            route-10), 1,163 of them in the channel (3,294);
                            the repair stopped at -34.6 ps on an input of the
                            lookahead window's bank (RSZ-0064, TNS -0.54 ns)
global route (22:55)        0 edges over after 24 rounds (20 on run route-10)
before the repair           setup -494.4 ps (TNS -37.0 ns), hold -134.2 ps
                            (-182.3 ps on run route-10)
repair_design               768 buffers in 412 nets (961 s)
setup repair                to +0.27 ps (the repair's own figure)
hold repair                 1,632 endpoints (2,129 on run route-10), from
                            -171.0 ps (TNS -41.7 ns) to -48.2 ps (TNS -0.37
                            ns) in about 1,210 rounds and 40 minutes; the run
                            was stopped there, on ``u_wb0.entry1[102]/SI``
==========================  ==================================================

The delay cells cut the tree step's hold cells to 43% and those in the channel
to 35%. Hold at global route before the repair improved by 48 ps, and the
repair there reached TNS -0.37 ns in 40 minutes against -1.3 ns after two
hours on run route-10. Setup before the repair was 155 ps worse, and global
routing needed four rounds more; the cause was not looked into. No database of
this trial was kept for later stages.

Engines clocked 40 ps later
---------------------------

The engines' outputs into the write-back buffers miss hold by up to 83 ps
on placement parasitics, while paths into the engines held at least 59.6 ps
(``u_engine0/scan_in[1]``) and the engines' outputs had 350 ps and more of
setup slack on the same database (a report of the paths into and out of the
engines, not committed). The retune of the same tree database was run again
with ``ENGINE_CLOCK_OFFSET=40`` (the engines' due time 40 ps later at the
fast corner, commit 0ffb8e8) and the delay cells:

==========================  ==================================================
engines' clock pins         285.6 to 294.2 ps (fast) against 294.8 ps due;
                            432.3 to 448.6 ps (slow) against 368.8 ps
hold repair                 3,798 endpoints under hold; 5,008 ``HB4xp67`` and
                            66 ``BUFx2`` (5,538 without the offset), 699 of
                            them in the channel (1,163); again -34.6 ps left
                            on the lookahead window's bank input (RSZ-0064)
setup                       +0.42 ps on placement parasitics
==========================  ==================================================

The offset was not carried to global routing; the flow's default stays 0.
