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

<img src="doc/images/engine_routed.png" width="260" alt="engine after routing"> <img src="doc/images/cluster_placed.png" width="300" alt="top after placement">

The routed engine (left, run route-5; the picture is the flow's final report)
and the placed top (right, run place-6). The design is **not signed off**. The
engine was rebuilt from its placed netlist (run route-5) with its own M5
straps over the SRAMs, balancing chains of BUFx4 one row apart, and a repair
on the global route's parasitics. Its full `signoff run` now passes slack,
electrical and ir, which failed on run route-4; clock slew misses the limit
by under 1 ps at 3 pins, and the RTL-to-netlist check fails with the default
seed and passes with another (both in `signoff/pending`). An RTL change after
the freeze (commit ce732d8) removed a deadlock of overflow reports on split
rows, found by a new case. The top's global route reaches 0 edges over, but
its timing on the route's parasitics is far from met, so its detailed
routing, GDS and sign-off are open (runs route-6 and route-7).

## Targets and measured results

| Target | Specification | Measured | From |
|---|---|---|---|
| Core clock, engine | 900 MHz (1.111 ns) at SS 0.63 V 100 C | sign-off: setup +7.9 ps, hold +8.6 ps at FF (44 cells to SLVT by the ECO stage from -9.3 ps); -34.0 ps on run route-4 | run route-5, commit 8812ace |
| Core clock, top | within 5% of the period at placement (-0.056 ns) | placed: +8.8 ps (run route-7); after the tree and the engine retune: setup +0.01 ps, hold +9.7 ps on placement parasitics, but on the global route's parasitics setup -749.7 ps and hold -273.3 ps before the repair at global route (run route-6: -304.6 and -85.1 ps, repaired to +0.18 ps setup and -53.5 ps hold when stopped) | runs route-6, route-7 |
| Throughput | at least 1,800 products per 1,000 cycles (sustained workload) | 1,863 | bench run `workload`, commit ce732d8 |
| B larger than the cache | reported | 323 products per 1,000 cycles | bench run `bigb`, commit b97ef4b |
| Engine cells at synthesis | about 28,000 | 55,892 (10,843 flops; register arrays mapped ahead of synthesis); routed: 60,257 without fill and taps | runs rtl-1, route-5 |
| Top cells at synthesis | about 17,000 | 47,731 (engines as black boxes) | run route-7 |
| Engine utilization | 54% at the floorplan | 54.1% at the floorplan (165.3 um core), 56.6% placed with scan flops | run route-2 |
| SLVT share | at most 35% of cells | engine 16.0%, top 6.3% placed | runs route-2, place-6 |
| Placed cells in all | about 129,000 | 286,306 (4 x 57,622 routed engine + 55,818 top after its tree), with 18,999 hold buffers apart (`make targets`) | runs route-3, cts-7 |
| Die | 365 x 324 um at the planned engine size | 431.1 x 394.7 um, narrowed outline 396.6 um wide; the height is set by the top's macros (design review R21, R22) | run place-6 |
| Macro orientation | R0, R180, MX, MY | all 50 upright; top macros inside the narrowed outline | run place-6 |
| Routing | engine M1 to M5, top M1 to M7 | engine: 0 violations after 9 passes of detailed routing, 0 antenna violations, sign-off drc, routing and LVS pass; top: global route 0 edges over after 22 and 25 rounds (runs route-6, route-7), detailed routing not started | runs route-5, route-6, route-7 |
| Channels, keep-out | at most 12 um, 30 um at 0.4 W, 0.55 H | 11.94 um both, crossing centred on the keep-out | run place-6 |
| Mutants | 26 of 30, 14 of 20 in control | engine 26 of 30 and 20 of 20 (run route-5); top 26 of 30 and 19 of 20 on the RTL of the overflow-report change | run route-5, `signoff run --only mutants` on commit ce732d8's RTL |
| Coverage | 90% of lines and branches | engine 99.6% of lines, 98.4% of branches (run route-5); top 99.4% and 98.5% | `signoff run`, commit ce732d8 |
| Static IR drop | 0.4% engine, 1.6% top | engine 0.274% (VSS), 0.304% (VDD), was 0.548% and 0.490% on run route-4; top open, its bump feed points are in `signoff/spgemm_cluster.power.toml` | run route-5 |
| Hold at FF | 8 ps uncertainty | engine: +8.6 ps at sign-off; top: open | run route-5 |

## Status

Figures name their runs in `runs/` (table `runs/runs.csv`); this status is
that of the commit that carries it. The engine's sign-off figures in
`runs/signoff.csv` are written by `signoff run --record` (run route-5).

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
- Engine to GDS (run route-5), from the placed netlist of run route-4: own M5
  straps over the SRAMs, balancing chains of BUFx4 one row apart, global
  routing by the project's own step with a repair on the route's parasitics
  (`flow/grt.tcl`, `flow/grt_repair.tcl`), detailed routing with no violation
  after nine passes, an ECO stage of threshold-voltage swaps (`flow/vt_swap.tcl`),
  fill, GDS and timing views written one corner a session. Slack, electrical
  and ir, which failed on run route-4, pass.
- The top's clock tree as one tree for its 188 clock gates and its
  registers, the engines' clock chains started inside it and timed at the
  fast corner, hold repaired once after that (run cts-8).
- The top's global route without overflow (runs route-6 and route-7): the
  flow's own step stopped on its empty reroute after power recovery
  (GRT-0116) without writing a database, and the project's step takes forty
  rounds.
- The four-state reset simulation (`make four-state`) and the target check
  (`make targets`), each seen to fail on a bad input.

Open:
- Engine (`signoff/pending`, run route-5): clock slew at the typical corner
  is 60.95 ps against 60 ps at 3 sorter clock pins behind one leaf of the
  tree, after the ECO stage's swap of that leaf to SLVT; the fix goes in
  before routing. The RTL-to-netlist check fails with its default seed (1,016
  of 10,791 registers without a proved partner, behind registers that
  synthesis merged in the hash accumulator) and passes with `--seed 7`; the
  project's own logic comparison against the layout of run route-4, which the
  check passes, finds no difference at any of 11,874 endpoints
  (`make -f flow/flow.mk engine-compare`).
- Top: timing on the global route's parasitics is far from met (run route-7:
  setup -749.7 ps, hold -273.3 ps, 910 pins over the slew limit before the
  repair), because placement's wire model misses the detours around the
  engines and the keep-out; the repair at global route fixes setup quickly
  but hold repair on the engines' outputs into the write-back buffers is slow
  (run route-6), since those registers sit on a late branch of the tree.
  Detailed routing, the ECO stage, GDS, the full sign-off, flat timing and
  the scan flush of the final netlists wait for it.
- The top's rtl check waits for its layout (`signoff/pending`).
- Cell counts: both levels are about twice the plan (55,892 and 47,731 at
  synthesis against 28,000 and 17,000); the specification says why. The
  target check fails on the totals (`signoff/pending`).
- The narrowed revision of the top.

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
| `make -f flow/flow.mk cluster-power-sources` | Writes the bump feed points of the top's mesh for sign-off from its grid. |
| `make signoff` | Both levels from RTL to GDS, ECO stages included, their full sign-off, the scan flushes, flat timing, the four-state simulation and the target check (hours; outside CI). |

Build results go to `build/`. Documents are in `doc/` (specification,
interface, units, integration notes, verification, design review), and the
run records in `runs/`.
