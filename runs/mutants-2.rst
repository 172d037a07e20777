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

Engine: the RTL of commit d787bcb with the bench of commit 1a3851e,
``signoff run signoff/spgemm_engine.toml --only mutants -j 6``, 5 minutes.
The mutants are drawn inside ``dut.u_engine0``::

    fail all: 70 % (at least 85), 21 of 30 caught (0 others proved equivalent)

Survivors: the overflow-guard counter of ``bfetch`` (bit 0 of its
decrement), the adder's operand swap (``a_max`` stuck at 0), the task
queue's ``busy`` inverted (it drives ``eng_busy``, which the top leaves
open), a value macro's chip enable stuck at 1, ``bfetch``'s ``mark_go`` and
``release_pending``, and the sorter's ``merge_take`` and ``mo_header``. The
row ``spgemm_engine:mutants:all`` in ``signoff/pending`` carries it until
better tests land.
