Mutants after the reset-release checks
======================================

Top: commit dc589a2 with the bench of commit 543f65c, ``make mutants``
(``signoff run signoff/spgemm_cluster.toml --only mutants -j 8``), 10
minutes::

    all pass 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
    control pass 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The new check that each reset releases its ready outputs on exactly the
second edge of its own clock catches the APB reset synchronizer's first stage
stuck at 1 (survivor 22 of mutants-1). Of the remaining survivors, an
instrumented copy of the bench (scratch, not committed) showed that the
collector's header mask (survivor 12) and the sorter's fill close (survivor
5) never see the condition that the mutant changes in any run, so no test at
the ports can catch them.

Engine: commit dc589a2 with the same bench, ``make mutants``
(``signoff run signoff/spgemm_engine.toml --only mutants -j 8``), 4.4
minutes. The mutants are drawn inside ``dut.u_engine0``::

    fail all: 70 % (at least 85), 21 of 30 caught (0 others proved equivalent)

Survivors and what they change, from the RTL and from scratch copies with
each mutant in all four engines:

- No change at the ports: the task queue's ``busy`` inverted (it drives
  ``eng_busy``, which the top leaves open); a value macro's chip enable stuck
  at 1 (the extra read's data is never sampled); the sorter's ``mo_header``
  stuck at 1 (the collector samples the flag only where every engine's first
  beat is a header).
- Lookups, touches and protection only: ``bfetch``'s early stop of a B row
  above the range (words above it are still filtered), its TOUCH skip, and
  its RELEASE after a skipped slice (the cache always finds a victim).
- Observable but not reached on engine 0: the overflow guard counter's bit
  0 (the guard shrinks from six cycles to three), the sorter's
  ``merge_take`` stuck at 1 (caught by five runs when all four engines carry
  it, never when only engine 0 does), and the adder's ``a_max`` stuck at 0
  (needs an infinity met by a product on engine 0).

A trial run that sent every row of ``small`` and of ``r5_limits`` to every
engine caught nothing more and was not kept. The row
``spgemm_engine:mutants:all`` in ``signoff/pending`` carries the miss.
