Engine to GDS, its routed views and its first full sign-off
=============================================================

Engine RTL of commit 5977b42 (unchanged since), flow scripts of commits
b6ea2b5 to the commit that lands this record, ``make -f flow/flow.mk
engine-route NUM_CORES=11``, then ``engine-eco``, ``engine-final``,
``engine-views`` and ``engine-signoff``. The database before detailed routing
is that of run route-2 (the rebuilt clock tree, global route without
overflow).

Detailed routing
----------------

Eight passes, 1 h 19 min at 11 threads, 23.3 GB at its peak, no antenna
violation::

    Start 0th optimization iteration.   Number of violations = 23545.
    Start 1st optimization iteration.   Number of violations = 3459.
    Start 2nd optimization iteration.   Number of violations = 2792.
    Start 3rd optimization iteration.   Number of violations = 155.
    Start 4th optimization iteration.   Number of violations = 14.
    Start 5th guides tiles iteration.   Number of violations = 3.
    Start 6th guides tiles iteration.   Number of violations = 3.
    Start 7th stubborn tiles iteration. Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

With extracted parasitics the routed engine read setup -88.7 ps at the slow
corner (37 endpoints, TNS -846 ps) and hold -0.6 ps, against +6.7 ps and
+9.8 ps after the clock tree with placement parasitics.

ECO stage
---------

The resizer could not serve on the routed database. With the global router's
incremental mode on, ``repair_timing`` stopped at its first move::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'u_sorter/a_rd\[1\]$_SDFFE_PN0P_/QN' and net 'u_sorter/_00510_' at grid
    (147345, 88635): found route to 1 pins, expected 3

A full global route first routes nothing (``Routed nets: 0``), since every net
has wires, and without the router the resizer crashed at its first cell swap
(signal 11 in ``grt::GlobalRouter::addDirtyNet`` from
``odb::dbInst::swapMaster``). The ECO stage is now ``flow/vt_swap.tcl``: the
cells of failing setup paths take the same cell in SLVT, which has the same
footprint and pins, so that no wire changes, and one cell of a failing hold
path may take a slower flavor where setup allows::

    vt swap: round 0, 148 paths under 5.0 ps, 39 cells to SLVT
    ...
    vt swap: after, 68 cells to SLVT, 0 slower for hold
    worst slack max -50.1
    tns max -63.7
    worst slack min -0.6

What remains is a clock-gating check in the hash accumulator
(``u_hash_accum/_43487_`` to the enable of ``u_hash_accum/_43486_``): the
gate's clock comes 111 ps before the launching register's and the gate wants
72 ps of setup, and the path is SLVT throughout, with two stages of 108 and
182 ps that only resizing or buffering, and so new wires, can shorten.

The first run of this stage extracted the parasitics in its own session and
wrote the database after, which drops the router's patches; sign-off found no
patch and thousands of minimum-area and corner-spacing errors (below). The
extraction now has a session of its own (``flow/extract.tcl``), and the swap
reads its SPEF.

Final database and views
------------------------

The finished engine has 147,991 instances: 85,588 fill cells, 3,795 taps and
58,608 others (10,818 registers, 158 clock gates, 1,426 clock buffers and 840
clock inverters, 4,301 repair buffers). The flow's own drop analysis, fed
over the engine's straps, reads 10.0% on VDD and 8.2% on VSS; sign-off's
figure is in the table below.

The routed views, one corner a session, give an insertion delay of 262.0 ps
at the slow corner, against 411.3 ps in the clock-tree abstract on which the
top's tree was first built. The top's clock chains to the engines are tuned
again to the routed views (``flow/cluster/engine_retune.tcl``).

.. image:: ../doc/images/engine_routed.png
   :width: 400

(The picture is the flow's final report, ``reports/final_all.webp.png``.)

Full sign-off
-------------

``signoff run signoff/spgemm_engine.toml`` on the database of the first ECO
run, whose patches were dropped, failed structure (33 unread inputs), lvs
(8 M2 shapes of the database missing from the GDS) and routing (14,576
minimum-area errors on M2, 5,384 corner-spacing errors on M3 and more, with
the note ``no wire has a patch: extract_parasitics drops them``); it was
stopped there.

The second run, on the database of the corrected ECO stage (commit 83dc5b9),
ended::

    SIGNOFF FAIL spgemm_engine (not signed off): 22 passed; failed: gatesim,
    rtl, ir, slack, electrical, record

Passed: lock, design, size, structure (the 34 unread inputs listed), placement,
crossings, grid, equiv, lvs, bench, parasitics, corners, coverage, power,
routing, macros, exceptions, constrained, clocks, sdc, drc, mutants. Failed::

    FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 90 pins over; worst u_hash_accum/_31439_/A 0.4295 ns (at most 0.32)
        fail slew/func/TT: 22 pins over; ... fail slew/func/FF: 21 pins over
    FAIL  slack        33 of 36 items passed
        fail setup/func/SS: -0.05013 ns (at least 0), u_hash_accum/_43487_/QN to
        u_hash_accum/_43486_/ENA; 3 of 22534 endpoints miss, by 0.06368 ns in all
        fail hold/func/FF: -0.000607 ns (at least 0), u_fp64_mul/combine_tag[23]$_DFFE_PP_/QN
        to u_hash_accum/queue_entry[1][54]$_DFFE_PP_/SI; 1 of 22534 endpoints miss
    FAIL  ir           0 of 2 items passed
        fail drop/VSS: 0.56671 % (at most 0.4), 3.97 mV at sram_clock_buffer_6 (128.952, 42.12)
        fail drop/VDD: 0.56686 % (at most 0.4), 3.97 mV at sram_clock_buffer_1 (18.846, 42.39)
    FAIL  gatesim      0 of 24 items passed
        fail synth/test=workload: fails from seed3, ones: %Error: bcache.v:242:
        Assertion failed in spgemm_cluster_tb.dut.u_bcache: 'assert' failed.
    FAIL  rtl          4 of 6 items passed
        fail registers: 3802 of 10597 registers' next states differ from the RTL:
        u_sorter.cell_col[1][0], ...
        fail macros: 208 of 750 macro inputs differ from the RTL: ...
    ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for spgemm_engine: run once with --record, and commit it

Figures of that run: 56,616 cells at synthesis, core 27,313 um2, cell area
8,974 um2, wire 463,480 um, power 68.0 mW, 1,863 products per 1,000 cycles.

What the misses are:

- The unread inputs of the first run are the engine's B return word bits
  63:32 and task word bit 127, which the formats hold at zero (interface,
  section Memory formats; units, section Task words); they are now listed.
- gatesim: with every register starting at one (the third seed), all 24 runs
  stop at the first clock edge, where the top's cache asserts that a tag write
  holds no duplicate tags (``rtl/bcache.v``, line 242). Its reset input
  ``cache_rst_n`` is a plain register copy of the synchronized reset and holds
  its power-up one for that edge, while the cache's clear is active from its
  own power-up value. The first two seeds (zero, random) did not fail. A reset
  edge before the first clock edge in the bench was tried and did not change
  it (the copy register still starts at one). The bench now turns the
  design's assertions off until ``rst_n`` has been low for six ``pclk``
  periods; ``signoff run --only gatesim`` on the same netlists then passed
  24 of 24 (verification document, section Gate-level runs).
- rtl: 3,770 of the 3,802 are registers without a partner by name (294 of the
  RTL, such as ``u_sorter.cell_col[7][*]``, and 239 of the netlist have none),
  32 differ (``u_sorter.cell_col[1][0]`` to ``[31]``) and 16 are undecided.
  The final netlist is proved equal to the synthesized one, and the bench
  passes on it for two seeds; the correspondence is not yet analysed.
- ir: the worst drop is at the SRAM clock buffers (BUFx12) beside the macros.
- slack and electrical: resizing or buffering on the routed database, which
  the resizer cannot do here.

A third run, with ``--record`` on the same database and commit 57563bd,
wrote the engine's 16 figures to ``runs/signoff.csv`` (the file is written
by ``signoff run --record`` and committed as it came) and otherwise ended as
the second::

    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL spgemm_engine (not signed off): 22 passed; failed: gatesim,
    rtl, ir, slack, electrical
