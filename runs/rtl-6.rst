Run rtl-6: a dispatcher for A rows of one and two entries, held out of the tree
================================================================================

On the RTL of commit 20af40c the dispatcher alone sets the rate of A rows of
one and two entries: no task waits for an engine, and one-entry rows leave
the issue stream every 7.1 cycles against a budget of 4.4 (Specification,
section Throughput). A change of ``rtl/dispatcher.v`` overlapped its stages
across rows, in a scratch clone built from commit 5cbd913:

- a complete plain row takes its record, is decided and sends its header in
  one cycle, with the engine chosen in that cycle;
- the count front reads a row's A entries before the row has a record;
- the count reader reads the next row's first word ahead and hands a row on
  as its last word ends;
- the value prefetch asks for a row's values once the row is handed on (a row
  later found empty or split drops them and reads them again), with a value
  queue of six beats (was five);
- the row walker takes two row pointers from one beat and holds eight rows;
- the extent walk reads on into the next record as soon as that record is
  handed on.

Rates from ``tests/throughput/run.sh`` (products per 1,000 cycles, 1-/20-cycle
reads):

.. list-table::
   :header-rows: 1

   * - Workload
     - Commit 20af40c
     - Change
   * - ``rate1_random``
     - 1,125 / 732
     - 1,717 / 1,082
   * - ``rate2_random``
     - 1,693 / 1,360
     - 1,922 / 1,703
   * - ``rate2_repeat``
     - 1,750 / 1,402
     - 1,959 / 1,930
   * - ``rate3_short``
     - 1,845 / 1,706
     - 1,849 / 1,804
   * - Bench workload
     - 1,900 / 1,881
     - 1,898 / 1,884
   * - ``rate6``
     - 1,903 / 1,872
     - 1,899 / 1,872

Three runs still miss 1,800. A record now lives about 34 cycles
(``rate1_random``, 1-cycle reads), 57 (``rate1_random``, 20-cycle reads) and
73 (``rate2_random``, 20-cycle reads), which with eight records sets 4.3, 7.1
and 9.1 cycles a row. At 1-cycle reads the lookahead window's one port
carries four accesses a row, and the issue stream waits about 1.5 cycles a
row for an extent. At 20-cycle reads ``rate2_random`` needs 5.7 reads a row
and has all 16 reads outstanding 28% of the time.

Synthesis of the top gave 58,161 cells against 55,545 for commit 5cbd913
(flops 15,257 against 14,910). Placed with ideal clocks at SS, setup read
-143.3 ps with 53.6 ns of negative slack (651 failing endpoints inside the
dispatcher down to -133.5 ps, and 142 from the task queues' ready into the
one-cycle header path down to -90.5 ps), against -190.5 ps and 7.9 ns (92
endpoints inside the dispatcher) for commit 5cbd913.

Design review R52 then showed a hang: a split row's extent walk could read on
into a record whose count was not yet complete, and once that count showed
the split, the walk's stop test had already been passed, so the row's span
took the next row's extents and waited for more (case ``spanahead``; 11 of
about 4,100 random cases). The review also found R51 in the current RTL (a
job of no rows ends ``READ_ERROR`` on an error at its one pointer read).

The change was not taken into the tree: it hangs on ``spanahead``, misses
1,800 on three runs, and adds about 650 failing endpoints at placement. The
case ``spanahead`` joins bench run ``r8_split``, and the bench gains the run
``random`` of R51 and R52. The bench, the four-state run, the unit benches,
the overflow trees and the mutants passed on the change (mutants PASS, four
survivors, none in the dispatcher); nothing of this run was laid out.
