Run route-19: where run route-18's detailed routing stuck, and the channels spread
==================================================================================

Run route-18's detailed routing
-------------------------------

Run route-18's detailed routing (commit 7755d3c, 12 threads, started from its
global route with 22 gcells over) stopped with the machine's session in its
fourth round, at 80% of that round::

    round 0   41,994
    round 1   17,872
    round 2   15,555
    round 3   12,331 at 80%

Run route-13, whose global route had no gcell over, had left 5,401 after
round 2 and 1,096 after round 3 (``runs/route-13.rst``). The violations of
round 2 by layer and kind are spread over M2 to M7, most of them
end-of-line keep-outs and shorts on M2 to M4 (M2: 2,349 end-of-line
keep-outs and 1,217 shorts; M4: 2,215 and 792).

Where they lie
--------------

The same global-route database routed again for three rounds with a DRC
report after each (``make -f flow/flow.mk cluster-drt-bins``, 12 threads;
the same counts round by round) and the reports binned in 10 um squares
(``scripts/drc_bins.py``)::

    15555 violations in 219 bins of 10 um            (after round 2)
      (  360,   230)    4673  M4 Lef58EolKeepOut 642, M3 Lef58EolKeepOut 533, M2 Lef58EolKeepOut 531
      (  360,   200)    2349  M4 Lef58EolKeepOut 309, M2 Lef58EolKeepOut 306, M3 Short 230
      (  120,   210)    1566  M4 Lef58EolKeepOut 264, M2 Lef58EolKeepOut 256, M2 Short 238
      (  360,   240)    1310  M4 Lef58EolKeepOut 211, M2 Lef58EolKeepOut 180, M3 Lef58EolKeepOut 120
      (  360,   210)    1062  M4 Lef58EolKeepOut 167, M3 Lef58EolKeepOut 117, M2 Lef58EolKeepOut 93
      (  110,   210)     746  M2 Lef58EolKeepOut 144, M4 Lef58EolKeepOut 130, M2 Short 90
      the densest 10 bins hold 12713 (82%)
      the densest 50 bins hold 14644 (94%)

After round 1 the densest ten bins held 77% of 17,872. Two places:

- The bank channel, between the two bank columns (x = 361 to 370 um), at
  y = 200 to 250 um: 10,300 violations. The 512 return registers are placed
  there by rule (``flow/cluster/place_registers.tcl``), each at the height
  where global placement had put it, and global placement had drawn them and
  the multiplexers in front of them to the middle of the bank stack, the
  mean of eight banks' pins. On the global-route database the bins there
  hold 80 to 84% of their free area in cells: 162 and 180 registers in the
  two bins at y = 210 and 220 um, 336 gates and 45 registers in the bin at
  y = 230 um (cells counted by name and area on run route-18's
  ``5_1_grt.odb``). The
  nets with the most violations are the bank selects of the multiplexers
  (29 to 46 pins each, all in one or two bins).
- The horizontal channel between the engine rows at x = 110 to 150 um:
  3,100 violations, among the west write-back buffers' registers
  (``u_wb0``, ``u_wb2``) and up to 151 hold cells a bin (73 to 85%).

The global route saw neither as overflow: its 22 gcells over lie elsewhere
(the keep-out's edges, the bank channel's west side). The violations are
pin access and end-of-line spacing among the cells, where the cells stand
too close for the tracks between them, not wires short of tracks across
the channel. Elsewhere the route converges as run route-13's did.

The fix: the channels spread
----------------------------

Commit 0906b44 spreads the cells of the bank channel (along y) and of the
horizontal channel on either side of the keep-out (along x) so that no 1 um
stretch of a channel holds more than 60% of its area in cells
(``flow/cluster/spread.tcl``, ``SPREAD_DENSITY``). The cells keep their
order along the channel and move as little as they can (least squared
displacement, clusters merged as in the Abacus legalizer), on a scale that
counts the room each stretch has left after the cells that stay. It runs
twice:

- after global placement, on every placed cell, the return registers
  included, once the registers are placed by rule;
- before the global route, with the tree built: registers, clock gates and
  clock-tree cells stay and count against the room, and gates, buffers and
  hold cells move; the placement is then legalized, and the repair after
  the global route mends the timing.

Read on run route-18's databases before the run (2 threads):

- placement (``3_3_place_gp.odb``): the bank channel holds 1,266 um2 of
  cells over 339 um; 5,856 cells moved, by 1.4 um on average and 9.0 um at
  most; the bin at y = 210 um, at 163% with 328 registers before, reads
  63%, and no bin of the channel over 64%. The horizontal channel is under
  the bound at this stage (global placement's density of 0.55), and nothing
  there moves.
- tree (``4_cts.odb``), with the registers held: 5,928 of 6,016 cells of
  the bank channel moved (1.3 um on average, 20.0 um at most), 1,460 in the
  horizontal channel's west half (2.0 um on average, 9.0 um at most); the
  legalizer then moved no cell over 4.0 um. The registers alone held the
  bins at y = 210 and 220 um at 74 and 76% there, which is why the spreading
  after global placement is needed too.

Run route-19
------------

The top of commit 0906b44 from global placement at 12 threads
(``make -f flow/flow.mk cluster-grt``), the synthesis and floorplan of run
route-18 kept.
Placement, tree and retune took 20 minutes. Global placement's spreading
moved 5,856 cells of the bank channel (1.4 um on average, 9.0 um at most)
and, before the global route, 5,869 more there and 1,517 in the horizontal
channel's west half (1.9 um on average, 9.0 um at most); the legalizer
after it moved no cell over 2.9 um. The retune ended at setup +0.25 ps and
hold -25.2 ps on placement parasitics (run route-18: +0.01 and -24.4 ps).

Read at placement with ideal clocks at SS (``make -f flow/flow.mk
cluster-edges``), the spreading cost edge 5 16 ps of its margin::

    edges: edge 5, into the return registers: 99.5 ps    (run route-15: 115.4 ps)
    edges: edge 6, return registers to cret pins: 481.9 ps    (483.5 ps)
    edges: cpl_ready into the completion queue: 94.5 ps    (95.0 ps)

Tree database with the spreading of the global route step applied (a
diagnostic, 2 threads), density in 10 um bins: no bin of the bank channel
or of the horizontal channel's west half is among the densest any more;
the densest are the south band at x = 170 to 250 um and the strip east of
the banks at x = 380 to 390 um (70 to 80%), which held 1,400 of run
route-18's 15,555 violations after round 2.

Global route, 40 rounds (35 minutes at 12 threads): 234 and 93 gcells over
after rounds 10 and 20, and at the end::

    Layer   Max H / Max V / Total Overflow
    M2      1 / 0 /  4
    M4      1 / 0 /  9
    M5      0 / 1 /  1
    M6      1 / 0 /  9
    Total   3 / 1 / 23

The overflow after round 20 lies where run route-18's lay: the horizontal
channel's middle at the keep-out's west and east edges (x = 150 to 160 and
180 to 190 um) and at x = 110 um, and its east end at the west bank column
(x = 340 um, y = 200 to 230 um), where the channel's wires to the bank
channel cross the bank on M5 to M7. Before the repair setup read
-643.5 ps (run route-18: -524.0 ps), hold -175.0 ps, total negative setup
slack -67,659.6 ps. repair_design took 29 minutes (no legalization stop
this time), and left 382 endpoints short of setup, the worst -412.2 ps into
``u_wb_collector.low_entry[93]``. The timing repair then went back and
forth::

    Iter | Removed Buffers | Resized | Inserted |    WNS
       0 |               0 |       0 |        0 |  -412.2
      10 |               1 |       8 |        0 |  -463.5
      20 |               4 |      13 |        1 | -1351.5
      30 |               4 |      22 |        3 |  -562.8
      59 |               0 |       8 |        0 |  -299.2
      70 |               4 |      14 |        0 | -1267.2
    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (259, 680) usage=65533 limit=3300

Each time buffers were removed inside the open incremental route the worst
setup fell by about a nanosecond, and after the third such round the
router's own count of one edge's usage had run below zero (65,533 is -3 in
16 bits), which ended the step without a database. Commit ddd1fab runs the
global route step's timing repair without buffer removal
(``-skip_buffer_removal``); the other moves stay.

Narrowed revision with the channels spread
------------------------------------------

The narrowed revision of commit c4ee408 from its netlist (the base's scan
order changed with run route-19's tree) to its global route, 3 threads, in
a folder of its own. Its global placement spreads the bank channel as the
base's does (6,310 cells moved, 2.9 um on average, 13.0 um at most) before
its own relaxation of the gates in front of the completion queue and the
return registers; before its global route the bank channel's gates moved
21.0 um on average and 63.0 um at most, since the relaxation had drawn
them back to the registers. After the tree and the retune::

    worst slack max -39.18
    tns max -765.87
    worst slack min -31.29

(run route-17's narrowed trial: -72.45, -1,036.61, -13.24). The retuned
database read again with propagated clocks and placement parasitics
(2 threads) gives -169.5 ps at SS on a dispatcher clock gate's enable::

    u_dispatcher.ext_alloc[2]/CLK   1120.7  (clock)
    ...                             795 ps of gates
    _76438_/ENA (ICGx1)             1985.9
    _76438_/CLK                      777.8 + 1111.0  (clock)
    slack                           -169.5

the gate clocked 343 ps before the register that launches its enable, as
in run route-17's trial. Its global route was stopped by hand in round 20
to free the cores for the base's second global route.

Run route-20: the second global route, and what the spreading did to detailed routing
--------------------------------------------------------------------------------------

The top of commit ddd1fab at 6 threads from run route-19's tree
(``make -f flow/flow.mk cluster-grt``), with a diagnostic beside it at
8 threads: the same tree, the same spreading and global route, written
without the repair and routed in detail for three rounds with a report
after each (the diagnostic target's script with the global route in front of it;
the global route gave the same 23 edges over). The global route and
repair_design repeated run route-19's figures (repair_design 26 minutes);
the timing repair without buffer removal then converged without a swing::

    Iter | Resized | Inserted |    WNS
       0 |       0 |        0 |  -412.2
      50 |      42 |        5 |  -158.3
     100 |      85 |        7 |   -95.7
   final |     239 |      116 |   +0.15

and its hold repair began on 1,063 endpoints; it was still running when
this record was written.

Detailed routing of the unrepaired global route, against run route-18's
repaired one (the repair's 116 buffers and 239 resized cells are not in the
diagnostic's netlist)::

    round              0        1        2        3
    run route-18   41,994   17,872   15,555   12,331 at 80% of the round
    run route-13   31,978    7,386    5,401    1,096
    spread         35,783    9,828    8,319    2,050

By 10 um bin after round 1 the bank channel's column (x = 360 um) holds
3,530 violations (run route-18: 10,954), and the densest ten bins hold 48%
(77%)::

      (  110,   210)     826  M2 Lef58EolKeepOut 156, M4 Lef58EolKeepOut 147, M2 Short 107
      (  360,   230)     706  M2 Lef58EolKeepOut 186, M4 Lef58EolKeepOut 91, M3 Lef58EolKeepOut 67
      (  360,   190)     582  M2 Lef58EolKeepOut 177, M3 Lef58EolKeepOut 78, M4 Lef58EolKeepOut 49
      (  360,   200)     582  M2 Lef58EolKeepOut 147, M3 Lef58EolKeepOut 94, M2 Short 65
      (  360,   240)     401  M2 Lef58EolKeepOut 132, M3 Lef58EolKeepOut 55, M4 Lef58EolKeepOut 39
      (  130,   210)     375  M4 Lef58EolKeepOut 85, M2 Lef58EolKeepOut 48, M4 Short 24

After round 3 the bank channel's column holds 1,115 of the 2,050
(round 2: 3,680) and the horizontal channel's west end at x = 100 to 120 um
about 550; 85% of them lie in ten bins. (The diagnostic's
``-droute_end_iter 3`` ran rounds 0 to 3; run route-18's repeat, stopped
during its round 3, had been read as three rounds. The target
``cluster-drt-bins`` now takes the last round's number, DRT_LAST_ROUND.)

After round 1 the bank channel is better by two thirds and is still the densest place;
the horizontal channel's west half (x = 110 to 140 um, about 1,500) has
barely changed, since its registers, which the spreading before the route
holds, are most of its area; and the horizontal channel east of the
keep-out (x = 190 to 230 um, 1,400) now stands out. The violations are
still end-of-line keep-outs on M2 among the cells: 60% of a stretch is too
full for these gates' pins. Not yet tried: a lower bound in the bank
channel, and at placement a bound that leaves room for the cells that the
tree and the hold repair add later (the horizontal channel was under 60%
at placement, so its registers did not move before the tree was built on
them).

Run route-20's global route step ended at 06:48 with a database (stamped)::

    grt: after repair
    worst slack max 0.10
    worst slack min -11.83
    tns max 0.00
    grt: 13 gcells over capacity

(run route-18: -0.56 ps, -26.0 ps, 22 gcells). Its hold repair took 32
minutes in all and left -89.3 ps on ``u_wb2.entry0[114]/SI`` for most of
them before it was mended. The slew check after the repair lists the scan
enable and test mode trees: ``test_mode_repeater_3/A`` 536.9 ps,
``scan_en_branch_3_3/A`` 437.0 ps, four ``scan_en_leaf`` inputs about
374 ps and the ``u_wb0`` registers' scan enables up to 388 ps (limit
320 ps). Those trees are built by location and held from the repairs
(dont_touch), and the spreading before the global route had moved their
buffers along the channels; it now holds cells marked dont_touch (the
commit after this record; 5,849 rather than 5,965 cells of the bank
channel move on the same tree database). Detailed routing of this global
route (``make -f flow/flow.mk cluster-route``, 10 threads, commit 966703e,
the spreading as it was) was started at this record as a measurement with
the 13 gcells over, and keeps running after it.
