Run route-30: the engine of the current RTL signed off
========================================================

The engine RTL of commit 20af40c, laid out by ``make -f flow/flow.mk
engine-route`` at 8 threads from commit d6fa5e1 (the tree of run route-29,
with the split leaves' nets named ``clock_split_N_net``), then
``engine-final``, ``engine-views``, ``engine-scan`` and ``signoff run
signoff/spgemm_engine.toml -j 8 --record``.

The tree, the global route, detailed routing and the ECO stage gave the
figures of run route-29 again: setup +18.7 ps and hold +14.5 ps after the
tree, +12.0 ps and +15.0 ps after the global route (no overflow), 0
violations in round 11, and +5.3 ps and +11.1 ps after the ECO stage
(68 cells and 15 clock buffers to SLVT, one cell slower for hold).

Sign-off::

  PASS  clocks       10 of 10 items passed
  PASS  ir           2 of 2 items passed
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS spgemm_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run route-28
     - Run route-30
   * - Setup, SS
     - +5.2 ps
     - +5.3 ps
   * - Hold, FF
     - +10.0 ps
     - +11.1 ps
   * - Clock slew, TT (at most 60 ps)
     - 65.0 ps, 12 pins over
     - passes
   * - Static IR drop (at most 0.4%)
     - 1.196% VDD
     - 0.320% VDD (``u_fp64_mul/pass_carry[22]``), 0.317% VSS
   * - Cell area
     - 9,325.5 um2
     - 9,380.1 um2
   * - Cells in the final database, fill, tap and end cells aside
     -
     - 61,979
   * - Mutants
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20

The outline is 165.365 um square (27,345.6 um2) and the netlist fills 55.1%
of the core at the floorplan, against the starting utilization of 54%
(listed in ``signoff/pending``). Coverage is 99.60% of lines and 98.53% of
branches. The scan flush of both chains through the final netlist passes
(chains of 5,578 and 5,579 flops, 4,001 bits compared), and fails as it
should on the broken netlist (1,025 of 4,001 bits wrong). The views for the
top were written one corner a session from the routed database.
