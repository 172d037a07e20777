date,run,level,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,area_um2,note
2026-12-19,synth-1,spgemm_engine,uncommitted,synthesis,,,,,,100709,19371.7,first synthesis: 14283 flops; -noabc mapping; RUN_LEN 16
2026-12-19,synth-1,spgemm_cluster,uncommitted,synthesis,,,,,,117172,27407.4,first synthesis with the engine as a black box: 17519 flops
2026-12-20,synth-2,spgemm_engine,d787bcb,synthesis,,,,,,75948,16305,after the area pass: 10791 flops; RUN_LEN 8; no clock gating in the flow
2026-12-20,place-2,spgemm_engine,d787bcb,placement,0.023,0.0,-0.0067,,,71958,30460,core 174.5 x 174.5 um at 54.1%; SLVT 18.5%; hold with ideal clocks
2026-12-20,synth-2,spgemm_cluster,b3af5b5,synthesis,,,,,,64603,21875,engines as black boxes: 12046 flops
2026-12-20,mutants-1,spgemm_cluster,b3af5b5,function,,,,,,,,24 of 30 caught (bar 26); control 18 of 20
2026-12-20,place-3,spgemm_cluster,d787bcb,placement,-0.300,-45.355,-0.0196,,,68998,183278,die 454.4 x 403.9 um on the placed engine's abstract; grid check fails (VDD not connected at some cells)
2026-12-20,mutants-2,spgemm_cluster,dc589a2,function,,,,,,,,26 of 30 caught (bar 26); control 18 of 20: passes
2026-12-20,mutants-2,spgemm_engine,dc589a2,function,,,,,,,,21 of 30 caught (bar 26); control passes: pending
2026-12-20,mutants-3,spgemm_cluster,76073f9,function,,,,,,,,27 of 30 caught (bar 26); control 18 of 20: passes
2026-12-20,mutants-3,spgemm_engine,76073f9,function,,,,,,,,23 of 30 caught (bar 26); control 20 of 20: pending
2026-12-20,route-1,spgemm_engine,uncommitted,synthesis,,,,,,57300,14665,clock gating in synthesis: 10854 flops and 158 clock gates
2026-12-20,route-1,spgemm_engine,uncommitted,placement,0.032,0.0,0.0018,,,55286,27394,core 165.5 x 165.5 um at 56.5% with scan flops; channel blockages; 16 um band; ideal clocks
2026-12-20,route-1,spgemm_engine,uncommitted,clock tree,0.0002,0.0,0.0097,,,,,1844 hold buffers; 10 clock-gate delay buffers; chains reordered by clock leaf
2026-12-20,route-1,spgemm_engine,uncommitted,global route,,,,128,,,,15% layer reserve and clock NDRs removed; first attempts at 25% did not converge
2026-12-20,place-5,spgemm_cluster,uncommitted,placement,-0.0147,-0.088,-0.0062,,,52177,,run p8 on the engine abstract of place-2; upright macros in the east strip; grid connected; SLVT 6.0%
2026-12-20,mutants-4,spgemm_engine,86c656a,function,,,,,,,,25 of 30 caught (bar 26); control 20 of 20: pending; lookup stop fix and eng_busy removal
2026-12-20,mutants-5,spgemm_engine,539f970,function,,,,,,,,26 of 30 caught (bar 26); control 20 of 20: passes; held-header case emptyrows
2026-12-20,mutants-5,spgemm_cluster,539f970,function,,,,,,,,26 of 30 caught (bar 26); control 19 of 20: passes; invalidate behind a running job
2026-12-20,route-2,spgemm_engine,4f93a02,synthesis,,,,,,56626,,clock gating in synthesis; 10854 flops
2026-12-20,route-2,spgemm_engine,7b08230,placement,0.0167,0.0,,,,54707,,core 165.3 um at 54.1%; placed 56.6%; SLVT 16.0%; run buffers west and east; ideal clocks
2026-12-20,route-2,spgemm_engine,7b08230,clock tree,0.0067,0.0,0.0098,,,,,1601 hold buffers; one clock gate left unclocked by timing repair (found later by the top's scan flush)
2026-12-20,route-2,spgemm_engine,7b08230,global route,,,,0,,,,run buffers on both edges; both west gave 283 edges
2026-12-20,place-6,spgemm_cluster,28ec28e,synthesis,,,,,,48348,,engines as black boxes
2026-12-20,place-6,spgemm_cluster,28ec28e,placement,0.0027,0.0,-0.0104,,,51589,,die 431.1 x 394.7 um on the engine's clock-tree abstract; window in the south band; SLVT 6.3%; ideal clocks
2026-12-20,route-2,spgemm_engine,cb69733,clock tree,0.0067,0.0,0.0098,,,,,rebuilt with the dropped clock gate hung on its nearest leaf; 1599 hold buffers
2026-12-20,route-2,spgemm_engine,cb69733,global route,,,,0,,,,on the rebuilt tree: 571392 um
2026-12-20,route-2,spgemm_engine,7b08230,detailed route,,,,,3679,,,first tree only (unclocked gate): 23885 violations after pass 1 and 3679 after pass 2; stopped in pass 3
2026-12-20,place-6,spgemm_cluster,cb69733,clock tree,0.00096,0.0,-0.158,,,,,engines fed after the tree; setup repaired from 408 endpoints; hold 4755 endpoints from -158 ps (AXI read data); hold repair stopped at -106 ps
2026-12-20,route-2,spgemm_engine,cb69733,detailed route,,,,,23545,,,rebuilt tree: first pass only (12 threads); stopped to land
2026-12-20,route-3,spgemm_engine,b6ea2b5,detailed route,,,,,0,,,8 passes in 79 min at 11 threads; 0 antenna violations
2026-12-20,route-3,spgemm_engine,b6ea2b5,routed (extracted),-0.0887,-0.846,-0.0006,,,,,before the ECO stage; 37 setup endpoints
2026-12-20,route-3,spgemm_engine,dbf2eba,ECO,-0.0501,-0.0637,-0.0006,,,,,68 cells to SLVT; the rest is a clock gate enable
2026-12-20,route-3,spgemm_engine,83dc5b9,final,,,,,,58608,,without fill (85588) and taps (3795); insertion 262.0 ps slow and 153.2 ps fast in the routed views
2026-12-20,cts-7,spgemm_cluster,b6ea2b5,clock tree,-0.00028,-0.00043,0.00973,,,,,tree balanced after legalization; 3495 hold buffers; engine clock-tree views
2026-12-20,cts-7,spgemm_cluster,83dc5b9,clock tree retuned,-0.0838,-0.377,0.00927,,,,,chains timed at slow on routed engine views; 5521 more hold buffers; global route 11903 edges over after 5 rounds
2026-12-20,cts-7,spgemm_cluster,76fd756,clock tree retuned,-0.0109,-0.0109,0.0072,,,,,chains timed at fast; 3079 more hold buffers
2026-12-20,cts-7,spgemm_cluster,76fd756,global route,,,,4608,,,,after 5 of 20 rounds at 15% layer reserve; crossing of the channels
2026-12-20,cts-7,spgemm_cluster,76fd756,global route,,,,2087,,,,after 20 rounds (71 min): M6 1317 M4 258 M7 165 M2 158; 17.7% of resources used
2026-12-21,rtl-1,spgemm_engine,47bc50c,synthesis,,,,,,55902,7643.3,register arrays mapped ahead of synth: rtl check passes on the floorplan database (2 of 33514 points on random runs); standard cells only
2026-12-21,cts-8,spgemm_cluster,uncommitted,clock tree retuned,,,,,,,,engine chains started inside the tree: 13229 hold cells
2026-12-21,cts-8,spgemm_cluster,uncommitted,global route,,,,2141,,,,engine chains inside the tree; after 20 rounds
2026-12-21,cts-8,spgemm_cluster,uncommitted,clock tree retuned,0.00085,0.0,-0.0545,,,,,one tree for gates and registers: 10596 hold cells; hold TNS -1.18 ns left (APB scan path)
2026-12-21,cts-8,spgemm_cluster,uncommitted,global route,,,,4171,,,,one tree; after 5 rounds (stopped)
2026-12-21,cts-8,spgemm_cluster,uncommitted,global route of placement,,,,2707,,,,placed top of run place-6 before the tree; 5 rounds; M6 1910
2026-12-21,cts-8,spgemm_cluster,uncommitted,global route of placement,,,,36489,,,,both channels under soft blockages; 5 rounds; M6 30977 (not kept)
2026-12-21,cts-8,spgemm_cluster,uncommitted,global route of placement,,,,26911,,,,vertical channel and 40 um of the horizontal one blocked; 5 rounds (not kept)
2026-12-21,cts-8,spgemm_cluster,7efd0e0,global route of placement,,,,683,,,,placed top of run place-6 with no reserve on M6 and M7; 5 rounds; M6 455
2026-12-21,route-4,spgemm_engine,b85da14,clock tree,0.0083,0.0,0.0148,,,,,one tree; 2842 hold buffers; 870 balancing buffers
2026-12-21,route-4,spgemm_engine,b85da14,global route,,,,0,,,,
2026-12-21,route-4,spgemm_engine,b85da14,detailed route,-0.0749,,-0.0027,,0,,,5 passes 80 min at 10 threads; extracted
2026-12-21,route-4,spgemm_engine,b85da14,eco,-0.034,-0.0785,-0.0027,,0,147679,25983.3,128 cells to SLVT; instances with 83564 fill and 3785 taps
2026-12-21,cts-8,spgemm_cluster,7efd0e0,global route,,,,95,,,,one-tree database with no reserve on M6 and M7; after 20 rounds (44 min at 4 threads): M6 50 M4 36 M2 6
2026-12-21,route-5,spgemm_engine,dbc37d5,global route,0.0198,0,0.0149,0,,,,on the route's parasitics after the repair (-43.9 ps and 30 slew nets before); 0 edges over
2026-12-21,route-5,spgemm_engine,dbc37d5,detailed route,-0.0093,,0.0086,,0,,,9 passes 113 min at 6 threads; extracted
2026-12-21,route-5,spgemm_engine,8812ace,eco,0.0079,0,0.0086,,0,60257,,44 cells and 2 clock buffers to SLVT
2026-12-21,route-6,spgemm_cluster,dbc37d5,global route,-0.3046,-23.811,-0.0851,0,,,,0 edges over after 22 rounds; before the repair; stopped in hold repair at -0.0535 after setup +0.00018
2026-12-21,route-7,spgemm_cluster,8812ace,placement,0.0088,0,-0.0309,,,,,RTL of ce732d8; hold with ideal clocks
2026-12-21,route-7,spgemm_cluster,8812ace,clock tree,0.00001,0,0.0097,,,,,3768 hold buffers in the engine retune; placement parasitics
2026-12-21,route-7,spgemm_cluster,8812ace,global route,-0.7497,-143.764,-0.2733,0,,,,0 edges over after 25 rounds; before the repair; 910 pins over the slew limit
2026-12-21,route-8,spgemm_engine,2598d79,clock tree,0.0192,0,0.0147,,,,,leaf clusters of at most 30 um; 745 balancing buffers; 2627 hold buffers
2026-12-21,route-8,spgemm_engine,2598d79,global route,0.0069,0,0.0150,0,,,,on the route's parasitics after the repair (-37.0 ps and 5 slew pins before)
2026-12-21,route-8,spgemm_engine,2598d79,detailed route,-0.0195,,0.0089,,0,,,20 passes 55 min at 8 threads; extracted
2026-12-21,route-8,spgemm_engine,2598d79,eco,0.0004,0,0.0089,,0,57717,9046.5,15 clock buffers then 36 cells to SLVT; first ECO (clock swaps last) -2.4 ps
2026-12-21,route-8,spgemm_engine,2598d79,sign-off,0.000429,,0.008875,,0,,,SIGNOFF PASS: 27 checks
2026-12-21,route-9,spgemm_cluster,uncommitted,global route of placement,-0.3634,-20.385,,,,,,same placement on placement parasitics: -0.0125; 1549 of 9453 nets over 1.5x their box
2026-12-21,route-9,spgemm_cluster,uncommitted,clock tree,0.00036,0,0.0069,,,,,early engine views; engines 2 to 65 ps late (fast); 3384 hold buffers
2026-12-21,route-9,spgemm_cluster,uncommitted,global route,-0.7041,-104.120,-0.1309,0,,,,clock on M4 to M7; 0 edges over after 27 rounds; before the repair; stopped in repair_design
2026-12-21,route-10,spgemm_cluster,0f26c7c,synthesis,,,,,,47260,20381.8,engines as black boxes
2026-12-21,route-10,spgemm_cluster,0f26c7c,clock tree,0.00028,0,0.0098,,,,,second retune; engines' clock pins within 8 ps of due (fast); 12962 hold buffers; placement parasitics
2026-12-21,route-10,spgemm_cluster,0f26c7c,global route,-0.3390,-45.329,-0.1823,0,,,,0 edges over after 20 rounds; before the repair; setup repaired to +0.00003
2026-12-21,route-10,spgemm_cluster,0f26c7c,global route repair,0.00003,,-0.0197,,,75981,,hold repair 8173 s with about 6200 buffers; then DPL-0036 on 678 cells beside u_wb0; no database written
2026-12-21,route-11,spgemm_cluster,fb5b24c,global route,-0.2514,-2.890,-0.1848,0,,,,route-10's tree database; setup repair only (GRT_REPAIR_HOLD=0); after the incremental route of the changed nets
2026-12-21,route-11,spgemm_cluster,fb5b24c,detailed route,,,,,3435,,,stopped after round 3 (DETAILED_ROUTE_END_ITERATION=3) in build/cluster_d3; 1:53:12 at 7 threads; no ECO stage
2026-12-21,route-11,spgemm_cluster,fb5b24c,sign-off,-0.265,-7.667,-0.1977,,,,,SIGNOFF FAIL; hold at FF; 1540 hold endpoints; 257 LVS shorts; VDD row cut off
2026-12-21,route-11,spgemm_cluster,fb5b24c,flat timing,-0.265,-7.705,-0.152,,,,,func slow setup and func fast hold; scan_shift fast hold -0.136 with 1028 endpoints in the engines
2026-12-21,route-12,spgemm_cluster,fb5b24c,clock tree,0.00028,0,-0.0346,,,,,trial: HOLD_CELLS delay cells; 5538 hold cells (12962 on route-10); RSZ-0064
2026-12-21,route-12,spgemm_cluster,fb5b24c,global route,-0.4944,-36.996,-0.1342,0,,,,trial: before the repair; 24 rounds; hold repair stopped at -0.0482 after 40 min
2026-12-22,route-13,spgemm_cluster,513f762,clock tree,-0.0892,-0.451,-0.0094,,,,,mended rows and chain 11; pclk balanced; engines 40 ps later; 4483 delay cells; setup lost to HB4 chains on the job port's inputs
2026-12-22,route-13,spgemm_cluster,513f762,global route,-0.7311,-118.612,-0.2729,0,,,,plain route; clock nets detoured through the channels' crossing; before the repair; stopped in the repair
2026-12-22,route-13,spgemm_cluster,e8512c9,global route,-0.0902,-2.152,-0.0216,0,,,,resistance-aware; before the repair
2026-12-22,route-13,spgemm_cluster,e8512c9,global route repair,0.00018,0,0.0048,0,,,,setup and hold repaired; 35 pins over the slew limit
2026-12-22,route-13,spgemm_cluster,e8512c9,detailed route,,,,,81,,,after round 11 at 14 threads (75 minutes); round 12 stalled in one worker
2026-12-22,route-13,spgemm_cluster,e8512c9,detailed route,-0.0372,-0.633,-0.0235,,81,,,capped copy after round 11 at 12 threads; extracted parasitics read by the ECO stage before any change
2026-12-22,flat-1,spgemm_cluster,59cae65,flat timing,,,-0.239,,,,,scan shift at FF on route-11's top and route-8's engines with the clock gates released before the parasitics: 1587 endpoints and none inside the engines (was -0.136 with 1028 inside on pin loads alone)
2026-12-22,route-15,spgemm_engine,e5354d6,detailed route,,,,,0,,,rebuilt from RTL on a new machine at 8 threads: synthesis to routed database in 54 minutes; 0 violations
2026-12-22,route-15,spgemm_engine,e5354d6,sign-off,0.000429,,0.008875,,0,59930,9046.5,SIGNOFF PASS: 29 checks; the same slack as run route-8 (the flow repeats at a fixed thread count); views: insertion 521.3 ps at SS and 313.6 ps at FF; scan flush of both chains passes
2026-12-22,route-15,spgemm_cluster,e5354d6,clock tree,0.00001,0,-0.0244,,,57140,,port leaves and scan trees; hold repair stopped at -24.4 ps on the lookahead window's write data; 3770 hold cells apart; placement parasitics
2026-12-22,route-15,spgemm_cluster,e5354d6,global route,-0.6095,-93.390,-0.1985,24,,,,36 gcells over after 40 rounds in the horizontal channel; clock nets detoured (engine3_rst_n clocked at 1088 ps); before the repair; the repair then stopped on EST-0005 and no database was written
2026-12-22,route-15,spgemm_cluster,uncommitted,global route,,,,,,,,trial with the channel's narrow M8 pair (3 threads): 261 70 27 gcells over after rounds 10 20 30 against 285 95 48
2026-12-22,route-15,spgemm_cluster_narrow,e5354d6,placement,-0.1014,,,,,,,ideal clocks: cpl_ready into the completion queue -101.4 ps and edge 5 -87.1 ps (base: +95.0 and +115.4)
2026-12-22,route-16,spgemm_cluster,165f09f,global route,,,,,,,,the channel's M8 pair and the repair's route; stopped by hand at the repair's DPL-0036 report (wire26500); no database
2026-12-22,route-17,spgemm_cluster,b86ba16,global route,-0.5240,-73.070,-0.1823,23,,,,"23 edges over after 40 rounds (M2 4 M4 10 M6 9); before the repair; stopped by hand at the DPL-0036 report inside repair_design (wire26500), which ends the command later (route-18); no database"
2026-12-22,route-17,spgemm_cluster_narrow,1ed9297,placement,-0.0515,,,,,,,ideal clocks: cpl_ready -7.7 ps and edge 5 -51.5 ps with the gates in front of the registers placed by rule relaxed toward them (route-15: -101.4 and -87.1)
2026-12-22,route-18,spgemm_cluster,7755d3c,global route,-0.00056,-0.00073,-0.0260,22,,,,after the repair (12 threads): before it -524.0 ps setup and -182.3 ps hold as route-17; the repair's DPL-0036 caught and the buffer legalized 27.2 um away; 159 setup buffers and 16 hold buffers; 22 gcells over capacity
2026-12-23,route-18,spgemm_cluster,7755d3c,detailed route,,,,,15555,,,started with 22 gcells over as a measurement; 41994 17872 15555 violations after rounds 0 1 2; still running at this record
2026-12-23,route-18,spgemm_cluster,7755d3c,detailed route,,,,,12331,,,stopped with the session at 80% of round 3; a repeat of rounds 0 to 2 with a report after each (cluster-drt-bins) put 82% of round 2's 15555 violations in ten 10 um bins of the bank channel and the horizontal channel
2026-12-23,route-19,spgemm_cluster,0906b44,placement,0.0995,,,,,,,placed-edge diagnostic at SS with ideal clocks after the channels' spreading: edge 5 +99.5 ps (route-15 +115.4); edge 6 +481.9 ps; cpl_ready +94.5 ps
2026-12-23,route-19,spgemm_cluster,0906b44,clock tree,0.00025,0,-0.02524,,,,,after the retune; placement parasitics
2026-12-23,route-19,spgemm_cluster,0906b44,global route,-0.64354,-67.660,-0.17498,23,,,,channels spread before the route too; before the repair; the repair's setup round stopped in the router (GRT-0228) after buffer removals took the worst setup to -1.351 ns; no database
2026-12-23,route-20,spgemm_cluster,ddd1fab,global route,-0.64354,-67.660,-0.17498,23,,,,"the same route as route-19 before the repair; timing repair without buffer removal: setup -0.412 ns after repair_design to +0.000151 ns (116 buffers, 239 resized); hold repair on 1063 endpoints running at this record"
2026-12-23,route-20,spgemm_cluster,ddd1fab,detailed route,,,,23,9828,,,diagnostic: the spread global route without the repair; 35783 and 9828 violations after rounds 0 and 1 (route-18: 41994 and 17872); bank channel column 3530 (10954)
2026-12-23,route-20,spgemm_cluster,ddd1fab,detailed route,,,,23,2050,,,diagnostic continued: 8319 and 2050 violations after rounds 2 and 3 (route-13: 5401 and 1096); after round 3 the bank channel's column 1115 and the horizontal channel's west end about 550
2026-12-23,route-20,spgemm_cluster,ddd1fab,global route repair,0.00010,0,-0.01183,13,,,,after the repair (6 threads); 116 setup buffers and 239 resized; 13 gcells over; scan enable and test mode tree pins up to 537 ps of slew after the spreading moved their held buffers
2026-12-24,rtl-2,spgemm_cluster,84b46d3,bench,,,,,,,,six defects at the ports mended; workload with B rows of eight entries 1823 products per kcycle (goal 1800); tests/throughput/run.sh fails: 1769 at 1-cycle reads; 1692 at 10-cycle reads; rate6 1566; rate7 1663
2026-12-24,route-21,spgemm_engine,bd41390,synthesis,,,,,,55958,9098.9,engine RTL with the mended overflow report
2026-12-24,route-21,spgemm_engine,bd41390,detailed route,,,,,0,,,8 threads; 23705 and 4174 violations after rounds 0 and 1; 0 after round 33
2026-12-24,route-21,spgemm_engine,bd41390,eco,0.0071,,0.0062,,0,,,vt swap: 44 cells and 11 clock buffers to SLVT from -18.2 ps setup
2026-12-24,route-21,spgemm_engine,84b46d3,signoff,0.007144,,0.006158,,0,55958,27576,SIGNOFF FAIL on goals alone: die 27576 um2 over 27500 at 54% utilization; 27 checks passed; power 68.39 mW
2026-12-24,route-21,spgemm_cluster,84b46d3,synthesis,,,,,,49846,20795.2,engines as black boxes; the dispatcher reworked
2026-12-24,route-21,spgemm_cluster,84b46d3,retune,-0.00907,-0.00952,-0.00294,,,,,10 threads; channels spread to 45% after global placement (the horizontal channel had no stretch over 45%; bank channel cells moved 4.4 um on average); on the engine of route-21 (27576 um2); stopped before the global route since the engine outline changes
2026-12-24,route-22,spgemm_engine,8345d86,detailed route,,,,,0,,,8 threads at 54.4% utilization; 24078 3876 3006 244 after rounds 0 to 3; 0 after round 8
2026-12-24,route-22,spgemm_engine,8345d86,eco,0.0054,,0.0023,,0,,,vt swap: 20 cells and 12 clock buffers to SLVT
2026-12-24,route-22,spgemm_engine,3337e42,signoff,0.005371,,0.002288,,0,55958,27374,SIGNOFF PASS: 28 checks; power 68.61 mW; IR 0.293% VDD 0.365% VSS; mutants 26/30 and 20/20; scan flush of both chains passes
2026-12-24,route-22,spgemm_engine,a6bc8f2,signoff,0.005371,,0.002288,,0,55958,27374,SIGNOFF PASS again with the dispatcher's extent read-ahead (the engine's bench is the top's): bench 1835 products per kcycle; power 68.64 mW
2026-12-24,route-22,spgemm_cluster,3337e42,retune,-0.07804,-0.12785,0.00208,,,49909,20777.9,on the 165.451 um engine; placement parasitics
2026-12-24,route-22,spgemm_cluster,3337e42,global route,,,,143,,,,did not converge: 941 30 143 gcells over after rounds 10 20 30 in the horizontal channel's west half; stopped in round 30
2026-12-24,rtl-3,spgemm_cluster,aee3bf8,bench,,,,,,,,extent read-ahead: tests/throughput/run.sh 1868 1840 1835 at 1 10 20-cycle reads; rate7 1810; rate6 1772 (fails)
2026-12-24,route-23,spgemm_cluster,c0d60b1,retune,0.00067,0,-0.02524,,,50410,20868.5,8 threads; placement parasitics; horizontal channel spread to 60% before the global route (west half gates moved 2.3 um on average)
2026-12-24,route-22,spgemm_engine,8fa0dfd,signoff,0.005371,,0.002288,,0,55958,27374,layout rebuilt on a new machine at 8 threads (DRT 24078 then 3876 violations after rounds 0 and 1 as before; 0 after round 9); SIGNOFF PASS 29 checks; bench 1835 products per kcycle
2026-12-24,rtl-4,spgemm_cluster,7716469,bench,,,,,,,,tests/throughput/run.sh: workload 1875 1867 1856; one job of 1000 rows with A rows of 3 4 5 entries 1823/1813 1916/1908 1931/1924; rate6 1863/1834; rate7 1873/1848; _short workloads 1710/1655 1811/1767 1836/1799 (fail)
2026-12-24,route-24,spgemm_cluster,8fa0dfd,global route,-0.12635,-1.09431,-0.02395,38,,50779,20916.7,"8 threads; after retune on placement parasitics setup -126.35 ps on desc_data input ports behind hold cells (placement read -21.8 ps through the collector's mark pick path, mended in b765769); global route 293 82 38 gcells over after rounds 10 20 30"
2026-12-24,route-24,spgemm_cluster,8fa0dfd,global route repair,0.00022,0,0.00879,0,,,,global route ends with 0 gcells over; repair 1258 s from -122.9 ps on 166 endpoints; detailed routing started
2026-12-24,route-25,spgemm_engine,63ec580,detailed route,,,,,10,,,8 threads; DRT 25798 5338 4500 802 294 violations after rounds 0 to 4; 10 from about round 35 on; still running
2026-12-25,mutants-6,spgemm_engine,7aef5eb,function,,,,,,,,27 of 30 caught (bar 26); control 20 of 20; coverage run with it; release phase of r1_setconflict kills release_pending; survivors travel1 bit 0 and mo_header (no output change in the top's bench) and a value macro enable (set-aside kind left undecided)
2026-12-25,mutants-6,spgemm_cluster,7aef5eb,function,,,,,,,,27 of 30 caught (bar 26); control 20 of 20; lines 99.34% branches 98.43%; read_turns phase of r8_split kills prefer_fill; three survivors shown to change no output
2026-12-25,mutants-6,spgemm_cluster,f5821be,bench,,,,,,,,tests/throughput/run.sh: case rate2_repeat (A rows of 2 over B rows with each of 4 columns twice) 1444/1399 at 1-/20-cycle reads: listed miss; other figures as rtl-4
2026-12-25,route-26,spgemm_engine,4c5a9df,synthesis,,,,,,55991,,engine RTL with the parity-split home slots; new machine
2026-12-25,route-26,spgemm_engine,4c5a9df,detailed route,,,,,22,,,"8 threads; 26261 5542 4391 840 375 after rounds 0 to 4; 22 after rounds 12 to 14 at one macro corner (bank[3] key, 138.9 42.6 um); stopped"
2026-12-25,route-26,spgemm_engine,82dbbce,eco,,,,,407,,,drc_eco on the route capped at round 13: small nets within 1 um and two scan enable nets (DRT-1231) routed again; 685 then 407 from round 8; stopped in round 12 (an earlier form: 3473)
2026-12-25,route-26,spgemm_cluster,4c5a9df,retune,-0.00033,-0.00033,0.00436,,,53391,21296.9,pilot on the engine's tree views (ABSTRACT_SOURCE=4_cts) at 6 threads; placement parasitics; port registers within 30 ps of the clock's mean at both corners
2026-12-25,route-26,spgemm_cluster,4c5a9df,global route,-0.82883,-102.03263,-0.21065,53,,,,pilot; 313 132 67 53 gcells over after rounds 10 20 30 40 (total overflow 66); top registers clocked up to 1133.8 ps against the engines' pins at 377.3 ps before the repair; repair stopped after 80 minutes
2026-12-25,route-27,spgemm_engine,b863579,detailed route,,,,,2,,,8 threads; rows cut within 3.5 um of bank[3] key's top right corner; 24669 4438 3993 424 133 33 23 16 16 2 2 2 after rounds 0 to 11 (cap 13)
2026-12-25,route-27,spgemm_engine,b863579,eco,0.0054,0.0,0.0074,,0,,,drc_eco cut one net open and routed to 0 in ten rounds; vt_swap of commit 90b9e6f run again alone: hold -3.4 to +7.4 ps
2026-12-25,route-27,spgemm_engine,90b9e6f,signoff,0.005391,,0.007427,,0,60442,27345.6,SIGNOFF PASS 29 checks; IR 0.311% VDD 0.313% VSS; mutants 27 of 30 and 20 of 20; scan flush of both chains passes
2026-12-25,route-27,spgemm_cluster,b863579,retune,-0.08567,,-0.00776,,,,,pilot on the engine's tree views at 5 threads; job inputs through three HB4 delay cells each from the retune's hold repair
2026-12-26,rtl-5,spgemm_cluster,20af40c,function,,,,,,,,throughput change of the engines and the collector: rate1_random 1125/732 rate2_random 1693/1360 rate2_repeat 1750/1402 rate3_short 1845/1706 rate4_short 1874/1826 rate5_short 1880/1844 at 1-/20-cycle reads; design review R41 (hang) mended
2026-12-26,mutants-7,spgemm_engine,20af40c,function,,,,,,,,"28 of 30 and 20 of 20 (survivors: bfetch travel1, bank[2] value enable)"
2026-12-26,mutants-7,spgemm_cluster,20af40c,function,,,,,,,,"27 of 30 and 19 of 20 (new control survivor: wb_collector room upper half bit 9 on a borrow, caught by the wb_stress unit bench)"
2026-12-26,route-27,spgemm_cluster,90b9e6f,global route,-0.62916,-101.22628,-0.22786,61,,,,pilot; clock detours: 539 of 1338 clock nets over 1.5 times their box (up to 10.65) on M6 and M7; repair stopped
2026-12-26,route-28,spgemm_engine,uncommitted,clock tree,0.02119,0.0,0.01459,,,,,engine RTL of commit 20af40c; fixed outline 165.365 um square; starting utilization 55.1%; 8 threads
2026-12-26,route-28,spgemm_engine,uncommitted,global route,0.00614,0.0,0.01501,0,,,,wire 590923 um; setup -102.1 ps before the repair
2026-12-26,route-28,spgemm_engine,uncommitted,detailed route,,,,,0,,,26704 5045 4166 468 83 9 9 0 after rounds 0 to 7
2026-12-26,route-28,spgemm_engine,uncommitted,eco,0.0052,0.0,0.0100,,0,,,vt_swap stopped twice in the timer (a path read after a swap or after another search) and was mended; 55 cells and 20 clock buffers to SLVT and 29 slower for hold
2026-12-26,route-28,spgemm_engine,uncommitted,signoff,0.005231,,0.010043,,0,,27345.6,SIGNOFF FAIL: ir VDD 1.196% on the last rail under the west run buffer; clock slew 65.0 ps at TT on 12 sorter registers of leaves spanning up to 104 um; record (cell area 9325.5 against 9106.8 of the RTL before)
2026-12-26,route-29,spgemm_engine,uncommitted,clock tree,0.01869,0.0,0.01453,,,,,SRAM grid halo 0.5 um above and below a macro; 11 leaves split by 26 buffers
2026-12-26,route-29,spgemm_engine,uncommitted,global route,0.01201,0.0,0.01500,0,,,,
2026-12-26,route-29,spgemm_engine,uncommitted,detailed route,,,,,0,,,27106 4952 3875 480 110 54 31 31 3 2 2 0 after rounds 0 to 11
2026-12-26,route-29,spgemm_engine,uncommitted,eco,0.0053,0.0,0.0111,,0,,,68 cells and 15 clock buffers to SLVT and 1 slower for hold
2026-12-27,route-29,spgemm_engine,uncommitted,signoff,0.005282,,0.011068,,0,,27345.6,SIGNOFF FAIL: the split buffers and their nets shared names (clock_split_N) so the netlist could not be read (gatesim equiv rtl structure crossings power ir) and 26 nets had no parasitics; clocks passed (slew)
2026-12-27,route-30,spgemm_engine,d6fa5e1,clock tree,0.01869,0.0,0.01453,,,,,split nets named clock_split_N_net; tree as run route-29
2026-12-27,route-30,spgemm_engine,d6fa5e1,global route,0.01201,0.0,0.01500,0,,,,
2026-12-27,route-30,spgemm_engine,d6fa5e1,detailed route,,,,,0,,,27106 4952 3875 480 110 54 31 31 3 2 2 0 after rounds 0 to 11
2026-12-27,route-30,spgemm_engine,d6fa5e1,eco,0.0053,0.0,0.0111,,0,,,68 cells and 15 clock buffers to SLVT and 1 slower for hold
2026-12-27,route-30,spgemm_engine,d6fa5e1,signoff,0.005282,,0.011068,,0,61979,27345.6,SIGNOFF PASS 28 checks (record written); IR 0.320% VDD 0.317% VSS; mutants 28 of 30 and 20 of 20; scan flush of both chains passes
2026-12-27,rtl-6,spgemm_cluster,uncommitted,function,,,,,,58161,,dispatcher change for A rows of one and two entries in a scratch clone of commit 5cbd913: rate1_random 1717/1082 rate2_random 1922/1703 rate2_repeat 1959/1930 rate3_short 1849/1804 at 1-/20-cycle reads; design review R52 (a split row's span hangs); not taken into the tree
2026-12-27,rtl-6,spgemm_cluster,uncommitted,placement,-0.1433,-53.6095,-0.0585,,,,,ideal clocks at SS; 651 failing endpoints in the dispatcher and 142 from the task queues' ready (commit 5cbd913: -0.1905 and -7.9073 on 92)
2026-12-27,route-31,spgemm_cluster,5cbd913,synthesis,,,,,,55545,21563.9,top of the current RTL on the engine of run route-30; 8 threads
2026-12-27,route-31,spgemm_cluster,5cbd913,placement,-0.1905,-7.9073,-0.0578,,,,,ideal clocks at SS; worst from u_dispatcher.cr_col[1] to next_hot[6]
2026-12-27,route-31,spgemm_cluster,5cbd913,clock tree,-0.03994,-0.82308,-0.09791,,,,,after the tree step's repair
2026-12-27,route-31,spgemm_cluster,5cbd913,retune,-0.07474,-1.22269,-0.02078,,,66124,,the job port's inputs through hold cells (u_desc_port.pin_data[24] -84.1 ps); placed cells 66124 with 4888 hold buffers apart (make targets)
2026-12-27,route-31,spgemm_cluster,9bd7290,global route,-0.07207,-2.66748,-0.0102,0,,,,before the repair; clock nets 53627 um against 53530 um routed alone; 0 gcells over after 36 rounds (45 minutes)
2026-12-27,route-31,spgemm_cluster,9bd7290,global route,-0.0204,,,0,,,,"repair stopped with signal 11 in GlobalRouter::addDirtyNet after repair_design (957 buffers on 455 nets, 2655 s) and 141 rounds of repair_timing (-71.4 to -20.4 ps); no database written"
2026-12-27,route-31,spgemm_cluster,8302245,global route,-0.07288,-2.70852,-0.01082,0,,,,before the repair; the step of commit 5cbd913 again on the same tree database; 0 gcells over after 38 rounds (61 minutes); repair and detailed routing running at this record
