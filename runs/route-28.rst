Run route-28: the engine of the throughput change, laid out and failed
========================================================================

The engine RTL of commit 20af40c (the engines' and collector's throughput
change), laid out by ``make -f flow/flow.mk engine-route`` at 8 threads on
the flow of commit bd4991b with two changes, then ``engine-final`` and
``engine-signoff``.

- The outline is fixed at 165.365 um square (``DIE_AREA``, ``CORE_AREA``).
  Sized at 54.4% utilization, as before, this netlist gave 27,678 um2,
  over the engine's bound of 27,500 um2. The netlist now fills 55.1% of the
  core at the floorplan (IFP-0104), which misses the starting utilization
  of 54%. That miss stands in ``signoff/pending``.
- ``NUM_CORES`` defaults to 8, the count at which the recorded figures were
  made, so that ``make signoff`` repeats this layout.

After the tree setup read +21.2 ps and hold +14.6 ps. The global route had
no overflow (590,923 um), and setup went from -102.1 ps to +6.1 ps in its
repair. Detailed routing reached 0 violations in round 7::

  round     0       1      2      3    4   5  6  7
  route-28  26,704  5,045  4,166  468  83  9  9  0

The ECO stage's threshold-voltage step stopped twice in the timer
(``Path::prevArc`` assertion, then signal 11 in ``PathExpanded::expand``).
It read the paths of a round after swapping cells for earlier ones, and in
the hold rounds it read the worst setup slack between finding the paths and
reading them, which frees them. Each round now reads all its paths first,
and the hold round reads setup before it searches. Run again alone on the
same routed database::

  vt swap: after, 55 cells to SLVT, 20 clock buffers to SLVT, 29 slower for hold
  worst slack max 5.2
  worst slack min 10.0

Sign-off::

  FAIL  clocks   fail slew/func/TT: 65.009 ps (at most 60), u_sorter/a_fifo[271]$_DFFE_PP_/CLK; 12 of 11157 pins over
  FAIL  ir       fail drop/VDD: 1.1956 % (at most 0.4), 8.37 mV at u_hash_accum/u_add/s1_small[14]$_DFF_P_ (8.451, 57.51)
  FAIL  record   fail cell_area_um2: 9325.5, recorded as 9106.8 (within 182)
  SIGNOFF FAIL spgemm_engine (not signed off): 26 passed; failed: ir, clocks, record

Setup (+5.2 ps at SS) and hold (+10.0 ps at FF) passed. The record's
figures are those of the RTL before the change.

IR drop. All 29 cells under 0.6972 V lie on one VDD rail, y = 57.51 um, from
the west edge to x = 20 um, the top rail of the last full row under the west
run buffer (``u_sorter/u_run0``, from y = 58.56 um). The SRAM grid's halo of
1 um removes the core grid's M5 straps from y = 57.56 um, 0.05 um above that
rail, so the straps ended at the rail below (56.99 um) and this rail reached
the grid only east of the macro, 18 um away. Run route-27 had the same rail,
with less current on it. The SRAM grid's halo is now 0.5 um above and below a
macro; on the next floorplan the straps reach 57.53 um and the rail has its
vias.

Clock slew. The 12 pins belong to three leaf nets of the sorter's gated
``a_fifo`` clock, each a BUFx12 (already SLVT after the ECO stage) driving
ten registers that span 94 to 104 um along the west edge of the east run
buffer. The tree builder's H-tree for that gate covers 26 x 140 um and
reported no leaf buffers; its level-3 buffers were moved out of the macro to
its corner, so each leaf serves registers along the whole macro edge. After
the tree, leaves whose registers spread over 30 um are now split, with a
buffer for each group of at most 20 um (``flow/clock_split.tcl``), ahead of
the balance step.
