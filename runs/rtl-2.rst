Six defects at the ports
========================

Each defect below was shown by a case that breaks a rule of the Interface
manual, the Units document or the Specification on the RTL of commit
9b4152e. Each has a case in the project's own benches that fails on that RTL
and passes after the fix; the failing lines below are the benches' own
output on the earlier RTL.

Overflow report (engine)
------------------------

A slice of limit 3 meets columns 1004, 1015 and 1016, then 1481 and 500.
1481 shares its home slot (304) with 1015, is looked up, fails the key
compare and waits to re-probe slot 305. 500 reaches the table first, finds
the slice full and overflows, and the re-probe of 1481 is discarded. The
report read lowest 500 and highest 1016, because ``met_valid`` in the hash
accumulator took only claims and the overflow, never the lookup that first
meets a column. It now takes every lookup too (commit bd41390). Units
document, section Write-back beats, says which columns count as met.

Engine bench run ``+reprobe=1``, at RUN_LEN 8, 16 and 32, and a last phase of
the hash accumulator bench (commit 820d82f)::

  engine_tb: 500 overflows at cycle 34, 1481 waiting to re-probe, the re-probe of 1481 at slot 305 is discarded at 36
  engine_tb: report beat lowest 500, highest 1016
  FAIL engine_tb RUN_LEN 8: 1 errors

After the fix the report reads 500 to 1481 and every run of both benches
passes.

NCOLS 0
-------

With ``NCOLS`` 0 a row's one slice kept every column (columns 0, 5 and
0xFFFFFFFF), where the Interface manual, register ``NCOLS``, asks for one
record of count 0. The dispatcher issued an unsplit row over
``[0, NCOLS - 1]`` and ended a split span at ``NCOLS - 1``, and both wrapped
to 0xFFFFFFFF. ``NCOLS - 1`` is now formed once with its borrow, which marks
``NCOLS`` 0: an unsplit row then gets the empty range [0x80000000,
0x7FFFFFFF], and a split row's span counts no beat and keeps its empty start
(commit f726543). Case ``ncolszero``, at the end of run ``r5_limits``, unsplit
and split::

  r5_limits: BENCH FAIL: job 10 row 0 has a slice but no expected output (cycle 26425)

Span pass of a split row
------------------------

A split row of 300 entries, the last row of A, with words past the end of A
whose columns are out of range, ended ``MALFORMED`` with no record. The span
feed started on ``decide_span`` in the same cycle in which ``decide`` turned
the row's entry count into its beat count, so the feed walked the entry count
as beats and took its last lane from the previous record. The feed now takes
both from the conversion in that cycle (commit f726543). Dispatcher bench,
seeds 1 and 12::

  ERROR @323375: job 31 status 3 expected 0
  ERROR @323375: job 31: 2 slices expected, 0 seen

The ``limits`` case and a unit case had already run such rows with valid
entries after them, where status and results stayed right while the span
took in the next rows' B rows; after the fix ``r5_limits`` issues fewer
reads.

B rows of 2^24 entries or more
------------------------------

A B row of 2^24 + 1 entries gave one record of 1 entry, where all 12
products of its columns below ``NCOLS`` were due. The extent word kept the
pair's length in 24 bits, and the task word carries 24 bits, so the row went
out with its length modulo 2^24 while P was counted on the whole length. The
extents now hold the raw pointer pair, a longer row goes out as several entry
tasks in order with the same A value, and the span pass finds the row's last
entry from the whole length (commit 6634d6c). A new dispatcher bench
(``dispatcher_brow_tb``) serves rows of 2^24 + 1 and 2^24 entries from a
memory model::

  ERROR @140: row 0 slice [0, 0]: 1 entries in 1 pieces, expected 16777217
  ERROR @270: row 0: the span pass never reads the last B entry at 0000000010100000

After the fix every slice carries the whole row in pieces and both rows
pass.

Issue rate with B rows of eight entries
---------------------------------------

With B rows of exactly eight entries the dispatcher's issue stream, not the
engines, set the rate: 40.4 cycles a row where four engines need 32. Each
entry's extent was read from the lookahead memory only after the previous one
was used, and about ten cycles a row went to record reads and state steps
between rows. Commit 6634d6c reads extents up to two ahead, holds the next
record's words in the prefetch, overlaps the count reader with the previous
row's pointer pairs and deepens the A value queue to five beats; commit
84b46d3 cuts the row record from seven lookahead accesses to four, since each
row's end pointer rides in the token queue. The sustained workload now takes
B rows of eight entries (``workload()`` of the case generator).

=====================================  ==========  ===========  ==========
products per 1,000 cycles              9b4152e     6634d6c      84b46d3
=====================================  ==========  ===========  ==========
``workload``, B rows of 8, 20-cycle    1,264       1,731        1,823
stated case, 1-cycle memory            1,500       1,835        1,829
stated case, 20-cycle reads            1,290       1,783        1,832
accesses per row, ``workload``                     35.4         32.3
=====================================  ==========  ===========  ==========

The stated case (192 B rows of 8 entries, 1,000 A rows of 8) ran in a copy of
the bench outside the tree. The goal is still missed with other inputs under
the same stated conditions (``tests/throughput/run.sh``, seen failing)::

  workload +latency=1: 1769 products per 1000 cycles, FAIL
  workload +latency=10: 1692 products per 1000 cycles, FAIL
  workload +latency=20: 1823 products per 1000 cycles
  workload +case=rate6: 1566 products per 1000 cycles, FAIL
  workload +case=rate7: 1663 products per 1000 cycles, FAIL

The issue stream waits for extents, each three cycles from read to use with
two read ahead, and for record reads whose timing follows the read latency;
short A rows spend more lookahead accesses a product on records and
extents. Reading three extents ahead, or a seven-beat value queue, lowered
the workload's rate. The miss is listed in the sign-off's pending list.

presetn during a waiting commit
-------------------------------

A commit K2 waits behind a 16-row job and ``presetn`` falls 17 to 1 ns before
the job's completion. The APB side cleared ``cfg_req`` and loaded the
committed image with its reset values on the same ``pclk`` edge, while the
core's synchronized request stayed high for two more ``clk`` edges. A core
going idle then copied reset values (the next job read A's row pointers at
``A_PTR`` 0), or K2 into the dispatcher and reset values into the collector
(``OVERRUN`` with no record). The image now changes only on the edge where
``cfg_req`` rises and is not reset by ``presetn``; its reset values are loaded
with the next request that is not a commit. A copy whose request falls
during the cache clear gets no acknowledge, so that a commit made after
``presetn`` is never answered by an earlier copy's acknowledge (commit
9cd2e4f). The Specification, section Clocking and resets, the qualified
crossing's reason and the SDC comment say what holds now.

Top-level run ``preset``, new last phase::

  BENCH FAIL: job 51 status 3, expected 0 (cycle 26498, 29466332)

apb_regs bench, with the core going idle 0 to 20 ns after ``presetn``::

  FAIL core idle 7 ns after presetn: copy a_ptr 0000000200 c_base 0000000000 c_end 0000000000 ncols 22 limit 22
  FAIL core idle 8 ns after presetn: copy a_ptr 0000000000 c_base 0000000000 c_end 0000000000 ncols 0 limit 256

Dispatcher bench, a request raised during the clear::

  ERROR @323175: request raised during the clear: 1 copies, limit 40, expected 2 and 41

After the fix the next job runs on K2 when ``presetn`` falls 9, 6, 5, 4 or
1 ns before the completion and on K1 at the other offsets, and every copy
holds one whole configuration.

Review of the changed RTL
-------------------------

A fault hunt on the changed RTL (design review, rows R28 to R30) found no
wrong result, status, hang or read outside the arrays, and found the
throughput miss above, a bench fault (``first_col`` taken as signed, so two
rows with slices at or above column 0x80000000 were reported as one slice,
now unsigned), and that after a dispatcher read error a slice already issued
can write an OK record with a stand-in product (open).
