Run route-27: the engine of the current RTL signed off, and a second pilot of the top
===================================================================================

Engine
------

The engine of commit 63ec580's RTL (the last change to the engine's RTL), laid
out by ``make -f flow/flow.mk engine-route`` at 8 threads from commit b863579
on a new machine, then ``engine-final``, ``engine-views``, ``engine-signoff``
and ``engine-scan``. The floorplan now keeps no rows within 3.5 um of a macro
corner that has rows on both of its sides and no pins on its edges
(``flow/engine/macros.tcl``). That is the top right corner of bank 3's key
macro alone, where all 22 violations of run route-26 lay. A hard placement
blockage there failed the detailed placer's check on the end caps already
placed in it (DPL-0004), so the rows are cut before the tap cells instead.

After the tree setup read +20.1 ps and hold +14.8 ps, and the global route
ended with no overflow (setup +21.2 ps, hold +14.3 ps after its repair).
Detailed routing, capped at round 13, converged to two violations::

  round       0       1      2      3    4    5   6   7   8   9  10  11
  route-26    26,261  5,542  4,391  840  375  149 110 108 84  83  71  71  (22 from round 12)
  route-27    24,669  4,438  3,993  424  133  33  23  16  16  2   2   2

Both were one short on M4 between ``net6640`` and the east edge of the same
key macro, 16 um below the cut corner (138.76, 26.69 um). The ECO stage's
route (``flow/drc_eco.tcl``) cut that one net open and routed to 0
violations in ten rounds (9, 2, 2, 2, 2, 2, 2, 1, 1, 0).

The ECO stage's threshold-voltage step then left hold at -3.4 ps at FF, on
a scan shift path with no gate between its flops
(``skid_data[87]`` QN to ``u_sorter/in_data0[4]`` SI). Its hold round had
two faults: it mapped RVT cells to LVT, which is faster, and never slowed
LVT ones, and it skipped flops, so a path without gates had nothing to
slow. The step now slows SLVT to LVT and LVT to RVT, aims at the 10 ps hold
margin first and falls back to 0 where that costs setup, and slows the
launching flop of a path that has no gate. It was run again alone on the
stage's routed database, whose routing is unchanged::

  vt swap: hold round 0, 4 paths under 10 ps, 4 cells slower
  vt swap: after, 23 cells to SLVT, 18 clock buffers to SLVT, 4 slower for hold
  worst slack max 5.4
  worst slack min 7.4

Sign-off (``make -f flow/flow.mk engine-signoff``, commit 90b9e6f)::

  SIGNOFF PASS spgemm_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Run route-22 (RTL before commit 63ec580)
     - Run route-27
   * - Setup, SS
     - +5.4 ps
     - +5.4 ps
   * - Hold, FF
     - +2.3 ps
     - +7.4 ps
   * - Die
     - 165.451 um square
     - 165.365 um square (27,345.6 um2)
   * - Placed cells (synthesis)
     - 55,958 at synthesis
     - 60,442 (55,981)
   * - Static IR drop
     - 0.293% VDD, 0.365% VSS
     - 0.311% VDD, 0.313% VSS
   * - Mutants
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20

The scan flush of both chains through the final netlist passes (chains of
5,402 and 5,403 flops, 4,001 bits compared). The views for the top were
written one corner a session from the routed database.

Top pilot
---------

A second pilot of the top of the current RTL on views of this engine's tree
database (``ABSTRACT_SOURCE=4_cts``, a separate build folder, 5 threads).
After the retune, on placement parasitics, setup read -80.6 ps and hold
-8.9 ps. Two causes were found:

- An engine retapped earlier could still be late, because an earlier tap
  lies higher in the tree and farther away: ``u_engine2`` came to 263.4 ps
  at FF against 228.8 ps due, its chain's one buffer taking 127.6 ps. The
  retune now taps a late engine again up to three times (211.5 ps).
- The job port's inputs missed setup by up to 85.7 ps at SS through three
  HB4 delay cells (400 ps at SS) that hold repair had put on each
  (``desc_data[67]`` to ``u_desc_port.pin_data[67]``). The input delays
  count from the clock's mean register arrival, so the 5% derates on about
  600 ps of insertion at FF cost about 60 ps of hold on every port input,
  and the repair pays for it in delay cells that cost three times as much
  at SS. The retune now also removes the tree step's delay cells with its
  hold buffers before its own repair, but that did not change the result
  (setup -85.7 ps), since the cells come from the retune's own hold repair.
  A port register clocked about 60 ps ahead of the clock's mean at FF
  would need no padding; that has not been tried.

The global route on this retune ended 61 edges over (M6 and M7 among them),
and before its repair setup read -629.2 ps and hold -227.9 ps, with
balance buffers of the tree at 115.6 and 127.2 ps against 65.9 and 38.2 ps at
placement. The repair was stopped, and the clock nets of the same route were
read by ``make -f flow/flow.mk cluster-clock-detours`` (its own global
route of the tree database, with the same settings)::

  clock detours: 1338 clock nets of 10 um and more, 539 over 1.5 times their box
  clock detours: 10.65  box   23.9 um  route   254.1 um  clknet_3_2_0__47906_
  clock detours:  4.74  box   64.3 um  route   304.7 um  clknet_4_4_0_clk
  clock detours:  3.48  box   90.8 um  route   315.8 um  u_engine2_clock_0

The detours lie almost wholly on M6 and M7 (of clknet_3_2_0__47906_'s 254
um, 240 are on M7), so the clock nets are not slow for their layers but
for their length: the router, allowed M4 to M7 for clocks and
resistance-aware, takes the clock nets up to M7 and around the overflow. The
clock nets need a route of their own ahead of the signal nets, or a layer
and congestion rule that keeps them short, before the top can be laid out.
