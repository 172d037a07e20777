First synthesis of both levels
==============================

The first synthesis ran the flow's own Yosys step (ASAP7, slow corner,
``SYNTH_ARGS = -noabc``, hierarchical) on the first complete RTL, with
``RUN_LEN`` at 16.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flip-flops
     - Cell area (um2)
     - Planned cells
   * - ``spgemm_engine``
     - 100,709
     - 14,283
     - 19,372 (12,352 without macros)
     - 28,000
   * - ``spgemm_cluster`` (engines as black boxes)
     - 117,172
     - 17,519
     - 27,407
     - 17,000

Engine, by unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - ``hash_accum``
     - 39,012
   * - ``sorter``
     - 20,663
   * - ``bfetch``
     - 18,134
   * - ``fp64_mul``
     - 11,039
   * - ``task_queue``
     - 5,984
   * - ``fp64_add``
     - 3,755
   * - ``spgemm_engine`` glue
     - 2,112

Top, by unit (a separate Yosys run with the ASAP7 slow-corner Liberty):
``bcache`` 25,715, ``dispatcher`` 25,683 (with ``lookahead`` 5,427),
``xbar`` 5,829, ``wb_collector`` 5,731, the four ``wb_buffer`` 5,248,
``axi_master`` 4,019, the four ``task_stage`` 2,140, ``desc_port`` 1,714 and
``apb_regs`` 1,264.

Diagnosis
---------

Both levels are three to seven times their plan. Registers drive the count:
an ASAP7 flip-flop with a synchronous reset and a load enable maps to about
four cells (the flop, an inverter on its QN output, a reset gate and an enable
multiplexer), and the first RTL resets every register and keeps wide queues
in flops. ``-noabc`` also leaves the inverters and buffers that ABC would
absorb.

Fix
---

Data registers lose their reset, so that Yosys's ``clockgate`` pass can
replace the per-bit enable multiplexers of each register group by one clock
gate, and the widest stores (the dispatcher's row queues, the cache's fill
line buffers, the engine's product and task queues) are narrowed by design.
The figures after that pass are in the next record.
