Top to GDS on the signed-off engine, hold left open
===================================================

The tree database of run route-10 (``4_cts.odb``, with its 12,962 hold
buffers of the tree step) taken through global routing with a repair of
setup alone (``GRT_REPAIR_HOLD=0``, commit fb5b24c), then detailed routing,
fill and GDS (the ECO stage left out, see below), so that the top reaches a
full sign-off however dirty. Hold at global route is left to the stages after detailed routing:
on run route-10 its repair there took 8,173 s and about 6,200 buffers, and
legalization then failed beside the write-back buffers.

Global route
------------

Run by ``flow/grt.tcl`` at 8 threads (19:08 for the route itself, 0 edges
over after 20 rounds, as on run route-10). Before the repair, the figures of
run route-10 again (the same database and flow)::

    grt: before repair
    worst slack max -338.97
    worst slack min -182.27

repair_design put 543 buffers into 290 nets (658 s); the setup repair ended
at its own +0.032 ps (350 s; 88 buffers, 167 cells resized). The incremental global route of the changed
nets then detoured again; on its parasitics::

    grt: after repair
    worst slack max -251.44
    worst slack min -184.78
    tns max -2889.75

with 501 ps of slew at the input of ``clock_balance_976``, a load of the
clock net ``clknet_5_10__leaf_clk`` that the router detours (109 um of box
routed as 399 um on run route-10), and more than 30 pins over the 320 ps
limit, signal and clock. 0 antenna violations; 0 gcells over capacity.

Detailed routing
----------------

Two detailed routes of the same global-route database ran side by side:

- the flow's own (``do-5_2_route``, 8 threads, in ``build/cluster``), which
  goes on until no violation is left or its last round; its rounds 0 to 11
  left 41,214, 11,871, 10,088, 3,435, 2,407, 1,796, 1,426, 1,272, 1,075,
  875, 592 and 425 violations, round 22 left 3 and round 29 left 1, which
  stayed through round 41; it was stopped in round 42, at about ten minutes a
  round, without writing a database;
- a copy stopped after round 3 (``DETAILED_ROUTE_END_ITERATION=3``, no
  antenna repair after it, 7 threads, in a work folder of its own,
  ``build/cluster_d3``), so that the top reaches its sign-off in this pass:
  1:53:12 and 19.7 GB, 3,435 violations left, the same counts round by
  round as the other::

      Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
      CutSpcTbl            0      0      0      0    117      0     96      0     10      0      4      0
      EOL                  0    113      0     70      0     93      0     24      0      7      0      1
      Metal Spacing       29     91      0    145      0     97      0     21      0     42      0      2
      Recheck              2     74      0     38      0      4      0      0      0      0      0      0
      Short                0    387     16    156      4    262      1     18      2     33      0      0
      eolKeepOut           0    516      0    249      0    572      0    105      0     30      0      4

The copy then went to fill and GDS without the ECO stage (its setup and hold
misses are beyond what threshold swaps mend). The flow's final report
stopped on the supply check::

    [WARNING PSM-0039] Unconnected instance u_wb0.entry0\[120\]$_DFFE_PN_/VDD at location (167.643um, 231.390um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

32 instances of one row at y = 231.39 um, x = 167.6 to 176.7 um, in the
vertical channel between the two north engines, are cut off from VDD; the
GDS was then written on its own (``do-gds``).

Sign-off
--------

``signoff run signoff/spgemm_cluster.toml -D work=build/cluster_d3 -j 7
--record`` on the stopped copy, with the engine of run route-8. The checks
that failed, in the tool's words (figures in ns unless marked)::

    FAIL  structure    4 of 6 items passed, 77 s
            fail constant_output: 20 constant outputs not listed under [[allow]] what = "constant_output": cpl_data[11], m_axi_araddr[0], m_axi_araddr[1], m_axi_araddr[2], m_axi_araddr[3] and 15 more
            fail unread_input: 63 unread inputs not listed under [[allow]] what = "unread_input": desc_data[100], desc_data[101], desc_data[102], desc_data[103], desc_data[104] and 58 more
    FAIL  crossings    1 of 2 items passed, 108 s
            fail unlisted/func: 307 crossings with no [[crossing]] entry: presetn (asynchronous) to u_apb_reset.stage2 (pclk), rst_n (asynchronous) to u_job_port_reset.stage2 (clk), u_apb_regs.cfg_b_rows[9] (pclk) to u_dispatcher.b_rows[9] (clk) and 16 more.
    FAIL  electrical   7 of 13 items passed, 187 s
            fail slew/func/SS: 277 pins over; worst _65208_/A2 0.5342 ns (at most 0.32), clock_balance_976/A 0.52 ns (at most 0.32)
    FAIL  slack        36 of 45 items passed, 188 s
            fail setup/func/SS: -0.265 ns (at least 0), u_wb0.read_hot[1]$_SDFFE_PN0P_/QN to u_wb_collector.low_entry[102]$_DFFE_PP_/D; 150 of 28057 endpoints miss, by 7.667 ns in all
            fail hold/func/SS: -0.15681 ns (at least 0), u_engine2/wb_data[57] to u_wb2.entry1[57]$_DFFE_PN_/D; 793 of 27845 endpoints miss, by 44.52 ns in all
            fail hold/func/TT: -0.18162 ns (at least 0), u_engine2/wb_data[57] to u_wb2.entry1[57]$_DFFE_PN_/D; 961 of 27845 endpoints miss, by 75.91 ns in all
            fail hold/func/FF: -0.19771 ns (at least 0), u_engine2/wb_data[57] to u_wb2.entry1[57]$_DFFE_PN_/D; 1540 of 27845 endpoints miss, by 107.2 ns in all
    FAIL  grid         6 of 7 items passed, 212 s
            fail connected/VDD: 33 pins and shapes are cut off: PHY_EDGE_ROW_855_2_Left_1630/VDD, u_wb0.entry0[120]$_DFFE_PN_/VDD, clkbuf_3_6_0__42062_/VDD, place19129/VDD, place19207/VDD and 28 more
    FAIL  lvs          5 of 7 items passed, 798 s
            fail shorts: 257 shorts: VDD to VSS to _00278_ to _01165_, _17944_ to net19865, net16400 to net19866, _18317_ to _41493_ to net19871 to net23194, net19872 to net22415 to net24012 to net30339 and 252 more
            fail opens: 1 of 71288 nets open: VDD (place19693/VDD on M1 at 173.583 231.390 um does not reach port VDD)
    FAIL  clocks       13 of 16 items passed, 815 s
            fail port_skew/func/SS/clk: 0.062541 ns (at most 0.05555), u_desc_port.cpl_queue[2][21]$_DFFE_PP_/CLK at 0.7232, mean 0.7857; 31 of 791 port registers over
            fail slew/func/TT: 146.77 ps (at most 60), u_wb2.entry1[116]$_DFFE_PN_/CLK; 3 of 12752 pins over
    ERROR ir           0 of 2 items passed, 909 s
            error drop/VSS: power.sources: ['M9', 270.56, 14.0] lies on no wire of VSS
            error drop/VDD: VDD is not in one piece; see the check grid
    FAIL  routing      4 of 37 items passed, 1071 s

lock, design, size, bench, placement, coverage, equiv, parasitics, corners,
constrained, exceptions, sdc, gatesim, power, macros, rtl (with 12 of 41,283
compare points on 20,000 random cycles) and mutants (survivors 2, 5, 17 and
29 of the full draw and 95 of the control draw) passed; antenna, frozen and
rebuilt had nothing to judge; levels and goals passed. drc took 3,114 s::

    FAIL  drc          3 of 18 items passed, 3114 s

with M4.AUX.3 (138), M4.S.1 (108), M4.S.2 (182), M5.S.2 (48), M6.AUX.3 (18),
M6.S.1 (22), M6.S.2 (14), M6.W.2 (161), M7.S.2 (2), M3.W.1 (4), V3.S.1 (5)
and V3.S.2 (10). The slack check also failed in scan shift mode::

    fail hold/scan_shift/SS: -0.35544 ns (at least 0), u_apb_regs.image_b_ent[27]$_SDFFCE_PN0P_/QN to u_dispatcher.b_ent_base[27]$_DFFE_PP_/D; 1087 of 28069 endpoints miss, by 132.2 ns in all
    fail removal/scan_shift/TT: -0.001257 ns (at least 0), presetn to u_apb_reset.stage1$_DFF_PN0_/RESETN; 2 of 8 endpoints miss, by 0.002224 ns in all

The verdict::

    SIGNOFF FAIL spgemm_cluster (not signed off): 19 passed; failed: structure, crossings, grid, routing, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

``--record`` wrote 17 figures of the top to ``runs/signoff.csv`` (power
357.2 mW with each engine at its own 68.48 mW).

After the run, the 20 constant outputs and 63 unread inputs were listed
under ``[[allow]]`` in ``signoff/spgemm_cluster.toml``, each group with its
reason from the interface document (address bits 4:0 of 32-byte beats,
reads of at most eight beats, write ID 0, reserved bits of the descriptor
and the completion, the response bit that decides nothing, the APB byte
address); ``signoff run signoff/spgemm_cluster.toml -D
work=build/cluster_d3 --only structure`` then read::

    PASS  structure    7 of 7 items passed, 38 s
            note: constant outputs that are listed: 20
            note: unread inputs that are listed: 63

The crossings were then described under ``[[crossing]]`` from the
specification (section Clocking and resets): the handshake and the interrupt
events as two-flop synchronizers, the configuration image as qualified data,
and the two resets. ``--only crossings`` then read::

    OPEN  crossings    4 of 6 items passed, 51 s
            fail unlisted/func: 1 crossings with no [[crossing]] entry: u_apb_regs.u_sync_done.stage1 (pclk) to scan_out[11] (clk).
            fail synchroniser/u_apb_regs.cfg_req: u_desc_port.u_done.req to u_apb_regs.u_sync_done.stage1: stage 1 of 2 (u_apb_regs.u_sync_done.stage1) must feed one flip-flop of its own clock and nothing else, and feeds scan_out[11], u_apb_regs.u_sync_done.q

The top's scan chain 11 (the APB chain) ends on the first stage of the done
event's synchronizer; the stitch has to end it elsewhere.

The bump feed points in ``signoff/spgemm_cluster.power.toml`` had been
written for an earlier die; ``make -f flow/flow.mk cluster-power-sources
POWER_ODB=build/cluster_d3/results/6_final.odb`` writes them again from this
grid (120 bumps, 180 VDD and 180 VSS points), for the next sign-off.

The supply row
--------------

In the final database the M1 and M2 followpins of the vertical channel
between the north engines (x = 166.86 to 176.80 um) begin at the VSS rail of
y = 231.651 um; the row below it, whose VDD rail would run at y = 231.39 um,
has none, yet holds 33 cells (write-back entries, a clock buffer, placement
buffers, fillers and an end cap). It is the first row north of the
keep-out, whose M1 to M3 obstruction (``flow/cluster/floorplan.tcl``) ends at
0.55 of the die height plus 15 um, y = 231.365 um, 7 nm below that row's
VDD rail (231.372 to 231.390 um). The rows are cut only where they overlap the
keep-out, so this row stays; that the grid drops its rail for the
obstruction's sake is the likely cause; the grid step's log (15 PDN lines, all
information) gives none.

The picture of the routed top in the README is M2 to M9 of this run's GDS
(``flow/routed_picture.py`` run by klayout on ``build/cluster_d3``'s
``6_final.gds``, as ``make -f flow/flow.mk cluster-routed-picture`` does on
``build/cluster``).

Flat timing and scan flush
--------------------------

``scripts/flat_timing.sh`` on the final netlists of this run and of the
engine of run route-8, with the sign-off's parasitics of both (451 s)::

    mode        corner check     wns_ns     tns_ns  failing in_engine  untimed parasitics clocks
    func        slow  setup     -0.265     -7.705      148         0        0 spef       propagated
    scan_shift  slow  setup      1.476      0.000        0         0        0 spef       propagated
    func        fast  hold      -0.152    -51.726     1292         0        0 spef       propagated
    scan_shift  fast  hold      -0.136    -75.545     2887      1028        0 spef       propagated

The scan flush of the twelve chains through the final netlists
(``tests/scan/run_cluster.sh``, zero-delay): all twelve pass (55,964 scan
flops), and the copy with chain 10's scan input held low fails that chain
alone (1,169 of 2,363 bits wrong).

The seven-cycle hit path
------------------------

``scripts/flat_timing.sh`` (commit of this section) reports the hit path of
the specification, section Lookups, one edge at a time in the functional
mode at the slow corner (``hit_path.rpt`` of the ``func.slow`` session),
here on the final netlists of this run and the engine of run route-8 with
the sign-off's parasitics (``FLAT_MODES=func``, 208 s)::

    hit path edge 1: engine lookup register to crossbar input register                        slack    -45.6 ps
    hit path edge 2: crossbar input register to tag array                                     slack    416.7 ps
    hit path edge 3: tag array to compare registers                                           slack    437.2 ps
    hit path edge 4: compare registers to data banks                                          slack    112.3 ps
    hit path edge 5: data banks to return register beside the banks                           slack    220.4 ps
    hit path edge 6: return register beside the banks to return register beside the engine    slack    477.3 ps
    hit path edge 7: return register beside the engine to engine return register              slack    239.8 ps

Edge 1 misses: from ``u_engine0/u_bfetch/creq_op[0]`` (clocked at 844 ps,
behind the engine's chain and tree) across the die to
``u_xbar.lookup_op[0]``, through 890 ps of data path with five long-wire
buffers. The return edges that the design review's fault R6 concerns (5
to 7) hold 220 ps and more.

Scan shift hold inside the engines
----------------------------------

One of the 1,028 engine endpoints that miss hold in the scan shift mode of
the flat timing, read in a session of its own (fast corner, not committed):
``u_engine0/u_bfetch/ring_a[2][1]`` to ``u_engine0/u_hash_accum/s0_col[3]/SI``,
-36.2 ps. The launching flop hangs behind a clock gate and is clocked at
271.1 ps, the capturing one on an ungated branch at 335.6 ps, and the chain
joins them with no cell between; 14.7 ps of the clock path is common. The
engine's own sign-off of run route-8 reads +8.9 ps for hold at FF in the
same mode, on the engine alone. Read alone in OpenSTA with the engine's
scan shift constraints and the sign-off's FF parasitics (a session of its
own, not committed), the engine has no timed path to that pin: with scan
enable held at 1 the kit's clock gate passes no rising edge there, so the
gated flop launches nothing. The flat timing releases the held test enables
of the clock gates (836 of them) and so times these paths; in the engine's
own flow, where scan enable is left free, they were timed with the gates'
functional arcs.
