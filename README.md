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

<img src="doc/images/engine_routed.png" width="260" alt="spgemm_engine routed, run route-30"> <img src="doc/images/cluster_routed.png" width="300" alt="spgemm_cluster of run route-11, routing stopped with violations">

Left, the engine `spgemm_engine` as signed off, the layout of run route-30
from the flow's final report. Right, the top `spgemm_cluster` of run
route-11, layers M2 to M9 of its GDS (`flow/routed_picture.py`), whose
detailed routing was stopped after four rounds with 3,435 violations.

## Status

The engine's layout holds the current engine RTL. No finished layout holds
the current RTL of the top, which run route-31 is laying out. The RTL is
frozen, so a change needs a reason from a report, a review or a failing
test. The ECO stages are part of the flow and run on every layout.

| Level | Last finished layout | Sign-off | RTL in that layout |
|---|---|---|---|
| Engine `spgemm_engine` | run route-30, laid out from commit d6fa5e1 | `SIGNOFF PASS`, 28 checks, from commit d6fa5e1: setup +5.3 ps at SS, hold +11.1 ps at FF, 165.365 um square (27,345.6 um2) | engine RTL of commit 20af40c, the current engine RTL |
| Top `spgemm_cluster` | none finished: run route-31, placed from the flow of commit 5cbd913, ended its global route with 0 gcells over, but its repair stopped in the router, and the global route on the flow of commit 8302245 again ended with 0 gcells over, its repair and detailed routing running at this update; the last layout taken to GDS is that of run route-11, commit fb5b24c, with detailed routing stopped at 3,435 violations | not signed off (run route-11 ended in `SIGNOFF FAIL`) | run route-11: RTL of commit fb5b24c, without the mends listed below; run route-31: RTL of commit 5cbd913, the current RTL |
| Narrowed revision of the top | none | not signed off | |

No layout of the top has been routed to 0 violations. Run route-31 lays out
the current RTL, with the mends of cases 1 to 5, on the engine of run
route-30: its global route ended with 0 gcells over, and before its repair
setup read -72.1 ps and hold -10.2 ps (`runs/route-31.rst`). The repair then
stopped in the router, and the global route was started again on the flow of
commit 8302245, which again ended with 0 gcells over (setup -72.9 ps, hold
-10.8 ps before the repair). Its repair and detailed routing were running at
this update, so the run has no routed figures. Release 1.0 has not been
made. `runs/signoff.csv` holds the figures that the sign-off recorded for
each level (the engine's from run route-30, the top's from run route-11).

## Defects at the ports

Six cases reported at the ports are open. The mends of cases 1 to 5 are in
the RTL and pass the project's benches (the sign-off bench and `make unit`),
and run route-31 lays them out, but no signed-off layout holds them, so each stays open at the layout level.
Case 6 is mended in the engines and the collector only.

| Case | Defect | Rule | Mend | Bench | State |
|---|---|---|---|---|---|
| 1 | A B row of 2^24 entries or more lost its products, with status OK. | A B row too long for the task's 24-bit length goes as several entry tasks, in order (Specification, section Operation; Units and internal interfaces, section Task words). | 6634d6c | `dispatcher_brow_tb` in the dispatcher's unit bench, with B rows of 2^24 + 1 and 2^24 entries | mended in the RTL, open at the layout level |
| 2 | The span pass of a split long row read twice the row and reported `MALFORMED`. | The span pass reads the row's A entries once (Specification, section Long rows). | f726543 | the dispatcher's unit bench (`dispatcher_tb`), whose job of A's last row is long and split, with out-of-range words past it | mended in the RTL, open at the layout level |
| 3 | `NCOLS` 0 kept every column. | Entries of B at or above `NCOLS` are ignored, so at `NCOLS` 0 every range is empty (Interface manual, sections Register map and Memory formats). | f726543 | case `ncolszero` in bench run `r5_limits`; the jobs at `NCOLS` 0 of the dispatcher's unit bench | mended in the RTL, open at the layout level |
| 4 | A `presetn` during a commit that waits for a job could give the core the reset configuration. | The core keeps its previous copy, or holds the whole withdrawn configuration (Interface manual, section Resets). | 9cd2e4f | bench run `preset`, with `presetn` at each whole nanosecond from 17 to 1 ns before a completion; the `apb_regs` and dispatcher unit benches | mended in the RTL, open at the layout level |
| 5 | After a read error, a record with status OK held a partial sum. | Every record with status OK holds exactly the outputs of its slice, and a slice that lost an entry after its header was issued is written as an error record (Interface manual, section Status codes). | 8fa0dfd, and 451eb52 with b765769 | case `readerror` in bench run `r4_errors`; the marked slices of the collector's unit bench | mended in the RTL, open at the layout level |
| 6 | Throughput with A rows of one and two entries under the stated conditions was reported at 1,055 (one entry) and 1,306 (two entries) products per 1,000 cycles. | At least 1,800 products per 1,000 cycles under the stated conditions (Specification, section Throughput). | the engines (16.3 cycles a slice of a one-entry row, budget 17.8, laid out in run route-30) and the collector (3.9 cycles, budget 4.4) in the RTL; the dispatcher (about 7 cycles a row, budget 4.4) has none in the tree: a change that overlaps its stages across rows (run rtl-6) reached 1,717/1,082, 1,922/1,703 and 1,959/1,930, but hung on a split row (design review R52) and added about 650 failing endpoints at placement | `rate1_random` and `rate2_random` in `tests/throughput/run.sh` (1,125/732 and 1,693/1,360 at 1-/20-cycle reads), and `rate2_repeat` (1,750/1,402) | open |

## Targets and measured results

Each figure names its run (`runs/`, table `runs/runs.csv`) and commit.

| Target | Specification | Measured | From |
|---|---|---|---|
| Core clock, engine | 900 MHz (1.111 ns) at SS 0.63 V 100 C | `SIGNOFF PASS`: setup +5.3 ps at SS, hold +11.1 ps at FF (68 cells and 15 clock buffers to SLVT and one cell slower for hold by the ECO stage) | run route-30, signed off from commit d6fa5e1 |
| Core clock, top | setup and hold met at every corner on extracted parasitics | not measured on a routed layout of the current RTL; run route-31 read setup -74.7 ps and hold -20.8 ps after its retune on placement parasitics (the job port's inputs through three hold cells each), and setup -72.1 ps and hold -10.2 ps on its global route before the repair | run route-31, flow of commit 9bd7290 |
| Port skew | within 5% of the period (55.6 ps) | not measured on a routed layout of the current RTL; after the retune of run route-31 every port register lies within 30 ps of the clock's mean register arrival at both corners, on placement parasitics | run route-31, `make -f flow/flow.mk cluster-port-skew` |
| Throughput | at least 1,800 products per 1,000 cycles (B rows of at least eight entries, at least 2.5 products an output, no split rows, B resident) | met on the sustained workload (B rows of 8, A rows of 9 to 11) with 1,900, 1,892 and 1,881 at 1-, 10- and 20-cycle reads, on `rate3` to `rate7` with 1,872 to 1,980, and on `rate4_short` and `rate5_short` with 1,826 to 1,880; missed by `rate1_random` (1,125/732), `rate2_random` (1,693/1,360), `rate2_repeat` (1,750/1,402) and `rate3_short` at 20-cycle reads (1,845/1,706) at 1-/20-cycle reads | `tests/throughput/run.sh`, run rtl-5, commit 20af40c |
| B larger than the cache | reported | 323 products per 1,000 cycles; the bench's floor of 300 holds on the current RTL | bench run `bigb`, commit b97ef4b |
| Cells, engine | planned 58,000 placed (at most 63,800) | 61,979 in the final database (fill, tap and end cells aside), 56,877 at synthesis | run route-30, commit d6fa5e1 |
| Cells, top | planned 57,000 placed (at most 62,700) | 55,545 at synthesis of the current RTL, engines as black boxes; 66,124 placed on the tree database, with 4,888 hold buffers apart, a miss listed in `signoff/pending` | run route-31, `make targets` |
| Cells in all | planned 289,000 placed (at most 317,900) | 303,288, from the engine's final database four times and the top's tree database (hold buffers apart) | runs route-30 and route-31, `make targets` |
| Engine utilization | 54% at the floorplan (54 +- 0.5% in the target check) | 55.1% at the floorplan (IFP-0104) in the fixed outline, a miss listed in `signoff/pending` | run route-30 |
| SLVT share | at most 35% of cells | engine 15.5% in its final database, top 5.4% after its tree | runs route-30 and route-31, `make targets` |
| Die | at most 170,200 um2 at the top, 27,500 um2 an engine | engine 165.365 um square (27,345.6 um2), a fixed outline; top floorplan 428.436 x 392.58 um (168,193 um2) on that engine; the narrowed outline has not been drawn on it | run route-30 (engine); run route-27 (the top's pilot floorplan) |
| Macro orientation | R0, R180, MX, MY | all 50 upright | run route-15, `make targets` |
| Routing | engine M1 to M5, top M1 to M7 | engine: 0 violations after detailed routing (round 11), sign-off routing, drc and LVS pass; top: no layout routed to 0 violations; the global route of run route-31 ended with 0 gcells over | run route-30 (engine); run route-31 (top) |
| Static IR drop | engine at most 0.4%, top 1.6%, both at most 2% a rail | engine 0.320% on VDD, 0.317% on VSS; top and the sum of both levels not measured on any layout | run route-30 |
| Mutants | 26 of 30, 14 of 20 in control | top 27 of 30 and 19 of 20, engine 28 of 30 and 20 of 20 (Verification, section Mutants) | run mutants-7, commit 20af40c |
| Coverage | 90% of lines and branches | engine 99.60% of lines and 98.53% of branches; top 99.34% and 98.43% | engine: run route-30 sign-off, commit d6fa5e1; top: run mutants-6, commit 7aef5eb |

## Open

- **Top layout and sign-off.** No layout of the top has been routed to 0
  violations or signed off. Run route-31 of the current RTL ended its global
  route twice with 0 gcells over; the first repair stopped in the router,
  and the second repair and detailed routing were running at this update.
  The failing checks of run route-11 stand in `signoff/pending` (slack,
  clocks, electrical, routing, lvs, grid, ir, crossings, drc) until a sign-
  off of a new layout replaces them. Flat timing across both levels, the
  scan flush of all twelve chains, the seven-cycle hit path edge by edge
  (Specification, section Lookups) and the sum of both levels' IR drop per
  rail wait for that layout.
- **The job port's inputs.** They take three delay cells each from hold
  repair (setup -84.1 ps at SS after the retune of run route-31), because
  the 5% derates on about 600 ps of insertion at FF and 900 ps at SS cost
  about 60 ps of hold and 90 ps of setup against input delays that count
  from the clock's mean. The global route's repair and the ECO stage judge
  them on routed wires.
- **Top placed cells.** The top's tree database of run route-31 holds
  66,124 placed cells with 4,888 hold buffers apart, against at most
  62,700 (`signoff/pending`). Beside 51,584 cells of synthesis there are
  about 5,980 placement repair buffers, 3,430 buffers of the tree and its
  balance, and 1,288 dummy loads of the tree.
- **Narrowed revision.** It has not been laid out or signed off (Design
  review, rows N1 to N3). The pin comparison of both final layouts, the
  hand-off views and release 1.0 follow the base's sign-off.
- **Engine starting utilization.** The engine's netlist fills 55.1% of its
  core at the floorplan, against a start of 54%. The outline is held at
  165.365 um square, under the engine's die bound of 27,500 um2, which at
  54% this netlist would exceed (166.98 um square, 27,883 um2). The miss
  stands in `signoff/pending`, and the floorplan check prints it.
- **Throughput.** `tests/throughput/run.sh` fails on `rate1_random`,
  `rate2_random`, `rate2_repeat` and `rate3_short` at 20-cycle reads, which
  `signoff/pending` lists (Specification, section Throughput; Design
  review, rows R28 and R39). The dispatcher sets these rates: about 7
  cycles a row of its own against 4.4, and at 20-cycle reads its eight row
  records, each living through three reads in turn, set 10.6 cycles a row.
  Sixteen records add about 10,000 cells, beyond the top's cell limit
  (design review R32). A change that overlaps the dispatcher's stages
  across rows (run rtl-6, 2,616 cells more at synthesis) reached 1,717/1,082
  on `rate1_random`, 1,922/1,703 on `rate2_random` and 1,959/1,930 on
  `rate2_repeat`, but a split row's span could take the next row's
  extents and hang (design review R52), and at placement it added about
  650 failing endpoints, so it is not in the tree.
- **Job of no rows.** A job of no rows still reads its first row pointer,
  and an error on that read ends it `READ_ERROR` instead of OK (design
  review R51, bench run `random`).
- **Surviving mutants.** At the top, the room's upper half with bit 9 set
  on a borrow (control) needs a top-level case that fills a C area of more
  than 2^18 units; the collector's unit bench catches it. The other three
  top survivors change no output under any input, and the engine's two
  change no output of the top's bench (Verification, section Mutants).

## Tools

The project needs the machine's EDA set (OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, Python 3) and the sign-off tool **`signoff`**, which is the project's
sign-off: only its `SIGNOFF PASS` counts as signed off.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command, which CI runs: lock, design, bench, coverage, four-state and mutant checks of both levels and the unit benches, beside the engine's flow through global placement with the floorplan check, the top's netlist and the early sign-off of both levels (about 20 minutes). |
| `make four-state` | The four-state reset simulation of the top. |
| `make targets` | The targets that the sign-off does not measure, on the latest database of each level. |
| `make cases` | Regenerates the test cases from the reference model. |
| `make unit` | Runs the unit benches. |
| `bash tests/throughput/run.sh` | The sustained workload's rate at 1-, 10- and 20-cycle reads, and that of `rate3` to `rate7`, `rate1_random`, `rate2_random`, `rate2_repeat` and the short cases `rate3_short` to `rate5_short` at 1- and 20-cycle reads; fails on any rate below 1,800 (minutes; outside CI). |
| `make flow-place` | Synthesizes and places both levels, with timing, checks and pictures. |
| `make -f flow/flow.mk engine` | The engine from synthesis to GDS, its views, sign-off and scan flush. |
| `make -f flow/flow.mk cluster-flat-timing` | Flat timing of the top with its four engines. |
| `make -f flow/flow.mk engine-scan cluster-scan` | The scan flush of the engine's two chains and of the top's twelve, on the final netlists. |
| `make -f flow/flow.mk cluster-routed-picture` | The picture of the routed top from its GDS. |
| `make -f flow/flow.mk cluster-hold-cause` | Counts the hold misses of the top's tree database, without its hold buffers, by module (a diagnostic). |
| `make -f flow/flow.mk cluster-power-sources` | Writes the bump feed points of the top's mesh for sign-off from its grid. |
| `make -f flow/flow.mk cluster-edges` | The placed top's worst paths through the registers placed by rule (return registers and completion queue; a diagnostic). |
| `make -f flow/flow.mk cluster-port-skew` | The port registers' clock arrival on the tree database against their port's mean and against the clock's mean register arrival, at both corners (a diagnostic). |
| `make -f flow/flow.mk cluster-narrow-final-odb` | The narrowed revision from the base's synthesized netlist to GDS. |
| `make -f flow/flow.mk cluster-pin-compare` | Compares the pins of both final layouts edge by edge; fails on any difference. |
| `make -f flow/flow.mk views` | The hand-off views of the engine and both outlines of the top (not committed). |
| `make signoff` | The engine and both outlines of the top from RTL to GDS, ECO stages included, the sign-off of each, their scan flushes and flat timing, the pin comparison, the four-state simulation and the target checks (hours; outside CI). The flow runs on eight threads (`NUM_CORES`), the count at which the recorded layouts repeat. |

Build results go to `build/`. The documents in `doc/` are the
Specification, the Interface manual, Units and internal interfaces, the
Integration notes, Verification and the Design review. The run records are
in `runs/`.
