Synthesis after the area pass
=============================

Commit d787bcb (engine) and b3af5b5 (top), the flow's own Yosys step with the
same settings as the first synthesis (``-noabc``, hierarchical, slow corner,
no clock gating in the flow yet), ``RUN_LEN`` 8.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells before
     - Cells after
     - Flip-flops after
     - Cell area after (um2)
   * - ``spgemm_engine``
     - 100,709
     - 75,948
     - 10,791
     - 16,305 (9,285 without macros)
   * - ``spgemm_cluster`` (engines as black boxes)
     - 117,172
     - 64,603
     - 12,046
     - 21,875

Engine by unit (flow mapping): ``hash_accum`` 32,975, ``sorter`` 13,009,
``bfetch`` 10,331, ``fp64_mul`` 10,078, ``fp64_add`` 3,873, the engine's own
logic with the task queue 5,672.

What changed
------------

Data registers no longer reset, only control state does. The dispatcher was
rewritten around its lookahead macro (31,500 to 14,000 cells in a stand-alone
count with clock gating), the cache shares six fill line buffers and one
tag-write word, the engine's occupancy logic uses one decode a parity, and the
multiplier finishes both passes with one adder.

The same units counted stand-alone with Yosys's ``clockgate`` pass before
flip-flop mapping (``-min_net_size 8``) come to 45,320 cells for the engine
at ``RUN_LEN`` 8 (48,190 at 16, 54,125 at 32) and about 37,000 for the top's
units. The flow does not run that pass yet, which is most of the difference:
every enabled flip-flop still carries its load multiplexer.

``RUN_LEN`` 8 brings the engine nearest the planned 28,000 cells, and the
workload run still gives 1,864 products per 1,000 cycles (1,871 at 16).

Open
----

The top at 64,603 cells is above 1.5 times its locked size of 34,000, so the
sign-off size check would fail on this netlist. Clock gating in the flow's
synthesis is the next step.
