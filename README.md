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

The placed engine (left) and the top on the engine's abstract (right), both
from commit d787bcb. The design is **not signed off**: both levels have
reached placement, the top does not meet timing there, and every stage from
scan insertion and the clock tree on is open (see below).

## Targets and measured results

| Target | Specification | Measured | From |
|---|---|---|---|
| Core clock | 900 MHz (1.111 ns) at SS 0.63 V 100 C | engine placed: worst setup slack +0.023 ns with 35 ps uncertainty and 5% derate, ideal clocks | run place-2, commit d787bcb |
| Core clock, top | within 5% of the period at placement (-0.056 ns) | top placed on the engine's abstract: -0.300 ns, TNS -45.4 ns | run place-3, commit d787bcb |
| Throughput | at least 1,800 products per 1,000 cycles (sustained workload) | 1,864 | bench run `workload`, commit dc589a2 |
| B larger than the cache | reported | 323 products per 1,000 cycles | bench run `bigb`, commit dc589a2 |
| Engine cells at synthesis | about 28,000 | 75,948 (flow mapping), 45,320 with clock gating | runs/synth-2.rst |
| Top cells at synthesis | about 17,000 | 64,603 (flow mapping, engines as black boxes) | runs/synth-2.rst |
| Engine utilization | 54% at the floorplan | 54.1% at the floorplan, 53.2% placed | run place-2 |
| SLVT share | at most 35% of cells | engine 18.5%, top 5.8% placed | runs place-2, place-3 |
| Placed cells in all | about 129,000 | 356,830 (4 x 71,958 + 68,998), before the clock tree and hold buffers | runs place-2 and place-3 |
| Die | 365 x 324 um at the planned engine size | 454.4 x 403.9 um from the engine's abstract by the plan's formulas | run place-3 |
| Routing layers | engine M1 to M5, top M1 to M7 | placement checked M2 to M5 (engine) and M2 to M7 (top) | runs place-2, place-3 |
| Channels, keep-out | at most 12 um, 30 um at 0.4 W, 0.55 H | 11.96 and 11.97 um, crossing centred on the keep-out | run place-3 |
| Mutants | 26 of 30, 14 of 20 in control | top 26 of 30 and 18 of 20 (passes); engine 21 of 30 | runs/mutants-2.rst, commit dc589a2 |
| Static IR drop | 0.4% engine, 1.6% top | open | |
| Hold at FF | 8 ps uncertainty | open (clock tree not built) | |

## Status

Figures are from the commits and runs named in the table; the bench and
mutant figures are from commit dc589a2.

Closed:
- RTL of every unit of the plan, one module per file, with unit benches.
- The reference model and generated test cases; the top-level testbench
  passes all twelve runs on the RTL at both levels (`signoff run --only
  lock,design,bench`), and the top passes its mutant bars.
- Constraints of both levels in both modes; the early sign-off (`--early`)
  passes sdc, constrained and exceptions on both levels.
- The engine's floorplan, power grid and placement, with setup met at the
  slow corner after placement; `RUN_LEN` set to 8.

Open:
- Top timing at placement: -0.300 ns against the -0.056 ns bar. The worst
  paths (write-back buffers into the collector, the dispatcher's row walker,
  the core reset fan-out) were restructured in commit dc589a2, which has not
  been placed yet; the dispatcher's walk logic into the window macro still
  misses in a stand-alone estimate.
- The top's power grid leaves cells beside the east bank columns unconnected
  to VDD in run place-3.
- Cell counts: both levels are above the plan; the flow does not yet run
  Yosys's clock gating, and the top's flow netlist (64,603 cells) is above 1.5
  times its locked size. The specification says why the design is larger than
  planned, and the die grows with it.
- Mutants: the engine catches 21 of 30 against a bar of 26 and stands in
  `signoff/pending`; the top passes (26 of 30).
- A deadlock on split rows at slice limits of 16 and below, found by probes
  and listed with its reproductions in the verification document. The bench's
  runs at limits 1, 32 and 256 pass.
- Scan insertion, clock trees, routing, GDS and the full `signoff run` of both
  levels; the narrowed revision of the top; coverage, gate-level simulation
  and the project's own checks of the full pass (scan shift, four-state
  simulation, flat timing).

## Tools

The project needs the machine's EDA set (OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, Python 3) and the sign-off tool **`signoff`**, which is the project's
sign-off: only its `SIGNOFF PASS` counts as signed off.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command, which CI runs: lock, design, bench and mutant checks of both levels, beside the engine's flow through global placement with the floorplan check, the top's netlist and the early sign-off of both levels (about 30 minutes). |
| `make cases` | Regenerates the test cases from the reference model. |
| `make unit` | Runs the unit benches. |
| `make flow-place` | Synthesizes and places both levels, with timing, checks and pictures. |
| `make signoff` | The full sign-off of both levels (outside CI). |

Build results go to `build/`. Documents are in `doc/` (specification,
interface, units, integration notes, verification, design review), and the
run records in `runs/`.
