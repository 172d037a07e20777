Run route-26: the engine with the parity-split home slots, and a pilot of the top
===============================================================================

Engine
------

The engine of commit 4c5a9df (the home slot's top bit inverted by slice
parity, commit 63ec580) by ``make -f flow/flow.mk engine-route`` at 8
threads on a new machine. Synthesis gave 55,991 cells (run route-22:
55,958). After the tree setup read +19.1 ps and hold +12.4 ps, and the
global route ended with no overflow.

Detailed routing did not converge::

    round   0       1      2      3    4    5    6    7    8   9   10  11  12  13  14
            26,261  5,542  4,391  840  375  149  110  108  84  83  71  71  22  22  22

All 22 violations after round 12 lie within 1.5 um of the top right corner
of ``u_hash_accum/bank[3].u_key`` (138.872, 42.576 um): shorts and spacing
on M2 to M4 between the macro's obstruction and the wires that turn its
corner between the macro and the first row site 1.04 um east of it, and
two cut spacing misses on V3 and V4. A round took about 3 minutes, and run
route-25 of the same RTL had stood at 10 violations from round 35 on, so
the run was stopped after round 14, and detailed routing now ends after
round 13 (``DETAILED_ROUTE_END_ITERATION``). The ECO stage routes again what
is left (``flow/drc_eco.tcl``).

The first form of that step destroyed the wires of every net named in a
violation and of every cell within 2 um. Its route stopped at once on the
scan enable pin of an unchanged flop 60 um away
(``u_hash_accum/held0[86]/SE``, DRT-1231, no access point), and again on
another after the nets within 3 um of the first had lost their wires. With
938 nets cut open within 6 um, clock nets among them, the route ran but
stood at 3,473 violations from its third round. The step now cuts only nets
of at most 8 pins that are neither clock nor supply (56 nets within 1 um),
and on DRT-1231 it destroys the named pin's own net alone and starts
again. Its route stopped on the same two scan enable pins, went on once
their nets (38 and 47 pins) had lost their wires, and then stood still::

  ECO route    round 0   1      2      3      4      5 to 11
  2 um, all    7,609     3,560  3,475  3,473  3,473  (stopped)
  1 um, small  685       446    417    412    408    408 to 407 (stopped)

The step was stopped in its twelfth round. Detailed routing on a routed
engine, whatever was cut open, leaves hundreds of violations that its later
rounds do not remove, so the 22 violations at the macro's corner have to be
avoided where they arise, in the placement around that corner. The engine
of this RTL has no clean layout, no views and no sign-off, and the top's
layout on the current RTL waits for it.

Top pilot
---------

To learn early how the top of the current RTL routes, its netlist was laid
out through the global route on views of the engine's tree database
(``ABSTRACT_SOURCE=4_cts``, a separate build folder, 6 threads). These
views are not those of the routed engine, so its figures are a guide only.

Synthesis gave 53,391 cells (21,296.9 um2; run route-24: 50,779). After the
retune, on placement parasitics, setup read -0.33 ps and hold +4.36 ps.
Every port register lay within 30 ps of the clock's mean register arrival at
both corners (``make -f flow/flow.mk cluster-port-skew``)::

  skew job slow: against the clock's mean 873.5 ps, registers from +7.3 to +17.7 ps
  skew job fast: against the clock's mean 595.9 ps, registers from +12.9 to +25.1 ps
  skew axi slow: against the clock's mean 873.5 ps, registers from -29.3 to +27.2 ps
  skew axi fast: against the clock's mean 595.9 ps, registers from -29.9 to +26.9 ps

so the hold cells on the job port's inputs of run route-24 did not come
back: the retune's hold repair started from -99.3 ps on the AXI read data
and job data inputs, which the 5% derates on about 600 ps of insertion
explain, and ended without a setup miss.

The global route did not converge::

  gcells over capacity after rounds 10, 20, 30 and 40: 313, 132, 67, 53
  Total   12920363   2108244   16.32%   6 / 4 / 66

The last 53 lie in the horizontal channel at x = 100 to 240 um and where it
meets the bank channel at x = 340 um, on the nets of the return crossbar
and their buffers (run route-24: 293, 82, 38, then 0). On the global
route's parasitics, before the repair, the top's registers were clocked
far later than at placement while the engines' clock pins were not::

  Clock clk
  1133.76 source latency engine1_rst_n$_DFF_P_/CLK ^
  -377.34 target latency u_engine1/clk ^
  worst slack max -828.83
  worst slack min -210.65

(run route-24 before its repair: -122.9 ps). The repair made no progress
in its first 80 minutes and was stopped. The cause, clock nets detoured by
the overflow or the clock wires' layers against the tree step's M5
estimate, has not been found; ``flow/cluster/clock_detours.tcl`` now reads a
stored global route (``DETOURS_ODB``) for that, and was not run on this
pilot, whose database the stopped step never wrote.
