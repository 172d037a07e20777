Top clock tree balanced again, and tuned to the routed engine
==============================================================

Top RTL of commit 28ec28e (frozen), the placed top of run place-6, flow
scripts of commits b6ea2b5 to 76fd756. ``make -f flow/flow.mk cluster-cts
NUM_CORES=4`` on the engine's clock-tree views, then ``cluster-retune`` on the
routed engine's views (run route-3), then global routing.

Where hold failed on the first tree
-----------------------------------

The tree of run place-6, read with the tree's wire model (M5), had setup
-180 ps and hold -112 ps before repair. Two causes showed in the paths.

The register tree's two halves differed: ``clkbuf_1_0_0_clk_regs`` and
``clkbuf_1_0_1_clk_regs`` took 66.8 and 70.8 ps at the fast corner on long
wires, against 23.6 and 47.2 ps on the other half, so that the return
registers ``u_xbar.u_cret0.cret_data`` were clocked 154 ps after
``u_xbar.return_data``, which feeds them directly::

    clkbuf_5_27_0_clk_regs/Y   429.3 (launch branch)
    clkbuf_5_11_0_clk_regs/Y   567.3 (capture branch)
    -89.4   slack (VIOLATED)

The tree builder balances before the legalizer moves the buffers that fell
over the engines (up to 90 um). ``flow/cluster/clock_balance.tcl`` now gives
each tree cell the mean late arrival of the registers below it, bottom up, and
puts a chain of buffers ahead of each child whose mean lies more than 10 ps
under its latest sibling's::

    clock balance: pass 0, 303 chains of 367 buffers, for 12143 registers at a mean of 926.4 ps (slow, late) as planned
    clock balance: pass 1, 278 chains of 278 buffers, for 12143 registers at a mean of 968.1 ps (slow, late) as planned
    clock balance: 12143 registers at a mean of 968.8 ps (slow, late)

A first version balanced top-down on means taken before any chain, which
counted a child's own chains twice and raised the mean to 1,002 ps; it was
not kept. The mean insertion rises by about 140 ps either way.

The port registers were the other cause. Every input port path is launched at
the early arrival of the register nearest the mean and captured at the late
arrival of its own register, with 5% derate on each and no common path
credited, which costs about 85 ps at the slow corner and 50 ps at the fast
corner before any skew (``m_axi_rdata[78]`` to ``u_axi_master.fill_data[78]``,
-112 ps). An attempt to aim each port register a little off the mean, by
hanging it on an earlier net of its branch or behind delay buffers, did not
converge in three rounds (353 of 791 registers still off their aim, the
farthest +88 ps) and was not kept; hold repair pads these paths instead.

Tree and repair on the engine's clock-tree views
------------------------------------------------

With the balance, the tree step repaired setup from 250 endpoints to -0.28 ps
and hold from 4,384 endpoints (-112 ps) to +9.73 ps with 3,495 hold buffers,
in 46 minutes at 4 threads.

Engine chains on the routed engine's views
------------------------------------------

The routed engine's insertion is 262.0 ps at the slow corner and 153.2 ps at
the fast corner, against 411.3 ps (slow) in its clock-tree abstract.
``flow/cluster/engine_retune.tcl`` rebuilds each engine's chain for the views
that the flow reads. Timed at the slow corner (pins within -12 to +12 ps of
662.9 ps), hold repair found the engines' outputs into the top missing by up
to 106 ps (``u_wb3.entry0``), added 5,521 hold buffers and left setup at
-83.8 ps, and global routing overflowed::

    congestion-5.rpt: 11,903 edges over, 9,288 horizontal, nearly all within
    x 100 to 250 um, y 150 to 300 um: the channels' crossing

(the same step at the platform's 25% layer reserve, before the retune, had
6,392 after five rounds and 2,815 after ten). The chains are buffers alone,
whose delay shrinks at the fast corner more than the top's tree with its long
wires: measured at the fast corner, the pins were 146 ps early::

    retune: engine clock pins are due at 443.3 ps (fast), the engine's insertion is 153.2 ps
    retune: u_engine0 clock pin at 297.7 ps (fast) with 10 more (14.8 ps a buffer), due at 443.3 ps

Timed at the fast corner instead::

    retune: u_engine0 clock pin at 448.6 ps (fast), due at 443.3 ps; 705.0 ps (slow) against 662.9 ps
    retune: u_engine1 clock pin at 446.8 ps (fast), due at 443.3 ps; 710.7 ps (slow) against 662.9 ps
    retune: u_engine2 clock pin at 448.1 ps (fast), due at 443.3 ps; 704.2 ps (slow) against 662.9 ps
    retune: u_engine3 clock pin at 445.5 ps (fast), due at 443.3 ps; 708.6 ps (slow) against 662.9 ps

Repair then found 1,055 hold endpoints and added 3,079 hold buffers; setup
-10.9 ps (TNS -10.9 ps), hold +7.2 ps, with placement parasitics. Global
routing on this database, with 15% of each layer held back, follows.

Global route on the retuned tree
--------------------------------

With 15% of each layer held back, the first five rounds left 4,608 edges
over (3,786 horizontal), again at the crossing: 1,566 within x 150 to 200 um
and y 200 to 250 um, 847 west of it. A count of the clock-tree database over
x 100 to 250 um and y 150 to 260 um (the crossing and the west half of the
horizontal channel, between the engines' edges at y 211.1 and 223.1 um) found
4,542 hold buffers, 2,743 other buffers of the flow, 1,056 cells of the four
write-back buffers and 442 clock cells: the channel carries the engines'
buses and the cells that pad their hold. After all twenty rounds (71 min)
2,087 edges were still over, most of them on M6, with 17.7% of all
resources used::

    M2             1386196        306136           22.08%             8 /  0 / 158
    M4             1390412        291926           21.00%             7 /  0 / 258
    M6             2073216        324082           15.63%             9 /  1 / 1317
    M7             3336767        317892            9.53%             1 /  5 / 165
    Total         11501631       2031527           17.66%            25 / 19 / 2087
    [ERROR GRT-0116] Global routing finished with congestion.

Detailed routing was not started.

Leads for the next pass, each to be judged at global route:

- hold on the engines' outputs is padded inside the engine, where the core is
  56% full, by a hold requirement at its output ports (a negative
  ``set_output_delay -min`` in the engine's SDC and its port budget), so that
  the top's channel keeps its tracks for the buses;
- the write-back buffers' entry registers stand where the channels widen, or
  in the south band, rather than at the engines' pins in the channel;
- a shallower top tree: the mean register arrival is about 925 ps at the slow
  corner, and the derate on it is what the port and interface paths pay.
