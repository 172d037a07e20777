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

The routed engine (left; the flow's final report of run route-22) and the
routed top (right, run route-11, the last top routed in full; M2 to M9 of its
GDS, `flow/routed_picture.py`).

**The RTL changed at commits bd41390 to 84b46d3** to mend six defects at the
ports (`runs/rtl-2.rst`), at commit aee3bf8 (`runs/rtl-3.rst`), and **at
commits 8fa0dfd to 7716469** (`runs/rtl-4.rst`) for two more: a slice that
lost products to a read error is now written as an error record, and the
throughput goal is now met with A rows of three to five entries. The
dispatcher keeps eight row records in registers, counts rows in a pipeline
and reads extents and values ahead across rows, and the engine's home
slots are split by slice parity. `tests/throughput/run.sh` reads 1,875,
1,867 and 1,856 products per 1,000 cycles on the sustained workload at 1-,
10- and 20-cycle reads (goal 1,800), and 1,823 to 1,931 on one job of
1,000 rows with A rows of three to five entries. Timed over four jobs of
42 rows, the same short rows still miss the goal (1,655 to 1,836), where
the engines' first and last cycles weigh a tenth of the window.

**The engine `spgemm_engine` was signed off on the RTL before the home-slot
change: `SIGNOFF PASS`, 29 checks** (run route-22's layout, commit 8345d86,
rebuilt on this machine and signed off from commit 8fa0dfd: setup +5.4 ps
at SS, hold +2.3 ps at FF, 165.451 um square, 27,374 um2). The home-slot
change (commit 63ec580) needs a new layout of the engine, and that layout
is not clean: run route-26's detailed routing stands at 22 violations at
one macro corner from round 12 on, and an ECO route of the nets there
leaves hundreds that do not fall (`runs/route-26.rst`).

**The top `spgemm_cluster` is not signed off.** Its last sign-off, run
route-11, ended in `SIGNOFF FAIL`, and no layout of the top has yet been
routed to 0 violations (runs route-13 to route-20, `runs/route-19.rst`).
Run route-24 (commit 8fa0dfd, on the rebuilt engine of run route-22) laid
out the top with the horizontal channel spread to 60% before the global
route: the global route's overflow fell from 293 to 82 to 38 gcells over
after rounds 10, 20 and 30 (run route-22 at 55%: 941, 30 and 143) and 0
at its end, and after its repair setup read +0.22 ps and hold +8.79 ps on
the global route's parasitics; its detailed routing was running at this
status (`runs/route-24.rst`). The top's layout on the current RTL waits for
the engine's new layout. A pilot of it on the engine's tree views (run
route-26) ended its global route with 53 gcells over, and before the repair
its registers were clocked up to 1,134 ps at SS against the engines' clock
pins at 377 ps (setup -828.8 ps).
The narrowed revision has not been signed off, and release 1.0 has not been
made.

## Targets and measured results

Each figure names its run (`runs/`, table `runs/runs.csv`) and commit.

| Target | Specification | Measured | From |
|---|---|---|---|
| Core clock, engine | 900 MHz (1.111 ns) at SS 0.63 V 100 C | `SIGNOFF PASS`: setup +5.4 ps at SS, hold +2.3 ps at FF (20 cells and 12 clock buffers to SLVT by the ECO stage) | run route-22, layout of commit 8345d86, sign-off from commits 3337e42 and a6bc8f2, and from 8fa0dfd on the layout rebuilt on this machine |
| Core clock, top | setup and hold met at every corner on extracted parasitics | last sign-off (run route-11, commit fb5b24c): setup -265 ps at SS, hold -198 ps at FF (1,540 endpoints); run route-13 on extracted parasitics of a routed database capped at round 11: setup -37.2 ps, hold -23.5 ps (commit e8512c9); run route-15 after its tree: setup +0.01 ps, hold -24.4 ps on placement parasitics; run route-18 after its global route's repair: setup -0.56 ps, hold -26.0 ps on the global route's parasitics (commit 7755d3c); route-20: setup +0.10 ps, hold -11.8 ps (commit ddd1fab); route-23 after its retune: setup +0.67 ps, hold -25.2 ps on placement parasitics (commit c0d60b1); route-24 after its global route's repair: setup +0.22 ps, hold +8.79 ps on the global route's parasitics (commit 8fa0dfd) | runs route-11, route-13, route-15, route-18, route-20, route-23, route-24 |
| Port skew | within 5% of the period (55.6 ps) | run route-15's tree, placement parasitics: worst port register 22.1 ps off its port's mean at SS (AXI), 20.9 ps at FF (job); route-11's routed top read 62.5 ps | runs route-11, route-15 (commit e5354d6) |
| Throughput | at least 1,800 products per 1,000 cycles (B rows of at least eight entries, at least 2.5 products an output, no split rows, B resident) | sustained workload (B rows of 8, A rows of 9 to 11) 1,875, 1,867 and 1,856 at 1-, 10- and 20-cycle reads; one job of 1,000 rows with A rows of 3, 4 and 5 entries 1,823/1,813, 1,916/1,908, 1,931/1,924 (1-/20-cycle reads); A rows of 6 and 7 entries 1,863/1,834 and 1,873/1,848; missed over four jobs of 42 rows with A rows of 3 to 5 entries: 1,710/1,655, 1,811/1,767, 1,836/1,799, and with A rows of 2 entries over B rows that repeat each column (`rate2_repeat`): 1,444/1,399 | run rtl-4 (commit 7716469), run mutants-6 (commit f5821be), `tests/throughput/run.sh` (listed in `signoff/pending`) |
| B larger than the cache | reported | 323 products per 1,000 cycles | bench run `bigb`, commit b97ef4b |
| Cells, engine | planned 58,000 placed (at most 63,800); the plan's first estimate was about 28,000 | 57,717 placed, 2,213 hold buffers apart; 55,892 at synthesis (10,843 flops); run route-21: 55,958 at synthesis | runs route-15, route-21, `make targets` |
| Cells, top | planned 57,000 placed (at most 62,700); first estimate about 17,000 | 57,140 placed after the tree, 3,770 hold cells apart; 47,260 at synthesis; run route-23 (the dispatcher's extent read-ahead): 50,410 at synthesis; run route-24 (the read-error marks): 50,779; the dispatcher of commit 7716469 adds about 1,550 cells alone (not yet synthesized at the top) | runs route-15, route-23, route-24, run rtl-4, `make targets` |
| Cells in all | planned 289,000 placed (at most 317,900); first estimate about 129,000 | 288,008 placed, 12,622 hold cells apart | run route-15, `make targets` |
| Engine utilization | 54% at the floorplan (54 +- 0.5% in the target check) | 54.4% (the floorplan's setting since commit 43023c1; 165.451 um square die) | run route-22 |
| SLVT share | at most 35% of cells | engine 13.7% routed, top 5.3% after its tree | run route-15, `make targets` |
| Die | at most 170,200 um2 at the top, 27,500 um2 an engine | engine 165.451 um square (27,374 um2, sign-off goal passed); top floorplan 428.652 x 392.85 um (168,396 um2) on the 165.451 um engine, narrowed 394.308 x 392.85 um | run route-22 |
| Macro orientation | R0, R180, MX, MY | all 50 upright | run route-15, `make targets` |
| Routing | engine M1 to M5, top M1 to M7 | engine: 0 violations after nine rounds, sign-off routing, drc and LVS pass (run route-22); top: route-11 stopped at 3,435 violations; route-13 reached 81 after 11 rounds; route-18 15,555 after round 2 (commit 7755d3c); the channels spread, 2,050 after round 3 on the unrepaired global route (route-20 diagnostic, commit ddd1fab); engine of the current RTL: 22 after round 12 (run route-26, commit 4c5a9df), 407 after its ECO route (commit 82dbbce) | runs route-15, route-11, route-13, route-18, route-20, route-26 |
| Static IR drop | engine at most 0.4%, top 1.6%, both at most 2% a rail | engine 0.293% VDD, 0.365% VSS; top not measured since run route-11 | run route-22; run route-11 |
| Mutants | 26 of 30, 14 of 20 in control | top 27 of 30 and 20 of 20 (survivors: a tag bit that a clear writes, `last_close` in a sorter, the lookahead's `recent_next` reset, each shown to change no output); engine 27 of 30 and 20 of 20 (survivors: `bfetch` `travel1`, a hash bank's value macro enable, the sorter's `mo_header`, none of which changes an output of the top's bench) | run mutants-6, commit 7aef5eb |
| Coverage | 90% of lines and branches | engine 99.6% of lines, 98.4% of branches (commit bd5d02a); top 99.3% and 98.4% (commit 7aef5eb) | `make ci`, commit bd5d02a; run mutants-6 |

## Status

This status is that of the commit that carries it. The sign-off figures in
`runs/signoff.csv` are written by `signoff run --record` (the engine's by run
route-22's sign-off from commit a6bc8f2; the top's by run route-11).

**RTL freeze: commit 28ec28e; changed since by commit ce732d8** (overflow
reports of split rows; design review R24 to R27) **and by commits bd41390,
f726543, 9cd2e4f, 6634d6c and 84b46d3** (six defects at the ports, each with
a case that failed on the earlier RTL, `runs/rtl-2.rst`; design review R28
to R30); commit 130f8fd only restores the slice limit register's name,
which the constraints of the configuration crossing name. Commit aee3bf8
changes the dispatcher's extent read-ahead for the failing
throughput workloads (`runs/rtl-3.rst`). Commits 8fa0dfd, b765769,
26bbf49, 63ec580 and 7716469 write a slice that lost products to a read
error as an error record and meet the goal with short A rows
(`runs/rtl-4.rst`; design review R31 to R39). Later RTL changes need a reason
from a report, a review or a failing test. No ECO script or patch of an earlier layout is left over: the
ECO stages are part of the flow and run on every layout.

Closed:
- RTL of every unit with unit benches; the reference model and generated
  cases; the top-level testbench passes all twelve runs at both levels
  (commit 94928b0), and the engine's sign-off of run route-22 passes its
  mutant bars (26 of 30, 20 of 20) and coverage (99.6% of lines, 98.4% of
  branches). The top's mutants and coverage, `ovftree` and the four-state
  check run in `make ci` on every landing.
- Six defects at the ports (`runs/rtl-2.rst`): the overflow report now
  counts a column waiting to re-probe, `NCOLS` 0 gives one record of count
  0, B rows of 2^24 entries or more give all their products, the span pass
  of a split row reads only the row, the dispatcher's issue stream meets
  the throughput goal on the sustained workload with B rows of eight
  entries (1,835 since run rtl-3), and a
  `presetn` while a commit waits can no longer give the core a mixed or
  reset configuration. Each has a case in the benches that failed on the
  earlier RTL.
- Two defects at the ports (`runs/rtl-4.rst`): a slice that lost an entry
  to a dispatcher read error after its header went out is written as an
  error record (bench phase `readerror`, which failed on commit a827e02),
  and the throughput with A rows of three to five entries reaches the goal
  on one job of 1,000 rows (1,319/1,138 on the RTL of 26a50fd for three
  entries, 1,823/1,813 now). The read-ahead's hazards from the design
  review (R33 to R35) have bench phases (`readahead`). A second review of
  the changed RTL showed a long row's slice written OK after a failed
  column read on its slice pass (R40); such a slice is now marked failed,
  and the bench gives zero data with an error response. The `markdepth`
  phase of `wstall` fills every engine's mark queue to 12 or 13 of its 13
  places.
- The mutants that survived at commit bd5d02a (run mutants-6): the
  `release` phase of `r1_setconflict` and the `read_turns` phase of
  `r8_split` catch the engine's `release_pending` and the AXI master's
  `prefer_fill` mutants, and the other six are argued in Verification,
  section Mutants. The Interface manual states the read arbitration that
  `read_turns` checks.
- The documents' corrections and missing rules (Specification, Long rows;
  Integration notes, port budgets; Interface manual, memory formats,
  register map, access rules, commit, resets, status codes; Units document,
  write-back beats and cache answers).
- Engine: `SIGNOFF PASS` on run route-22 (the mended RTL at 54.4%
  utilization, 28 checks), with the scan flush of both chains; the earlier
  pass of run route-15 (commit e5354d6) was on the RTL before the mends.
- Cell counts: the specification's section Size gives the planned size from
  the measured synthesis (58,000 an engine, 57,000 at the top, 289,000 in
  all); the first estimate (28,000, 17,000, 129,000) stands beside it above.
  The target check passes on every cell count (run route-15).
- Flat timing in scan shift mode (run flat-1): the script released the clock
  gates after reading the SPEF, which dropped all parasitics; once fixed, no
  hold miss is left inside the engines (route-11 read 1,028, up to -36.2 ps).
- Rows with both rails next to the keep-out, scan chain 11 ending on no
  synchronizer's first stage, the APB clock delayed to the core clock's mean
  register arrival, the resistance-aware global route (run route-13).
- The port registers on leaves of their own, and scan enable and test mode
  as buffer trees built by location and sized to 100 ps of slew at SS (run
  route-15; `flow/cluster/port_leaves.tcl`, `flow/cluster/scan_tree.tcl`).
- Stages are redone by their inputs' content (`flow/stamps.py`); a failed
  step leaves the stages before it stamped.
- The top's global route step runs through its repair and writes its
  database: the resizer's own legalization error inside repair_design
  (DPL-0036) is caught, the cell legalized over a wider range and the
  repair run on (run route-18, `flow/cluster/grt_repair.tcl`).
- The narrowed revision's tree target no longer skips the retune on a fresh
  tree (commit 0917284).
- The narrowed revision's scripts (`CLUSTER_REVISION=narrow`,
  `flow/narrow.mk`, `signoff/spgemm_cluster_narrow.toml`), its design review
  (rows N1 to N5), the pin comparison (`scripts/pin_compare.py`, seen
  failing on a moved pin), the hand-off views (`make -f flow/flow.mk views`)
  and the integration notes (`doc/integration.rst`).

Open:
- **The engine's new layout** (commit 63ec580, the home slots split by
  slice parity). Detailed routing of run route-26 stands at 22 violations
  from round 12 on, all within 1.5 um of the top right corner of the hash
  key macro of bank 3 (run route-25 of the same RTL: 10 from about round
  35). Detailed routing now stops after round 13 and the ECO stage routes
  the nets there again (`flow/drc_eco.tcl`), but that route stops on scan
  enable pins of unchanged flops without an access point (DRT-1231) and,
  once past them, stands at 407 violations; cut wider, at 3,473
  (`runs/route-26.rst`). The step fails the flow while violations remain.
  The corner's placement has to change. The engine's views and sign-off,
  and the top's layout on the current RTL, wait for it.
- **The top's clock at the global route.** A pilot of the current top on
  the engine's tree views (run route-26) read setup -828.8 ps and hold
  -210.7 ps before the global route's repair, with its registers clocked
  up to 1,134 ps at SS against the engines' pins at 377 ps, and the route
  ended with 53 gcells over in the horizontal channel and its crossing
  (route-24: 0, and -122.9 ps). Whether the clock nets were detoured by the
  overflow or their layers are slower than the tree step's M5 estimate is
  not yet known. The hold cells on the job port's inputs of run route-24
  did not come back in the pilot (every port register within 30 ps of the
  clock's mean at both corners).
- Mutants that survive (listed under Targets): the three of the top change
  no output under any input, and the engine's three change no output of
  the top's bench (Verification, section Mutants).
- **Throughput under the stated conditions.** Met on the sustained
  workload and on one job of 1,000 rows with A rows of three to seven
  entries, missed when the same short rows are timed over four jobs of 42
  rows (1,655 to 1,836; `tests/throughput/run.sh`, failing, in
  `signoff/pending`; run rtl-4; design review R28). A rows of two entries
  over B rows that hold each of four columns twice meet the stated
  conditions and miss too (`rate2_repeat`, 1,444 and 1,399; design review
  R39); A rows of one entry over B rows of at most three columns have no
  case.
- The top's layout: run route-22's global route did not converge (143
  gcells over after round 30); run route-23's results were lost with its
  machine; run route-24 (commit 8fa0dfd, the channel spread to 60% before
  the global route) ended its global route with no overflow and its repair
  at setup +0.22 ps and hold +8.79 ps, and its detailed routing read 34,748
  violations after round 0 and was running at this status. The top on the
  current RTL waits for the engine's new layout.
- **Top sign-off.** The failing checks of run route-11 stand in
  `signoff/pending` with their figures (slack, clocks, electrical, routing,
  lvs, grid, ir, crossings, drc). Run route-13 mended the grid rows and the
  crossing, and read setup -37.2 ps and hold -23.5 ps on extracted
  parasitics of its capped route; its ECO and sign-off were lost with the
  machine. Run route-15's global route ended with congestion (36 gcells over
  after 40 rounds, 24 edges over) and clock nets detoured through the
  horizontal channel (setup -609.5 ps, hold -198.5 ps before the repair); the
  repair then stopped on EST-0005 (`runs/route-15.rst`). **Run route-18**
  (commit 7755d3c, 12 threads) ended its global route step with a
  database: after the repair setup -0.56 ps, hold -26.0 ps, 22 gcells over
  capacity. Its detailed routing, started with that overflow as a
  measurement, stalled at 15,555 violations after round 2 (12,331 at 80% of
  round 3; `runs/route-17.rst`, `runs/route-19.rst`).
- Where detailed routing sticks (run route-18, `make -f flow/flow.mk
  cluster-drt-bins`, `scripts/drc_bins.py`): 82% of round 2's violations in
  ten 10 um bins, the bank channel at y = 200 to 250 um (10,300: the 512
  return registers placed there by rule at the height where global
  placement had drawn them, the middle of the bank stack, with the
  multiplexers of all eight banks) and the horizontal channel at x = 110 to
  150 um (3,100: the west write-back registers and hold cells), at 80 to 85%
  of the free area; end-of-line keep-outs and shorts on M2 to M4 among the
  cells, not overflow. Commit 0906b44 spreads both channels' cells along the
  channel to 60% of each 1 um stretch after global placement and again
  before the global route (`flow/cluster/spread.tcl`); at placement this
  cost edge 5 16 ps of margin (+99.5 ps). Since commit 9976d93 the bound is
  45% after global placement and 55% before the global route; run
  route-22's global route with it did not converge in the horizontal
  channel, which is spread to 60% before the global route since commit
  c0d60b1. Detailed
  routing of the spread global route (run route-20's diagnostic, without
  the repair): 35,783, 9,828, 8,319 and 2,050 violations after rounds 0 to 3
  (run route-18: 41,994, 17,872, 15,555, about 12,000); after round 1 the
  bank channel's column 3,530 (10,954), after round 3 1,115,
  the horizontal channel's west half about 1,500 (barely changed: its
  registers, held by the spreading before the route, are most of its area)
  and its stretch east of the keep-out about 1,400. Still end-of-line
  keep-outs on M2 among the cells in the bank channel: better, not cured.
- The global route still ends with 23 edges over (M2 4, M4 9, M5 1, M6 9;
  run route-19), on the horizontal channel's middle at the keep-out's west
  and east edges, where the keep-out closes M1 to M3 across the channel,
  and at the channel's east end, where its wires cross the west bank column
  on M5 to M7.
- The global route step's repair: run route-19's stopped in the router
  (GRT-0228, an edge's usage count run below zero) after buffer removals
  inside the incremental route had taken the worst setup from -412 ps to
  -1,351 ps; commit ddd1fab repairs without buffer removal. Run
  route-20 (commit ddd1fab): after the repair setup +0.10 ps, hold
  -11.8 ps, 13 gcells over; its detailed routing (cluster-route, started
  as a measurement with that overflow) was running at this status.
- Electrical: on run route-20 the scan enable and test mode trees' pins read
  up to 537 ps of slew (limit 320 ps) after the spreading had moved their
  held buffers; the spreading holds dont_touch cells since, not yet run.
- Detailed routing of the top to 0 violations inside the flow's target: the
  flow caps the route at round 11 and finishes with the ECO stage's route,
  which has not yet ended on a top.
- The seven-cycle hit path at SS edge by edge on the routed top (run
  route-11: edge 1 missed by 45.6 ps), and the delayed APB clock's cure of
  the scan-shift hold into the dispatcher, wait for the top's sign-off.
- The sum of the two levels' IR drop per rail (target check), unmeasured
  without a top sign-off; the channel's narrow M8 pair has not been through
  an IR analysis.
- The narrowed revision: the gates in front of the completion queue and the
  return registers now follow those registers at placement
  (`flow/cluster_narrow/global_place.tcl`): cpl_ready -7.7 ps, edge 5
  -51.5 ps at ideal clocks (run route-15: -101.4 and -87.1). After its tree
  and retune, with the channels spread (run route-19's narrowed trial,
  commit c4ee408), setup reads -39.2 ps and hold -31.3 ps (run route-17's:
  -72.45 and -13.2); read again with placement parasitics the worst is
  -169.5 ps on a dispatcher clock gate's enable, the gate clocked 343 ps
  before the register that launches the enable (`runs/route-19.rst`).
- The narrowed revision's layout and sign-off, the pin comparison on both
  final layouts, the hand-off views and release 1.0 follow the base's
  sign-off.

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
| `bash tests/throughput/run.sh` | The sustained workload's rate at 1-, 10- and 20-cycle reads and the workloads with A rows of three to seven entries at 1- and 20-cycle reads; fails on any rate below 1,800 (minutes; outside CI). |
| `make flow-place` | Synthesizes and places both levels, with timing, checks and pictures. |
| `make -f flow/flow.mk engine` | The engine from synthesis to GDS, its views, sign-off and scan flush. |
| `make -f flow/flow.mk cluster-flat-timing` | Flat timing of the top with its four engines. |
| `make -f flow/flow.mk engine-scan cluster-scan` | The scan flush of the engine's two chains and of the top's twelve, on the final netlists. |
| `make -f flow/flow.mk cluster-routed-picture` | The picture of the routed top from its GDS. |
| `make -f flow/flow.mk cluster-hold-cause` | Counts the hold misses of the top's tree database, without its hold buffers, by module (a diagnostic). |
| `make -f flow/flow.mk cluster-power-sources` | Writes the bump feed points of the top's mesh for sign-off from its grid. |
| `make -f flow/flow.mk cluster-edges` | The placed top's worst paths through the registers placed by rule (return registers and completion queue; a diagnostic). |
| `make -f flow/flow.mk cluster-port-skew` | The port registers' clock arrival against their port's mean on the tree database (a diagnostic). |
| `make -f flow/flow.mk cluster-narrow-final-odb` | The narrowed revision from the base's synthesized netlist to GDS. |
| `make -f flow/flow.mk cluster-pin-compare` | Compares the pins of both final layouts edge by edge; fails on any difference. |
| `make -f flow/flow.mk views` | The hand-off views of the engine and both outlines of the top (not committed). |
| `make signoff` | The engine and both outlines of the top from RTL to GDS, ECO stages included, the sign-off of each, their scan flushes and flat timing, the pin comparison, the four-state simulation and the target checks (hours; outside CI). |

Build results go to `build/`. Documents are in `doc/` (specification,
interface, units, integration notes, verification, design review), and the
run records in `runs/`.
