Engine from clock-gated synthesis to routing
============================================

Uncommitted tree on top of the engine RTL of run place-2, ``make -f
flow/flow.mk engine-...`` with 6 threads. Synthesis now runs the project's own
script (``flow/synth.tcl``), which adds Yosys's ``clockgate`` with the kit's
ICG ahead of flip-flop mapping. Scan is inserted by the project's odb scripts
and the clock tree is built and repaired by its own hooks.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-2
     - This run
   * - Cells after synthesis
     - 75,948
     - 57,300 (10,854 flops, 158 clock gates)
   * - Cell area after synthesis (um2, macros included)
     - 16,499
     - 14,665
   * - Core at 54%
     - 174.5 um square
     - 165.5 um square
   * - Placed cells, utilization
     - 71,958, 53.2%
     - 55,286, 56.5% (scan flops included)
   * - Placed setup WNS, TNS (slow, ideal clocks)
     - +23.1 ps, 0
     - +32.3 ps, 0

Scan
----

Every DFFHQN is swapped for the SDFH of the same drive and Vt right after the
floorplan (10,816 flops), and every clock gate's test enable moves to
``scan_en``. After global placement the flops are split at the median x into
a west and an east chain of 5,408 each and stitched in upright strips. After
the clock tree the chains are reordered along its leaves, late leaves first.
With the order by location alone, hold repair after the tree found 7,458
failing endpoints, nearly all of them shift paths between a gated and a free
branch (-33 ps at both corners, 50 to 75 ps of skew), and repair_timing stalled
at -34.7 ps with 3,000 buffers inserted. Reordered, 1,318 endpoints failed and
1,229 buffers closed them.

Clock tree
----------

The tree builder gives the SRAM clock pins a tree of their own, so they are
taken off before it runs and given one buffer each afterwards. Hung on the
nearest leaf net, 60 um away for the first bank, an SRAM was clocked 515 ps
after the port against 163 to 300 ps for the flops, and hold repair at its
inputs stalled. Fed three levels above the nearest leaf, with a BUFx12 at the
pin, the SRAMs are clocked with the flops or ahead of them. Clock gates hang
near the root, so their enables lose some 70 ps against the flops and the
gate's own 68 ps setup: the late ones get their clock one or more buffers
later before repair.

Routing
-------

The first global route did not converge (overflow 19,213 after five rounds,
22,703 after ten). About 7,000 cells had been placed in the 8 um pin channels
and the 2 um gaps of the macro rows, and nets between two channels crossed the
macros, which block M1 to M4. Soft placement blockages over the channels left
57 cells there, but the overflow moved to the 8 um band between the bank row
and the run buffers, which both the run buffers' channel and the first bank's
channel drain into (9,400 of 24,483). With the band at 16 um and the run
buffers' channel at 12 um, the overflow fell to about 3,000 to 12,000 edges
over thirty rounds and did not reach zero. Global routing then holds back 15%
of each layer instead of a quarter and leaves what remains to the detailed
router.

With 15% held back the overflow fell to 385 and rose again to about 3,000
within each round of thirty, and the router started round after round,
dropping the tree's double spacing from one clock net at a time. With those
rules removed before routing and twenty rounds, global routing ended with 128
edges over capacity (M2 46, M3 2, M4 76, M5 4) at 34.7% usage and 638 mm of
wire::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              572920        254673           44.45%             1 /  0 / 46
    M3              774897        377492           48.72%             0 /  1 /  2
    M4              611210        181022           29.62%             2 /  0 / 76
    M5              585271         69516           11.88%             0 /  1 /  4

repair_design on the global-route parasitics then inserted 221 buffers in 113
nets, and the incremental reroute that follows it in the flow ran for over
half an hour without finishing, so the run was stopped there.

Not run: detailed routing, fill, GDS, the routed views, sign-off and the scan
flush of the final netlist. The flush was run on the netlist after the clock
tree of the earlier trial floorplan (``tests/scan/run.sh``): both chains of
5,408 flops passed, and a copy with one scan input tied low failed (976 of
4,000 bits wrong).

Views for the top were written from the clock-tree stage instead
(``ABSTRACT_SOURCE=4_cts``, one corner a session, placement estimates): an
outline of 166.6 um square, and a tree latency at the flops of 252 to 428 ps
at the slow corner and 171 to 300 ps at the fast one, without the clock port's
driver. The mean register arrival with the driver is 377.1 ps (slow) and
240.9 ps (fast). These are estimates until the routed views replace them.
