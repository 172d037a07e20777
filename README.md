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

<img src="doc/images/engine_placed.png" width="260" alt="engine after placement"> <img src="doc/images/cluster_placed.png" width="300" alt="top after placement">

The placed engine (left, run route-1) and the top on an engine abstract
(right, run place-5). The design is **not signed off**: both levels are
placed with scan chains and meet the placement timing bar, the engine has a
clock tree, and routing, GDS and the full `signoff run` of either level are
open (see below).

## Targets and measured results

| Target | Specification | Measured | From |
|---|---|---|---|
| Core clock, engine | 900 MHz (1.111 ns) at SS 0.63 V 100 C; within 5% at placement | placed: +0.032 ns with ideal clocks; after the clock tree: +0.0002 ns, hold +0.0097 ns (placement parasitics) | run route-1, scripts of commit 9957461, engine RTL of commit 86c4d58 |
| Core clock, top | within 5% of the period at placement (-0.056 ns) | -0.0147 ns, TNS -0.088 ns, on the abstract of run place-2 | run place-5, commit b97ef4b |
| Throughput | at least 1,800 products per 1,000 cycles (sustained workload) | 1,863 | bench run `workload`, commit b97ef4b |
| B larger than the cache | reported | 323 products per 1,000 cycles | bench run `bigb`, commit b97ef4b |
| Engine cells at synthesis | about 28,000 | 57,300 (clock gating in synthesis, 10,854 flops, 158 clock gates) | run route-1 |
| Top cells at synthesis | about 17,000 | 48,265 (engines as black boxes) | run place-5 |
| Engine utilization | 54% at the floorplan | 54.0% at the floorplan (165.5 um core), 56.5% placed with scan flops | run route-1 |
| SLVT share | at most 35% of cells | engine 18.5%, top 6.0% placed | runs route-1, place-5 |
| Placed cells in all | about 129,000 | 273,321 (4 x 55,286 + 52,177), before the top's clock tree and hold buffers | runs route-1, place-5 |
| Die | 365 x 324 um at the planned engine size | 454.4 x 403.9 um on the abstract of run place-2; the engine of run route-1 is 166.6 um square, which gives a smaller die | run place-5 |
| Macro orientation | R0, R180, MX, MY | all 50 upright; top macros inside the narrowed outline (x at most 418.0 um) | run place-5 |
| Routing | engine M1 to M5, top M1 to M7 | engine global route: 128 edges of overflow; no detailed route yet | run route-1 |
| Channels, keep-out | at most 12 um, 30 um at 0.4 W, 0.55 H | 11.95 and 11.94 um, crossing centred on the keep-out | run place-5 |
| Mutants | 26 of 30, 14 of 20 in control | top 26 of 30 and 18 of 20 (passes, commit b97ef4b); engine 25 of 30 | runs/mutants-4.rst |
| Coverage | 90% of lines and branches | 98.3% of lines, 96.5% of branches (`--only coverage`, RTL of commit 76073f9) | `signoff run --only coverage` |
| Static IR drop | 0.4% engine, 1.6% top | open | |
| Hold at FF | 8 ps uncertainty | open (no routed level) | |

## Status

Closed:
- RTL of every unit, one module per file, with unit benches; `RUN_LEN` 8.
- The reference model and generated test cases; the top-level testbench
  passes all twelve runs on the RTL at both levels (`signoff run --only
  lock,design,bench`), including the cases of the second review of the plan
  (fill window, a stale fill across a clear, C allocation across jobs, a
  300-entry row, the copy after `rst_n`), and the top passes its mutant bars.
- The split-row deadlock at small slice limits, the configuration copy after
  `rst_n` alone (a committed image on the APB side), and the lookup that
  walked on past its range after a miss.
- Both levels placed at full size with clock gating, scan chains (two in the
  engine, twelve at the top) and setup within 5% of the period at the slow
  corner; every macro upright, the top's macros inside the narrowed outline,
  the top's grid connected to every cell.
- The four-state reset simulation (`make four-state`) and the target check
  (`make targets`), each seen to fail on a bad input.

Open:
- Engine routing: global routing converged to 128 edges of overflow after the
  macro channels were cleared of logic, and the flow's reroute after repair
  did not finish in 33 minutes. Detailed routing, fill, GDS, the routed
  timing views and the engine's full `signoff run` have not run.
- The top's clock tree stopped in legalization (DPL-0036), and its routing,
  power mesh, GDS and full sign-off have not run. The top has not yet been
  placed on the engine's clock-gated abstract.
- The engine RTL changed after run route-1 (the lookup stop and the removal of
  `eng_busy`), so the engine flow must run again from synthesis.
- Cell counts: both levels are about twice the plan (57,300 and 48,265 at
  synthesis against 28,000 and 17,000); the specification says why. The target
  check fails on the totals.
- Engine mutants: 25 of 30 against a bar of 26 (`signoff/pending`); the five
  survivors are explained in runs/mutants-4.rst.
- The split-row fix bounds overflow reports in flight by a queue of four and
  is not proven; the verification document gives the case.
- Flat timing (`make -f flow/flow.mk cluster-flat-timing`) and the scan flush
  (`tests/scan/run.sh`) are written and were seen to work on placed and
  clock-tree netlists; they wait for the final netlists.
- The narrowed revision of the top.

## Tools

The project needs the machine's EDA set (OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, Python 3) and the sign-off tool **`signoff`**, which is the project's
sign-off: only its `SIGNOFF PASS` counts as signed off.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command, which CI runs: lock, design, bench, four-state and mutant checks of both levels, beside the engine's flow through global placement with the floorplan check, the top's netlist and the early sign-off of both levels (about 30 minutes). |
| `make four-state` | The four-state reset simulation of the top. |
| `make targets` | The targets that the sign-off does not measure, on the latest database of each level. |
| `make cases` | Regenerates the test cases from the reference model. |
| `make unit` | Runs the unit benches. |
| `make flow-place` | Synthesizes and places both levels, with timing, checks and pictures. |
| `make -f flow/flow.mk engine` | The engine from synthesis to GDS, its views, sign-off and scan flush. |
| `make -f flow/flow.mk cluster-flat-timing` | Flat timing of the top with its four engines. |
| `make signoff` | The full sign-off of both levels (outside CI). |

Build results go to `build/`. Documents are in `doc/` (specification,
interface, units, integration notes, verification, design review), and the
run records in `runs/`.
