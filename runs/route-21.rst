Run route-21: the engine and the top from the mended RTL
========================================================

The engine was laid out from RTL with the mended overflow report (commit
bd41390; its RTL has not changed since) by ``make -f flow/flow.mk engine`` at
8 threads, and signed off at commit 84b46d3 (``signoff run
signoff/spgemm_engine.toml -j 5 --record``), since the engine's bench is the
top's. The top followed from commit 84b46d3 at 10 threads up to the retune.

Engine
------

Synthesis gave 55,958 cells (run route-15: 55,892) and 9,098.9 um2 of cells.
Detailed routing ended at 0 violations after 34 rounds (23,705 and 4,174
after rounds 0 and 1; route-8: 24,293 after the first). The ECO stage::

  vt swap: before
  worst slack max -18.2
  worst slack min 6.2
  vt swap: after, 44 cells to SLVT, 11 clock buffers to SLVT, 0 slower for hold
  worst slack max 7.1

The sign-off passed 27 checks and failed one::

  FAIL  goals        0 of 1 items passed, 0 s
          fail die_area_um2: 27576 (at most 27500)
  SIGNOFF FAIL spgemm_engine (not signed off): 27 passed; failed: goals

The floorplan sizes the core from the synthesized area at 54% utilization,
so the larger netlist gave a larger outline (166.06 um square against
165.80 um). Commit 43023c1 sets 54.4%, inside the 54 +- 0.5% target, and its
layout was started at the end of this run.

==========================  ==============  ==============
figure                      route-15        route-21
==========================  ==============  ==============
setup slack, SS             +0.4 ps         +7.1 ps
hold slack, FF              +8.9 ps         +6.2 ps
power                       68.48 mW        68.39 mW
die                         27,490 um2      27,576 um2
bench cycles                15,969          10,910
workload rate               1,863           1,823
verdict                     PASS            FAIL (goals)
==========================  ==============  ==============

Gate simulation, mutants, coverage, equivalence, the RTL match, crossings,
drc, LVS, grid and IR drop all passed. The scan flush of the engine's chains
was not run on this layout.

Top
---

Synthesis gave 49,846 cells (run route-10: 47,260); the dispatcher's
rework holds most of the difference. The channels were spread to 45% after
global placement: the bank channel's cells moved 4.4 um on average and
14.0 um at most, and the horizontal channel had no stretch above 45%, so the
bound there did nothing and the density of that channel after the tree comes
from the tree and hold cells. After the tree and the retune setup read
-9.1 ps and hold -2.9 ps on placement parasitics (run route-19: +0.25 ps and
-25.2 ps). The run was stopped before its global route, since the engine's
outline, and with it the top's floorplan, changes with the next engine
layout.

Engine floorplan at 54.4%
-------------------------

The floorplan at 54.4% (commit 43023c1) gives a 165.451 um square die, but
the project's floorplan check failed on it::

  [WARNING PSM-0039] Unconnected instance PHY_EDGE_ROW_569_Right_2379/VSS at location (164.808um, 154.440um).
  FAIL grid VSS is not connected: PSM-0069
  FAIL CORE_UTILIZATION is 54.4, the plan starts the engine at 54

The notch under the monitor keep-out starts 11 um below the north edge, at
y = 154.451 um, 2 nm above the VSS rail of row 569 (154.431 to 154.449 um),
so the grid dropped that rail under the notch and the row's east end cell
was cut off. The notch's edge now lies half a row below a row boundary, and
the check holds the utilization to the 54 +- 0.5% of the target check
(commit 8345d86; seen failing at 54.6%). With both the floorplan check
passes (``grid VSS connected as a grid``), and the engine's layout from
commit 8345d86 was started at 8 threads at the end of this run.
