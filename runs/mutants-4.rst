Engine mutants after the lookup stop fix
========================================

RTL and bench of commit 86c656a with the lookup stop kept for each task in
``bfetch``, ``eng_busy`` removed, tail lines answered with ``SLVERR`` in
``r5_limits`` and a reset of three edges under load in ``r3_reset``.
``signoff run signoff/spgemm_engine.toml --only mutants -j 2``, 10.7
minutes, mutants drawn inside ``dut.u_engine0``::

    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    control pass 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

Survivors 6 and 11 of run mutants-3 are gone with the logic they mutated
(``task_queue`` busy and the cursor's stop flag). Their places in the draw
now hold a lost reset of the task queue's level, caught by the short reset in
``r3_reset`` (a longer reset hides it, because ``bfetch`` takes every queued
word while it is itself in reset), and the cursor's mark in ``skip_go``,
caught by ``r8_split``.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why the ports do not show it
   * - 1, ``bfetch`` overflow guard counter bit 0
     - Needs three slices on engine 0 within six cycles.
   * - 7, a value macro's chip enable stuck at 1
     - The extra read's data is never sampled.
   * - 16, ``sorter`` merge take stuck at 1
     - Needs a summary taken while a header is stalled.
   * - 17, ``bfetch`` release pending stuck at 0
     - A victim always exists, so a missing release changes no result.
   * - 22, ``sorter`` header flag stuck at 1
     - The collector samples the flag only on headers.

The engine stays on the pending list, one mutant short of the bar.
