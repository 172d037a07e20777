# Sigiriya-SPGEMM

A four-engine FP64 sparse matrix multiply cluster (Gustavson's method) for the
ASAP7 kit at 900 MHz. Jobs arrive as descriptors on the east port; the
dispatcher reads A and B in CSR form over a 256-bit AXI4 port, bounds each row
by its product count, splits long rows and hands row slices to four identical
engines. Each engine multiplies with B rows from a shared 32 KB cache,
accumulates by column in a hash table and sorts the slice into column order;
the write-back collector writes C as a list of slices with one record each.
The engine `spgemm_engine` is hardened once and placed four times in the top
level `spgemm_cluster`.

<img src="doc/images/engine_routed.png" width="260" alt="engine after routing"> <img src="doc/images/cluster_routed.png" width="300" alt="top after routing">

The routed engine (left, run route-8; the picture is the flow's final report)
and the routed top (right, run route-11; M2 to M9 of its GDS,
`flow/routed_picture.py`). **The engine `spgemm_engine` is signed off:
`SIGNOFF PASS` on run route-8** (27 checks; setup +0.4 ps at SS, hold +8.9 ps
at FF). **The top `spgemm_cluster` is not: run route-11 took it to GDS and a
full sign-off, `SIGNOFF FAIL`** (19 checks pass; structure, crossings, grid,
routing, ir, drc, lvs, slack, clocks and electrical fail). Its detailed
routing was stopped after four rounds with 3,435 violations so that the
sign-off could run in this pass;
setup misses by 265 ps at SS and hold by 198 ps at FF, behind clock nets that
the global router detours through the channels, and one row beside the
keep-out has no supply rails. The failing checks and their figures are in
`signoff/pending` and in the status below. Run route-13 mends the rows, the
scan chain's end and the global route's clock detours (setup +0.18 ps and
hold +4.8 ps after the global route's repair); its detailed routing had not
ended when this status was written, so the sign-off figures are still those
of run route-11.

## Targets and measured results

| Target | Specification | Measured | From |
|---|---|---|---|
| Core clock, engine | 900 MHz (1.111 ns) at SS 0.63 V 100 C | sign-off: setup +0.4 ps, hold +8.9 ps at FF, `SIGNOFF PASS` (36 cells and 15 clock buffers to SLVT by the ECO stage from -19.5 ps) | run route-8, commit 168be79 |
| Core clock, top | within 5% of the period at placement (-0.056 ns) | sign-off of the routed top: setup -265 ps at SS (150 of 28,057 endpoints), hold -157 ps at SS, -182 ps at TT and -198 ps at FF (1,540 endpoints at FF), from `u_engine2/wb_data[57]` to `u_wb2.entry1[57]`, whose gated clock the global router detours; on placement parasitics after the tree setup +0.28 ps and hold +9.8 ps; at global route after the setup repair -251.4 ps once the changed nets were routed again (run route-11); with the resistance-aware global route, setup +0.18 ps and hold +4.8 ps after its repair (run route-13, not yet signed off) | runs route-10, route-11, route-13 |
| Throughput | at least 1,800 products per 1,000 cycles (sustained workload) | 1,863 | bench run `workload`, commit ce732d8 |
| B larger than the cache | reported | 323 products per 1,000 cycles | bench run `bigb`, commit b97ef4b |
| Engine cells at synthesis | about 28,000 | 55,892 (10,843 flops; register arrays mapped ahead of synthesis); placed 57,717 with 2,213 hold buffers apart (`make targets`) | runs rtl-1, route-8 |
| Top cells at synthesis | about 17,000 | 47,260 cells, 20,382 um2 (engines as black boxes) | run route-10 |
| Engine utilization | 54% at the floorplan | 54.1% at the floorplan (165.3 um core), 56.6% placed with scan flops | run route-2 |
| SLVT share | at most 35% of cells | engine 13.7% routed, top 5.3% after its tree (`make targets`) | runs route-8, route-13 |
| Placed cells in all | about 129,000 | 287,136 (4 x 57,717 routed engine + 56,268 top after its tree), with 13,396 hold buffers apart, 4,544 of them at the top (`make targets`) | runs route-8, route-13 |
| Die | 365 x 324 um at the planned engine size | 431.1 x 394.7 um, narrowed outline 396.6 um wide; the height is set by the top's macros (design review R21, R22) | run place-6 |
| Macro orientation | R0, R180, MX, MY | all 50 upright; top macros inside the narrowed outline | run place-6 |
| Routing | engine M1 to M5, top M1 to M7 | engine: 0 violations after 20 passes of detailed routing, 0 antenna violations, sign-off drc, routing and LVS pass; top: global route 0 edges over after 20 rounds, the clock on M4 to M7; detailed routing stopped after 4 rounds with 3,435 violations (the flow's own, run beside it, reached 1 violation in round 29 and was stopped in round 42 without a database); sign-off LVS finds 257 shorts and the VDD row below; run route-13: global route 0 edges over, resistance-aware, detailed routing at 81 violations after 11 rounds | runs route-8, route-11, route-13 |
| Channels, keep-out | at most 12 um, 30 um at 0.4 W, 0.55 H | 11.94 um both, crossing centred on the keep-out | run place-6 |
| Mutants | 26 of 30, 14 of 20 in control | engine 26 of 30 and 20 of 20 (run route-8); top 26 of 30 and 19 of 20 on the RTL of the overflow-report change | run route-8, `signoff run --only mutants` on commit ce732d8's RTL |
| Coverage | 90% of lines and branches | engine 99.6% of lines, 98.4% of branches (run route-8); top 99.4% and 98.5% | run route-8; `signoff run`, commit ce732d8 |
| Static IR drop | 0.4% engine, 1.6% top | engine 0.264% (VSS), 0.299% (VDD); top not measured: the sign-off's ir check stopped on a bump feed point that lay on no VSS strap (the feed points, `signoff/spgemm_cluster.power.toml`, were written for an earlier die and are now written again) and on VDD, which is not in one piece | runs route-8, route-11 |
| Hold at FF | 8 ps uncertainty | engine: +8.9 ps at sign-off; top: -198 ps at sign-off, 1,540 endpoints | runs route-8, route-11 |

## Status

Figures name their runs in `runs/` (table `runs/runs.csv`); this status is
that of the commit that carries it. The sign-off figures in
`runs/signoff.csv` are written by `signoff run --record` (the engine's by run
route-8, the top's by run route-11).

**RTL freeze: commit 28ec28e; one change since, commit ce732d8.** The new
case `ovftree` (rows whose every slice overflows) hung 14 of its 24 runs: the
collector's queue of four overflow reports filled while the dispatcher held a
fifth and issued its half to an engine whose output waited on an overflow
header. Slices of a split row now leave only while fewer than four are in
flight, and a report is taken alone when the queue's four reports are all
that is in flight (Specification, section Overflow reports; design review
R24 to R27). Only the dispatcher, the collector and the top's wiring
changed; the engine's RTL is that of the freeze. Later RTL changes need a
reason from a report, a review or a failing test. The engine's 34 unread
inputs are bits that the formats hold at zero (listed in
`signoff/spgemm_engine.toml`), and the gate-level runs needed a change of the
bench only (verification document, section Gate-level runs).

Closed:
- RTL of every unit, one module per file, with unit benches; `RUN_LEN` 8.
- The reference model and generated test cases; the top-level testbench
  passes all twelve runs on the RTL at both levels (the `wstall` run now ends
  with an overflow-tree step), `ovftree` passes 24 of 24, both levels pass
  their mutant bars, and coverage is at least 99.4% of lines and 98.4% of
  branches on both levels.
- Both levels placed at full size with clock gating, scan chains (two in the
  engine, twelve at the top) and setup within 5% of the period at the slow
  corner; every macro upright, the top's macros inside the narrowed outline.
- **Engine signed off (run route-8): `SIGNOFF PASS`, 27 checks**, rebuilt
  from synthesis with own M5 straps over the SRAMs, balancing chains of
  BUFx4 one row apart, leaf clusters of at most 30 um, global routing by the
  project's own step with a repair on the route's parasitics (`flow/grt.tcl`,
  `flow/grt_repair.tcl`), detailed routing with no violation after 20
  passes, an ECO stage of threshold-voltage swaps with the clock swaps first
  (`flow/vt_swap.tcl`), fill, GDS and timing views written one corner a
  session. Clock slew (58.5 ps against 60 ps at TT) and the rtl check, which
  failed on run route-5, pass.
- The top's clock tree as one tree for its 188 clock gates and its
  registers, the engines' clock chains started inside it and timed at the
  fast corner, hold repaired once after that (run cts-8).
- The top's global route without overflow (runs route-6, route-7 and
  route-10): the flow's own step stopped on its empty reroute after power
  recovery (GRT-0116) without writing a database, and the project's step
  takes forty rounds; the clock now routes on M4 to M7.
- The engines' clock pins at the top within 8 ps of their due time at the
  fast corner (run route-10), once a chain whose first stage alone made it
  late is tapped again earlier.
- The four-state reset simulation (`make four-state`) and the target check
  (`make targets`), each seen to fail on a bad input.
- **The top through detailed routing, fill, GDS and a full sign-off (run
  route-11)**, from the tree database of run route-10, with setup repaired at
  global route and hold left open (`GRT_REPAIR_HOLD = 0`). Its lock, design,
  size, bench, placement, coverage, equiv, parasitics, corners, constrained,
  exceptions, sdc, gatesim, power, macros, rtl, mutants, levels and goals
  checks pass; the rtl check, pending while the top had no final layout,
  passes on this one.
- Hold repair with the kit's delay cells (`HOLD_CELLS`, run route-12): the
  top's tree step takes 5,538 hold cells where it took 12,962 `BUFx2`, and
  1,163 of them in the channel between the north and south engines where it
  took 3,294; a diagnostic counts the tree database's hold misses by module
  (`make -f flow/flow.mk cluster-hold-cause`).

- The top's flow mended after run route-11 (run route-13, commits 513f762
  and e8512c9): rows are cut one row past the keep-out, so that every row
  has both rails; chain 11 ends on `u_apb_regs.u_sync_done.q`, not on a
  synchronizer's first stage; the APB clock is delayed to the core clock's
  mean register arrival (17 buffers, 771.3 against 777.1 ps at SS), for the
  configuration image that the scan shift mode times from `pclk` into `clk`;
  the engines are clocked 40 ps later; and the global route is
  resistance-aware, which keeps the clock nets on their short routes: before
  its repair setup -90 ps and hold -21.6 ps where the plain route of the same
  tree database read -731 ps and -273 ps, and after it setup +0.18 ps and hold
  +4.8 ps, 0 gcells over (`runs/route-13.rst`). Its detailed routing went
  from 31,978 violations to 81 in eleven rounds and 75 minutes (run route-11:
  425), then stalled in its twelfth, a guide-tile round; a copy capped after
  round 11 was started beside it. The copy wrote its database with 81
  violations; on its extracted parasitics setup reads -37.2 ps and hold
  -23.5 ps (route-11's routed database: -265 ps and -198 ps). The ECO stage
  for the routed top (`flow/eco_repair.tcl`: slew, capacitance and hold
  repaired on extracted parasitics, the touched nets routed again) put 43
  slew buffers and 262 hold cells into that database and was routing the
  999 touched nets when this status was written; the flow's target does not
  call it yet. The GDS and sign-off of run route-13 follow.
  The global route's repair now takes a second round for slew
  (`GRT_REPAIR_ROUNDS`, top only), which left one pin of 35 over the limit
  on this run's database.

Open:
- **Top sign-off (run route-11, `SIGNOFF FAIL`)**; each failing check stands
  in `signoff/pending` with its figure:
  - slack: setup -265 ps at SS (150 endpoints, from `u_wb0.read_hot[1]` to
    `u_wb_collector.low_entry[102]`), hold -198 ps at FF (1,540 endpoints),
    worst from the engines' outputs into the write-back buffers, and -355 ps
    at SS in scan shift mode, from the APB registers on `pclk` into the
    dispatcher on `clk`;
  - clocks: 146.8 ps of clock slew at TT on three write-back pins (at most
    60), and port skew 62.5 ps against 55.6 ps at the descriptor port;
  - electrical: 277 pins over the slew limit at SS, the worst on the clock
    net that feeds the write-back buffers' gates (0.52 ns);
  - routing, drc and LVS: detailed routing was stopped after four rounds
    (3,435 violations), which leaves 257 shorts and 12 failing rules of the
    deck;
  - grid: one row of 33 cells in the vertical channel at y = 231.39 um,
    just north of the keep-out, has no supply rails (the flow's final report
    stopped there too, PSM-0069);
  - ir: not measured (a stale bump feed point, and VDD not in one piece);
  - crossings: the top's scan chain 11 ends on the first stage of the done
    event's synchronizer, which then feeds `scan_out[11]`; the scan stitch
    has to end that chain elsewhere.
  The structure check, which failed on 20 constant outputs and 63 unread
  inputs not yet listed, passes once they are listed with their reasons from
  the interface document, and the crossings check, which failed on 307
  crossings not yet described, keeps only the scan chain's fault once the
  synchronizers, the configuration image and the resets are described
  (`signoff/spgemm_cluster.toml`; `signoff run --only structure` and
  `--only crossings` on the layout of run route-11).
- Top, the cause behind slack, clocks and electrical on run route-11: the
  global router detoured nets through the congested channels, clock nets
  among them (the write-back buffers' gated clocks up to 197 ps later at the
  fast corner than placement's estimate), and the repair's new nets detoured
  again. The resistance-aware global route of run route-13 keeps the clock
  nets on their short routes (above); whether detailed routing keeps them
  there is read on that run's layout. After its repair, 35 pins stay over
  the slew limit at global route, 30 of them scan enable pins of the
  write-back buffers' flops (up to 456 ps).
- The flow's own detailed routing of the same database, run beside the
  stopped one, went on to 1 violation after 42 rounds, and was then stopped
  in its 43rd: its remaining rounds, about ten minutes each up to the 64th,
  would not have ended in this pass. No database of it was written.
- Flat timing of run route-11 (`scripts/flat_timing.sh`): setup -265 ps at
  the slow corner and hold -152 ps at the fast one in functional mode; in
  scan shift mode hold -136 ps with 1,028 of its 2,887 failing endpoints
  inside the engines, not yet looked into. The scan flush of all twelve
  chains passes on the final netlists, and fails the chain whose input is
  held low in the broken copy.
- The seven-cycle hit path (specification, section Lookups) at the slow
  corner, flat timing of run route-11, one edge at a time: edge 1, from the
  engine's lookup register across the die to the crossbar's input register,
  misses by 45.6 ps; edges 2 to 7 hold 112 ps and more, the return edges
  (design review R6) 220 ps and more.
- Cell counts: both levels are about twice the plan (55,892 and 47,260 at
  synthesis against 28,000 and 17,000); the specification says why. The
  target check fails on the totals (`signoff/pending`).
- The narrowed revision of the top, which follows the base's closure.

## Tools

The project needs the machine's EDA set (OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, Python 3) and the sign-off tool **`signoff`**, which is the project's
sign-off: only its `SIGNOFF PASS` counts as signed off.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command, which CI runs: lock, design, bench, coverage, four-state and mutant checks of both levels, beside the engine's flow through global placement with the floorplan check, the top's netlist and the early sign-off of both levels (about 20 minutes). |
| `make four-state` | The four-state reset simulation of the top. |
| `make targets` | The targets that the sign-off does not measure, on the latest database of each level. |
| `make cases` | Regenerates the test cases from the reference model. |
| `make unit` | Runs the unit benches. |
| `make flow-place` | Synthesizes and places both levels, with timing, checks and pictures. |
| `make -f flow/flow.mk engine` | The engine from synthesis to GDS, its views, sign-off and scan flush. |
| `make -f flow/flow.mk cluster-flat-timing` | Flat timing of the top with its four engines. |
| `make -f flow/flow.mk engine-scan cluster-scan` | The scan flush of the engine's two chains and of the top's twelve, on the final netlists. |
| `make -f flow/flow.mk cluster-routed-picture` | The picture of the routed top from its GDS. |
| `make -f flow/flow.mk cluster-hold-cause` | Counts the hold misses of the top's tree database, without its hold buffers, by module (a diagnostic). |
| `make -f flow/flow.mk cluster-power-sources` | Writes the bump feed points of the top's mesh for sign-off from its grid. |
| `make signoff` | Both levels from RTL to GDS, ECO stages included, their full sign-off, the scan flushes, flat timing, the four-state simulation and the target check (hours; outside CI). |

Build results go to `build/`. Documents are in `doc/` (specification,
interface, units, integration notes, verification, design review), and the
run records in `runs/`.
