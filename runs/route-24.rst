Run route-24: the top's global route converges with the horizontal channel at 60%
==================================================================================

The top of commit 8fa0dfd (the read-error marks, before the dispatcher's
record change) on run route-22's engine, rebuilt on a new machine, at 8
threads (``make -f flow/flow.mk cluster-final-odb``). It was laid out to learn
whether the spreading of commit c0d60b1 lets the global route converge, and
was carried through its global route and into detailed routing.

Synthesis gave 50,779 cells (20,916.7 um2). At placement the worst setup path
was new, -21.8 ps from ``u_wb3.read_hot`` through the collector's pick of the
slice mark into ``slice_count``; commit b765769 decodes each engine's header
against its own mark before the pick.

Global route
------------

Spreading before the global route::

  spread bank channel: 5837 moved, mean 1.78 um, at most 23.0 um
  spread horizontal channel west: 1521 moved, mean 2.25 um, at most 10.0 um
  spread horizontal channel east: 1398 moved, mean 0.05 um, at most 0.0 um

=====================  ==========  ==========
gcells over capacity   route-22    route-24
=====================  ==========  ==========
after round 10         941         293
after round 20         30          82
after round 30         143         38
final                  (stopped)   0
=====================  ==========  ==========

::

  [INFO GRT-0096] Final congestion report:
  Total         12920712       1915563           14.83%             0 /  0 /  0
  [INFO GRT-0303] Global routing runtime = 01:00:54

The rest of the overflow after round 10 lay in the horizontal channel
(y = 200 to 240 um, x = 100 to 200 um) and where it meets the bank channel
(x = 340 um). Runs route-15, route-18 and route-20 had ended their global
routes with 36, 22 and 13 gcells over, and route-22's did not converge.

Timing
------

After the retune on placement parasitics setup read -126.35 ps and hold
-23.95 ps (run route-23: +0.67 and -25.2). The worst setup paths run from
``desc_data`` into ``u_desc_port.pin_data``, behind three hold cells
(HB4xp67, 430 ps at SS) that the tree stage's hold repair had put on each
input. At FF the input delay counts from the clock's mean arrival, 541.1 ps,
while ``u_desc_port.pin_data[21]`` is clocked at 656.8 ps, so the hold check
asked for about 120 ps of delay on a path with none. At SS the same
register is clocked below the mean (813.9 ps at the setup capture against
904.6 ps), so the port registers' place against the mean differs between
the corners. The global route's repair started from -122.9 ps on 166
endpoints and cannot remove hold cells, but it resized and buffered its way
to setup +0.22 ps and hold +8.79 ps in 1,258 seconds::

  worst slack max 0.22
  worst slack min 8.79
  tns max 0.00

The cause on the tree is not yet mended; the next top run shows whether it
returns on the current RTL. Detailed routing of this database was running at
this record; its ECO and sign-off were not run.
