Run route-22: the engine at 54.4% utilization, and the top on it
================================================================

Engine
------

The engine of commit 8345d86 (RTL of commit bd41390, unchanged since; the
floorplan at 54.4% with the notch's edge half a row below a row boundary)
by ``make -f flow/flow.mk engine-abstract`` at 8 threads. Detailed routing
was stopped once with the machine's session in its first round and started
again from the stamped global route; the figures below are of the second
start. Synthesis repeated run route-21's netlist (55,958 cells).

The floorplan check passed (grid VSS and VDD connected, utilization 54.4).
Detailed routing ended at 0 violations after nine rounds::

    round   0       1      2     3    4   5   6   7   8
            24,078  3,876  3,006 244  33  9   6   6   0

(run route-21 at 54%: 23,705 and 4,174 after rounds 0 and 1, 0 after
round 33). The ECO stage::

  vt swap: 12 clock buffers to SLVT for sink slew over 62.0 ps
  vt swap: after, 20 cells to SLVT, 12 clock buffers to SLVT, 0 slower for hold
  worst slack max 5.4
  worst slack min 2.3

Sign-off of this layout from the tree of commit 3337e42 with the pending
row of the outline goal removed, which lands with this record (``signoff run
signoff/spgemm_engine.toml -j 4 --record``)::

  PASS  goals        1 of 1 items passed, 0 s
  SIGNOFF PASS spgemm_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  ==============  ==============
figure                      route-21        route-22
==========================  ==============  ==============
utilization                 54%             54.4%
die                         27,576 um2      27,374 um2
setup slack, SS             +7.1 ps         +5.4 ps
hold slack, FF              +6.2 ps         +2.3 ps
power                       68.39 mW        68.61 mW
IR drop VDD / VSS           0.311 / 0.267%  0.293 / 0.365%
mutants (all, control)      26/30, 20/20    26/30, 20/20
coverage (lines, branches)  99.6 / 98.4%    99.6 / 98.4%
verdict                     FAIL (goals)    PASS
==========================  ==============  ==============

The scan flush of both chains through the final netlist
(``bash tests/scan/run.sh``) passes, and its broken netlist fails::

  final: PASS: chains of 5402 and 5403 flops, 4001 bits compared
  broken: FAIL: 1025 of 4001 bits wrong

The hold slack of +2.3 ps at FF is the engine alone. Flat timing of an
earlier layout (run flat-1) found no hold miss inside the engines; this
layout's flat timing waits for the top's routed netlist.
