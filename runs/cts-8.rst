Top clock tree as one tree, engine chains inside it, and the crossing's capacity
=================================================================================

Top RTL of commit 28ec28e, the placed top of run place-6 (synthesis script of
commit c092f6b), the routed engine's views of run route-3. Clock tree, retune
and global route as in run cts-7 (``make -f flow/flow.mk cluster-cts``, then
the flow's ``do-5_1_grt``), with the tree scripts of commit ad8065f in an
earlier form: the engines' chains were started for the registers on both
sides of their ports, and the APB clock was not balanced. The global route
without reserve on M6 and M7 is that of commit 7efd0e0.

Where the hold buffers went
---------------------------

Run cts-7 left 15,095 hold buffers at the top. Counted by the first register
or gate that each chain feeds, 4,493 padded the four write-back buffers, 1,289
the cache, 744 the AXI read port and 4,600 gates of unnamed logic. The paths
showed the cause. The tree builder puts clock gates among its macro sinks and
builds them a tree of their own, which parted from the registers' tree at the
clock port (``Clock net "clk" for macros has 188 sinks``, ``Clock net
"clk_regs" for registers has 3066 sinks``), and the engines' chains started
ahead of the tree. Common path pessimism removal then credits nothing beyond
the clock port's wire buffers, and each path between a gated and an ungated
register, or from an engine into the top, pays the 5% derate on the whole
insertion of both sides::

    u_bcache.buffer_high[0][247] (gated) -> u_bcache.gen_bank[3].u_bank.u_macro/wd_in[119]
      clock reconvergence pessimism   -13.2
      slack (VIOLATED)                -78.9     (fast)
    u_engine0/wb_data[3] -> u_wb0.entry1[3]
      clock reconvergence pessimism   -68.9
      slack (VIOLATED)                -63.3     (slow, min)

Changes, judged by the hold repair and the first rounds of global routing
-------------------------------------------------------------------------

==========================================  ============  ===============  ===================
tree                                        hold cells    hold TNS before  global route, edges
                                                          repair (ns)      over after 5 rounds
==========================================  ============  ===============  ===================
run cts-7 (two trees, chains at the root)   15,095        (two repairs)    4,608
chains started inside the tree              13,229        -135.7           2,141 after 20
one tree, chains inside it                  10,596        -101.4           4,171
==========================================  ============  ===============  ===================

The engines' chains now start on the ungated net of the tree that shares the
most clock path with the top registers that each engine's ports reach
(``flow/cluster/engine_feed.tcl``, ``engine_tap``): 362 ps at the fast corner,
against a due time of 393 ps at the engine's pin. With ``-no_insertion_delay``
the tree builder builds one tree for gates and registers; the balance after
the tree now counts the registers on a net as one child, so that the gates'
branches, about three levels deeper, are matched (1,590 and 466 buffers in two
passes, mean arrival 909 ps slow against 969). The tree step repairs setup
only, and the retune repairs hold once, after the chains are tuned. Grouped by
start and end unit before repair, the one tree left the cache's own paths
(1,320 endpoints, 44.9 ns in all, against 1,520 and 68.7 ns), the east
engines' write-back (259 and 258 endpoints, 30.7 and 31.9 ns) and the APB
registers (498 endpoints, 14.0 ns) as the largest. The east engines' chains
had been placed for registers that feed the engines as well as for those that
they feed, and started where their write-back registers shared little; the
taps now count only the registers that an engine's outputs reach. The APB
clock's tree was not balanced; it now is. Neither change is in the table.

The crossing
------------

The hold buffers were not what overflowed. In the last report of the run
with the chains inside the tree (twenty rounds, 2,105 edges over in the
report), most of the overflow lies over the engines' edges beside the
crossing, where M6 is the only layer that runs east-west (gcells of capacity
3, or 0 under the engine's straps), and in the horizontal channel:

=========================  =====================  =======
region (um)                edges over             share
=========================  =====================  =======
x 150-225, y 200-250       1,012 (horizontal)     48%
x 325-350, y 200-250       263 (horizontal)       12%
elsewhere, and vertical    830                    39%
=========================  =====================  =======

790 nets of the placed top cross x = 181.8 um (the crossing's centre) within
y 200 to 235 um. Through the keep-out, where M1 to M3 are closed, the 12 um
channel offers about 250 M4 and 187 M6 tracks, some 370 after the router's
15% reserve, and the engines' edges add M6 between their straps. The channels
held 2,796 cells west of the crossing (1,093 gates, 570 hold buffers, the
write-back and task registers of the west engines) and 5,723 east of it (847
registers of the crossbar, 1,714 gates, 1,495 hold buffers): the engines'
interface logic and its placement buffers, so that the west engines' tasks,
lookups and write-back, and the local wiring of all of it, met at the
crossing.

Channels kept clear by the global placer
----------------------------------------

Judged by five rounds of global routing on the placed database, before any
clock tree (``global_route -congestion_iterations 5``, the flow's layer
settings), the placement of run place-6 already overflows, so the congestion
comes from the placement and not from the tree's hold buffers. Two placements
with soft blockages over the channels, which the global placer keeps clear
(an own script ahead of the global placement, since removed), did far worse:

==============================================  ============  ==========  ===========
placement                                       edges over    of them M6  wirelength
==============================================  ============  ==========  ===========
run place-6                                     2,707         1,910       1,054 mm
both channels blocked, whole length             36,489        30,977      1,626 mm
vertical channel, and 40 um either side of the  26,911        24,364      1,239 mm
crossing in the horizontal one
==============================================  ============  ==========  ===========

Every engine pin lies on the engine's edge at the horizontal channel (x 46.6
to 134.7 um of 166.4 in its own frame). With the interface logic pushed away,
each of those wires runs east or west over the engines, where M6 is the only
layer for it and the gcells offer 3 tracks, or none under the engine's straps.
Blocked over their whole length, the channels also cost timing: after the
tree, setup repair stood at -131 ps (627 endpoints) when it was stopped. The
second placement failed legalization on one long-wire buffer over an engine
(DPL-0036), and its routing was judged on the database before legalization.

No reserve on M6 and M7
-----------------------

The router held 15% of every layer back, on M6 too, where over the engines it
had 3 tracks a gcell to give. With nothing held back on M6 and M7 (the lower
layers keep 15%), five rounds on the placed top of run place-6 left 683 edges
over, against 2,707 (M6 455 against 1,910, M4 113 against 497, M2 103 against
269). On the one-tree database above, all twenty rounds (44 minutes at 4
threads) left 95::

    M2             1386196        287301           20.73%             1 /  0 /  6
    M4             1390412        281068           20.21%             1 /  0 / 36
    M6             2714924        326707           12.03%             2 /  0 / 50
    Total         13112964       1864011           14.22%             4 /  3 / 95
    [ERROR GRT-0116] Global routing finished with congestion.

against 4,171 after five rounds and 2,087 after twenty in run cts-7. That
database predates the engine taps counted on output registers and the
balance of the APB clock, and reads the views of run route-3.

Open
----

Global routing without overflow is not reached (95 edges), so detailed
routing, the ECO, GDS and the top's sign-off wait. The next pass places the top
again on the engine of run route-4 and the synthesis of commit 47bc50c, with
the tree of this record, and is judged at global route. Leads if edges stay
over: the east-west demand through the crossing (the cache
lookups and returns of the west engines, the crossbar's registers in the east
channel, the write-back collector and dispatcher logic at the foot of the
vertical channel), and the placement of that logic along the channels rather
than at the crossing. Detailed routing was not started in this run.
