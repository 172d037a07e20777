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

![engine after placement](doc/images/engine_placed.png)

The design is **not signed off**. It has reached placement on the engine; the
top level's placement and every stage from the clock tree on are open (see
below).

## Targets and measured results

| Target | Specification | Measured | From |
|---|---|---|---|
| Core clock | 900 MHz (1.111 ns) at SS 0.63 V 100 C | engine placed: worst setup slack +0.023 ns with 35 ps uncertainty and 5% derate, ideal clocks | run place-2, commit d787bcb |
| Throughput | at least 1,800 products per 1,000 cycles (sustained workload) | 1,864 | bench run `workload`, commit b3af5b5 |
| B larger than the cache | reported | 329 products per 1,000 cycles | bench run `bigb`, commit b3af5b5 |
| Engine cells at synthesis | about 28,000 | 75,948 (flow mapping), 45,320 with clock gating | runs/synth-2.rst |
| Top cells at synthesis | about 17,000 | 64,603 (flow mapping, engines as black boxes) | runs/synth-2.rst |
| Engine utilization | 54% at the floorplan | 54.1% at the floorplan, 53.2% placed | run place-2 |
| SLVT share | at most 35% of cells | engine 18.5% placed | run place-2 |
| Placed cells in all | about 129,000 | open | |
| Routing layers | engine M1 to M5, top M1 to M7 | engine placement checked M2 to M5 | run place-2 |
| Static IR drop | 0.4% engine, 1.6% top | open | |
| Hold at FF | 8 ps uncertainty | open (clock tree not built) | |

## Status

Closed:
- RTL of every unit of the plan, one module per file, with unit benches.
- The reference model and generated test cases; the top-level testbench
  passes all ten runs on the RTL at both levels (`signoff run --only
  lock,design,bench`).
- Constraints of both levels in both modes; the engine's floorplan, power grid
  and placement.

Open:
- Top-level placement on the engine's abstract with the current RTL.
- Cell counts: both levels are above the plan (engine 1.6 to 2.7 times,
  top 2 to 3.8 times, depending on the mapping); the flow does not yet run
  Yosys's clock gating, which the area figures above with clock gating assume.
  The specification says why the design is larger than planned.
- Scan insertion, clock trees, routing, GDS and the full `signoff run` of both
  levels; the narrowed revision of the top.
- Mutants, coverage, gate-level simulation and the project's own checks that
  come with the full pass (scan shift, four-state simulation, flat timing).

## Tools

The project needs the machine's EDA set (OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, Python 3) and the sign-off tool **`signoff`**, which is the project's
sign-off: only its `SIGNOFF PASS` counts as signed off.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design and bench checks of both levels, the engine's flow through global placement with the floorplan check, and the early sign-off of both levels. CI runs it. |
| `make cases` | Regenerates the test cases from the reference model. |
| `make unit` | Runs the unit benches. |
| `make flow-place` | Synthesizes and places both levels, with timing, checks and pictures. |
| `make signoff` | The full sign-off of both levels (outside CI). |

Build results go to `build/`. Documents are in `doc/` (specification,
interface, units, integration notes, verification, design review), and the
run records in `runs/`.
