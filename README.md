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

The routed engine (left, run route-4; the picture is the flow's final report)
and the placed top (right, run place-6). The design is **not signed off**. The
engine was rebuilt from synthesis (run route-4) with the register arrays
mapped ahead of synthesis, one clock tree for its clock gates and registers,
and its SRAM clock buffers on the grid's straps. Its full `signoff run`
passes 24 checks, rtl among them; ir, slack and electrical fail and stand in
`signoff/pending` with their figures. The top's clock tree was reworked (run
cts-8) and its global route still overflows at the channels' crossing, so its
routing, GDS and sign-off are open; the top's databases still read the views
of the engine of run route-3.

## Targets and measured results

| Target | Specification | Measured | From |
|---|---|---|---|
| Core clock, engine | 900 MHz (1.111 ns) at SS 0.63 V 100 C | sign-off: setup -34.0 ps at 5 of 22,508 endpoints (a clock gate's enable in the hash accumulator; 128 cells swapped to SLVT by the ECO stage from -74.9 ps); hold met | run route-4, commit b85da14 |
| Core clock, top | within 5% of the period at placement (-0.056 ns) | placed: +2.7 ps on the engine's clock-tree abstract (run place-6); after the one-tree clock tree on the views of run route-3: setup +0.85 ps, hold -54.5 ps at an APB scan path, TNS -1.18 ns (placement parasitics) | run cts-8 |
| Throughput | at least 1,800 products per 1,000 cycles (sustained workload) | 1,863 | bench run `workload`, commit 28ec28e |
| B larger than the cache | reported | 323 products per 1,000 cycles | bench run `bigb`, commit b97ef4b |
| Engine cells at synthesis | about 28,000 | 55,892 (10,843 flops; register arrays mapped ahead of synthesis); routed: 60,330 without fill and taps | runs rtl-1, route-4 |
| Top cells at synthesis | about 17,000 | 48,348 (engines as black boxes) | run place-6 |
| Engine utilization | 54% at the floorplan | 54.1% at the floorplan (165.3 um core), 56.6% placed with scan flops | run route-2 |
| SLVT share | at most 35% of cells | engine 16.0%, top 6.3% placed | runs route-2, place-6 |
| Placed cells in all | about 129,000 | 286,306 (4 x 57,622 routed engine + 55,818 top after its tree), with 18,999 hold buffers apart (`make targets`) | runs route-3, cts-7 |
| Die | 365 x 324 um at the planned engine size | 431.1 x 394.7 um, narrowed outline 396.6 um wide; the height is set by the top's macros (design review R21, R22) | run place-6 |
| Macro orientation | R0, R180, MX, MY | all 50 upright; top macros inside the narrowed outline | run place-6 |
| Routing | engine M1 to M5, top M1 to M7 | engine: 0 violations after 5 passes of detailed routing, 0 antenna violations, sign-off drc, routing and LVS pass; top: global route overflows at the channels' crossing, 95 edges after twenty rounds with no reserve on M6 and M7 (2,087 in run cts-7) | runs route-4, cts-8 |
| Channels, keep-out | at most 12 um, 30 um at 0.4 W, 0.55 H | 11.94 um both, crossing centred on the keep-out | run place-6 |
| Mutants | 26 of 30, 14 of 20 in control | engine 26 of 30 and 20 of 20; top 26 of 30 and 19 of 20 | runs/mutants-5.rst |
| Coverage | 90% of lines and branches | engine 99.6% of lines, 98.6% of branches; top 99.4% and 98.6% (RTL of commit 28ec28e) | `signoff run --only coverage`, commit b6ea2b5 |
| Static IR drop | 0.4% engine, 1.6% top | engine 0.548% (VSS, at an SRAM of the hash accumulator), 0.490% (VDD); top open, its bump feed points are in `signoff/spgemm_cluster.power.toml` | run route-4 |
| Hold at FF | 8 ps uncertainty | engine: met at sign-off (+6.9 ps); top: open | run route-4 |

## Status

Figures name their runs in `runs/` (table `runs/runs.csv`); this status is
that of the commit that carries it. The engine's sign-off figures in
`runs/signoff.csv` are written by `signoff run --record` (run route-4).

**RTL freeze: commit 28ec28e.** The RTL is unchanged since then. The
sign-off's RTL-to-netlist check, which failed on the engine of run route-3,
called for a change of the synthesis script and not of the RTL (run rtl-1),
and passes on the rebuilt engine (run route-4). Later RTL changes need a
reason from a report, a review or a failing test. The engine's 34 unread
inputs are bits that the formats hold at zero (listed in
`signoff/spgemm_engine.toml`), and the gate-level runs needed a change of the
bench only (verification document, section Gate-level runs).

Closed:
- RTL of every unit, one module per file, with unit benches; `RUN_LEN` 8.
- The reference model and generated test cases; the top-level testbench
  passes all twelve runs on the RTL at both levels, both levels pass their
  mutant bars, and coverage is 99.6% and
  98.6% (engine), 99.4% and 98.6% (top) of lines and branches.
- Both levels placed at full size with clock gating, scan chains (two in the
  engine, twelve at the top) and setup within 5% of the period at the slow
  corner; every macro upright, the top's macros inside the narrowed outline.
- Engine to GDS, rebuilt from synthesis (run route-4): register arrays mapped
  to flip-flops ahead of synthesis, one clock tree for clock gates and
  registers balanced after legalization (`flow/clock_balance.tcl`), SRAM clock
  buffers on the M5 straps, detailed routing with no violation after five
  passes, an ECO stage of threshold-voltage swaps (`flow/vt_swap.tcl`), fill,
  GDS and timing views written one corner a session. Its full `signoff run`
  passes lock, design, size, structure, placement, crossings, grid, lvs,
  equiv, rtl, bench, gatesim, coverage, mutants, parasitics, corners, power,
  routing, macros, drc, clocks, sdc, constrained and exceptions.
- The engine's scan flush on the final netlist of run route-4: both chains
  (5,402 and 5,403 flops) pass, and the broken copy fails.
- The top's clock tree as one tree for its 188 clock gates and its registers,
  the engines' clock chains started inside it and timed at the fast corner,
  hold repaired once after that (run cts-8): 10,596 hold buffers against
  15,095.
- The four-state reset simulation (`make four-state`) and the target check
  (`make targets`), each seen to fail on a bad input.

Open:
- Engine sign-off misses (`signoff/pending`, run route-4): setup -34.0 ps at
  a clock gate's enable in the hash accumulator (5 endpoints), the slew limit
  of 0.32 ns at 35 pins at SS (worst 0.51 ns), and static drop of 0.548%
  against 0.4% at an SRAM of the hash accumulator. The resizer cannot run on
  the routed database here (it crashed in the global router's callback), so
  these need changes before routing and another engine build.
- Top: global and detailed routing, the ECO stage, GDS, the full sign-off,
  flat timing and the scan flush of the final netlists. Its global route
  overflows at the channels' crossing, where M6 is the only layer that runs
  east-west over the engines: with no reserve on M6 and M7, 95 edges after
  twenty rounds on the one-tree database (2,087 in run cts-7). Keeping the
  channels clear of logic made it far worse (run cts-8). The top's databases
  still read the views of the engine of run route-3 and the netlist of the
  earlier synthesis script; the next pass places it again on the engine of
  run route-4, whose outline is 165.8 um against 166.4 um.
- The top's rtl check waits for its rebuilt layout (`signoff/pending`).
- Cell counts: both levels are about twice the plan (55,892 and 48,348 at
  synthesis against 28,000 and 17,000); the specification says why. The
  target check fails on the totals (`signoff/pending`).
- The split-row fix bounds overflow reports in flight by a queue of four and
  is not proven; the verification document gives the case.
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
