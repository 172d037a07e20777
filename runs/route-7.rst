Top with the overflow-report change, to global route
====================================================

RTL of commit ce732d8 (the overflow-report change, taken from its working copy
before the commit), the synthesis script of commit 47bc50c, the engine's
views of run route-4 and the top's flow of commit 8812ace, in a build folder
of its own (``make -f flow/flow.mk cluster-place cluster-grt BUILD_DIR=build/t7
ENGINE_RESULTS=build/e3/engine/results NUM_CORES=4``). It is the candidate
for the top's first layout to GDS; its global-route step was still repairing
when this record was written.

Stages
------

==========================  ==================================================
stage                       result
==========================  ==================================================
synthesis                   47,731 cells, 20,382 um2 (engines as black boxes)
placement                   setup +8.8 ps at the slow corner, hold -30.9 ps
                            with ideal clocks; paths from the dispatcher's
                            count in flight and the collector's queue count
                            have at least 165 ps (design review R27)
clock tree and retune       2,181 balancing buffers, registers at a mean of
                            825 ps (slow, late); engines' clock pins at 319
                            to 334 ps against 293 ps due (fast); 3,768 hold
                            buffers; setup +0.01 ps, hold +9.7 ps
                            (placement parasitics)
global route                0 edges over after 25 rounds; on the route's
                            parasitics setup -749.7 ps, hold -273.3 ps,
                            TNS -143.8 ns and 910 pins over the slew limit
                            (worst 2.31 ns) before the repair
==========================  ==================================================

As on run route-6, placement's wire model saw none of the detours around the
engines and the keep-out, so the repair at global route carries the load.
Detailed routing, the ECO stage, GDS and the top's sign-off wait for it.
