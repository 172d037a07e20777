Mutants after the second plan review's tests
============================================

Bench and RTL of commit 76073f9 (the second-review phases, the committed
configuration image and the split-row fix). ``signoff run ... --only
mutants``, one folder a level.

Top, 11 minutes::

    all pass 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
    control pass 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

Engine, 12.4 minutes, mutants drawn inside ``dut.u_engine0``::

    all fail 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
    control pass 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

Caught since run mutants-2: the adder's operand swap (survivor 4 then), by the
``specials`` case in ``r5_limits``, and the TOUCH skip (survivor 24), by the
rate floor of 300 products per 1,000 cycles on ``bigb`` (323 measured, 274
with the mutant). That floor guards the measured rate and is not a figure of
the specification.

Engine survivors:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why the ports do not show it
   * - 1, ``bfetch`` overflow guard counter bit 0
     - Needs three slices on engine 0 within six cycles.
   * - 6, ``task_queue`` busy inverted
     - It drives ``eng_busy``, which the top leaves open.
   * - 7, a value macro's chip enable stuck at 1
     - The extra read's data is never sampled.
   * - 11, ``bfetch`` stop mark stuck
     - The lookup past the range already walks on after a miss (listed
       failure in the verification document), so the mutant changes nothing.
   * - 17, ``sorter`` merge take stuck at 1
     - Needs a summary taken while a header is stalled; a probe counted none
       in four runs.
   * - 18, ``bfetch`` release pending stuck at 0
     - A victim always exists, so a missing release changes no result.
   * - 23, ``sorter`` header flag stuck at 1
     - The collector samples the flag only on headers.

The engine stays on the pending list.
