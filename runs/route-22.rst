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

The same layout was signed off again from the tree of commit a6bc8f2,
whose dispatcher reads B extents further ahead (run rtl-3), since the
engine's bench is the top's: ``SIGNOFF PASS``, 28 checks, the same slack,
drop, mutants and coverage, the bench's sustained rate 1,835 and power
68.64 mW (``runs/signoff.csv``).

The hold slack of +2.3 ps at FF is the engine alone. Flat timing of an
earlier layout (run flat-1) found no hold miss inside the engines; this
layout's flat timing waits for the top's routed netlist.

Top
---

The top of commit 3337e42 on this engine's views, at 8 threads
(``make -f flow/flow.mk cluster-grt``). Synthesis gave 49,909 cells
(20,777.9 um2; run route-21: 49,846). The die is 428.652 x 392.850 um
(168,396 um2) on the 165.451 um engine.

Spreading after global placement at 45% of each 1 um stretch moved 6,633
cells of the bank channel (4.68 um on average, 14.0 um at most), and
nothing in the horizontal channel, which stays under the bound at this
stage. Before the global route, at 55% with the registers, clock gates and
tree held::

  spread bank channel: 5946 moved, mean 1.47 um, at most 20.0 um
  spread horizontal channel west: 2057 cells to move (231 um2) and 450 um2 staying; 1901 moved, mean 11.00 um, at most 30.0 um
  spread horizontal channel east: 2176 moved, mean 4.13 um, at most 12.0 um

The west half of the horizontal channel holds twice as much area in held
cells (the write-back buffers' registers and the tree) as in cells that
can move, so its gates are pushed up to 30 um from their registers.

After the tree, on placement parasitics: setup +0.20 ps and hold
-102.7 ps; after the retune and its hold repair, setup -78.0 ps
(total -127.9 ps, a few endpoints) and hold +2.1 ps. A trial top on early
engine views (written from the engine's tree database, in a folder of its
own) read setup -32.3 ps and hold -1.8 ps after its retune; it was stopped
in its global route to free the cores.

The global route did not converge. Its congestion reports counted 941,
30 and 143 gcells over after rounds 10, 20 and 30, and its rounds slowed
from about three to ten minutes (route-19: 234, 93 and 23 over, 40 rounds
in 35 minutes at 12 threads). After round 30 the overflow lay on the
horizontal layers of the horizontal channel's west half, 99 of the 143
gcells at x = 80 to 120 um, y = 210 to 220 um, where the spreading had
pushed the gates. The cell area of that channel (12 um tall, from
y = 210.09 to 222.05 um) on the tree database, by 20 um of its length::

  x (um)    registers  clock  buffers  hold  gates   share of the area
  0-40          0        0      5.0     0.2    0         1%
  40-60        58.3      5.2   19.7     0.2   6.6      37%
  60-80        37.2      8.2   13.1     0.7   4.8      27%
  80-100       76.9     10.3    2.3     0.5   8.8      41%
  100-120      64.2      8.3    9.1     8.6  17.7      45%
  120-140      79.5     16.3   50.8    10.4  26.1      76%
  140-157      52.5     19.5   22.8     3.6  27.6      62%

The stretch next to the keep-out is full, and the spreading, which keeps the
cells' order along the channel, carried its gates west along the channel,
so their wires to the held registers ran along it on the same horizontal
tracks. The run was stopped in round 30 of its global route, since the RTL
changed (run rtl-3). Commit c0d60b1 spreads the horizontal
channel before the global route to 60% (run route-20's bound there, where
its gates moved 1.9 um and the route ended with 13 gcells over) and keeps
55% in the bank channel.

The narrowed revision from this top's netlist stopped at its global route:
its bank channel holds 883 um2 of movable cells with room for 787 um2 at
55%. Its bound is 65% since the same commit.

Run route-23
------------

The top of commit c0d60b1 (the dispatcher of run rtl-3, the horizontal
channel spread to 60% before the global route) from synthesis at 8 threads
(``make -f flow/flow.mk cluster-final-odb``). Synthesis gave 50,410 cells
(20,868.5 um2). After the tree, on placement parasitics, setup +0.56 ps and
hold -111.0 ps; after the retune setup +0.67 ps and hold -25.2 ps
(run route-22: -78.0 and +2.1 ps). Spreading before the global route::

  spread bank channel: 5634 moved, mean 0.57 um, at most 15.0 um
  spread horizontal channel west: 1890 cells to move (214 um2) and 444 um2 staying; 1516 moved, mean 2.30 um, at most 11.0 um
  spread horizontal channel east: 1937 moved, mean 0.77 um, at most 3.0 um

(run route-22 at 55%: 11.0 um on average and 30 um at most in the west
half). Its global route, repair, detailed routing and sign-off were
running or waiting at this record.
