Run rtl-4: short A rows, and slices that lost products to a read error
=====================================================================

Two faults at the ports, each with a case that fails on the RTL of commit
26a50fd.

Throughput with A rows of three to five entries
-----------------------------------------------

With A rows of n entries naming B rows of 8 entries over 3n columns, the
rate stayed far below the goal (``tests/throughput/run.sh``, one timed job
of 1,000 rows). At n = 3 and 1-cycle reads a row took 18.3 cycles where four
engines need 12, and each engine waited for a task in 89% of its cycles.
Three causes were found in turn:

- The lookahead memory's single port carried 3n + 5 accesses a row, four
  of them for the row's two record words, which bounds the cluster at
  1.71 products a cycle at n = 3. The records are now registers.
- At 20-cycle reads the count reader handed one row at a time to a
  one-row sum stage, which waited for the row's last pair, so two rows
  took at least 31 + 2(n - 1) cycles. A queue of four rows now lies between
  count front and count reader, and the pair lengths are summed in record
  order while the count reader goes on.
- Each short row started with an empty extent pipeline, and its A values
  were asked for only after the row before had asked for all of its own.
  The extent walk now reads on into the next complete, unsplit record, and
  the value prefetch runs over records as far as its queue has room.

With the dispatcher mended the engines were fed, but their product buffers
were held 13.6% of the cycles on ``rate3_short``: every slice met the same
few columns as the slice draining before it and waited for each of their
slots. The slice parity now inverts the top bit of the home slot, so
consecutive slices probe opposite halves of the table.

Sixteen records of 128 bits with a read-modify-write of the count took the
dispatcher from 17,508 to 24,057 ASAP7 cells (synthesized alone). Eight
records of 118 bits, each field group with one writer and one read port,
give 19,056.

====================================  =============  =============
workload (1-/20-cycle reads)          26a50fd        7716469
====================================  =============  =============
``rate3``, one job of 1,000 rows      1,319 / 1,138  1,823 / 1,813
``rate4``                             1,554 / 1,459  1,916 / 1,908
``rate5``                             1,674 / 1,690  1,931 / 1,924
``rate6``                             1,803 / 1,772  1,863 / 1,834
``rate7``                             1,855 / 1,810  1,873 / 1,848
bench workload                        1,868 / 1,835  1,875 / 1,856
``rate3_short``, four jobs of 42      1,241 / 1,052  1,710 / 1,655
``rate4_short``                       1,467 / 1,344  1,811 / 1,767
``rate5_short``                       1,594 / 1,556  1,836 / 1,799
====================================  =============  =============

::

  workload +case=rate3 +latency=1: 1823 products per 1000 cycles
  workload +case=rate3 +latency=20: 1813 products per 1000 cycles
  workload +case=rate3_short +latency=1: 1710 products per 1000 cycles, FAIL
  workload +case=rate3_short +latency=20: 1655 products per 1000 cycles, FAIL
  workload +case=rate5_short +latency=20: 1799 products per 1000 cycles, FAIL

The short workloads still fail. Over four timed jobs of 42 rows the
engines' first and last 250 cycles and the slice end marks (2 of every 50
multiplier cycles with three-entry rows) are a tenth of the window. A rows
of one or two entries over B rows that repeat a column meet the stated
conditions and have no workload; the collector's cost of about m + 4 cycles
a slice is expected to hold them below the goal. Both stay listed in the
sign-off's pending list.

Read errors after issue
-----------------------

A value beat or B pointer pair that returned an error after its slice's
header had gone out became a stand-in entry (A value 0 with B's entry 0),
and the slice was written with status OK. The ``readerror`` phase of
``r4_errors`` fails on commit a827e02::

  BENCH FAIL: row 124 column 125 not expected (cycle 9630, 10709116)

Row 124's record held a partial sum at one column, a +0.0 entry at a column
that is no output of the row, and lacked two outputs. The dispatcher now
marks such a slice, per engine and in issue order, and the collector writes
it as an error record from a queue of 13 marks an engine (at most 9 seen,
in ``wstall``). The phase passes, and every OK record of a failed job is
now compared in full.

Checks run on commit 7716469: the sign-off's lock, design and bench (16 of
16, bench 1,856), ``make unit``, the four-state check and ``ovftree``. The
engine's new layout and the top's layout on this RTL had not run at this
record. Timing of the changed dispatcher, collector and hash was judged from
structure and generic synthesis only.
