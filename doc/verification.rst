Verification
============

The cluster is verified at the top level by one self-checking testbench,
``tb/spgemm_cluster_tb.sv``, against test cases that the reference model
writes. The testbench was written from the Interface manual and the
Specification, not from the RTL. Units also have their own short benches under
``tests/unit/``.

Reference model
---------------

``model/fp64.py`` multiplies and adds binary64 values with integer arithmetic
by the rules of the Interface manual, section Arithmetic. Each generation also
compares it with the host's floating point on 20,000 random pairs in the
normal range. Five multiply vectors differ from the host on purpose: their
exact product lies just below 2^-1022 and stays below it when rounded to 53
bits, so the cluster flushes it to zero where IEEE gradual underflow rounds it
up to 2^-1022.

``model/spgemm.py`` computes C by Gustavson's method in the specified
accumulation order. ``model/gen_cases.py`` writes every case with fixed seeds
(``make cases``), and running it again gives identical files. Each generated
file says so in its first line.

Case format
-----------

Each folder under ``tests/cases/`` holds ``$readmemh`` files.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``mem.hex``
     - Image of the 4 MiB test memory in 32-byte beats. A's row pointers near
       0x000000, A entries near 0x040000, B's row pointers near 0x0C0000, B
       entries near 0x100000, each base offset off the beat and line grid.
       The C area runs from about 0x200000 to 0x400000.
   * - ``cfg.hex``
     - 32-bit words: the fifteen configuration registers from ``A_PTR_LO`` to
       ``SLICE_LIMIT`` in register order, the total product count, the job
       count, then first row, row count, job ID and invalidate flag of each
       job.
   * - ``exp_rows.hex``
     - One 128-bit word for each row of C with output, in row order: row
       (31:0), index of its first entry (63:32), count (95:64).
   * - ``exp_ents.hex``
     - Expected C entries in entry format, in row and then column order.
   * - ``memb2.hex``, ``exp2_*.hex``
     - Case ``rewrite`` only: a second B with the same layout and other
       values, and its expected C.
   * - ``fp64/mul.hex``, ``fp64/add.hex``
     - 4,096 triplets of operands and expected result each, for the unit
       tests of the multiplier and the adder.

.. list-table::
   :header-rows: 1

   * - Case
     - Products
     - Purpose
   * - ``workload``
     - 14,400 in 5 jobs
     - The sustained workload: B of 1,024 entries (16 KB, rows of 8
       entries), 2.57 products an output, at most 256 products a row. Job 0
       touches every B row.
   * - ``rate6``, ``rate7``
     - 9,088 and 10,432 in 5 jobs
     - Sustained workloads inside the same conditions with A rows of six
       and seven entries (B rows of 8, 3.8 and 4.4 products an output), for the
       throughput script.
   * - ``rate3``, ``rate4``, ``rate5``
     - 25,536, 33,536 and 41,536 in 2 jobs
     - A rows of three to five entries, each naming distinct B rows of 8
       entries over the same 3n columns (``NCOLS`` 3n, at least 2.67
       products an output). Job 0 (48 rows) touches every B row, and job 1
       times 1,000 rows, for the throughput script.
   * - ``rate2_repeat``
     - 17,536 in 2 jobs
     - The shape of ``rate3`` with A rows of two entries over B rows that
       hold each of four columns twice (``NCOLS`` 6, 16 products over at most
       6 outputs a row, 3.0 products an output), for the throughput script.
       It is expected to miss the goal.
   * - ``rate3_short``, ``rate4_short``, ``rate5_short``
     - 5,056, 6,400 and 7,744 in 5 jobs
     - The same shape over 200 rows, with four timed jobs of 42 rows, for the
       throughput script.
   * - ``bigb``
     - 3,055
     - B of 160 KB with random references.
   * - ``small``
     - 446 in 4 jobs
     - Empty rows of A and B, special values, a single -0.0 product, B
       entries at or above ``NCOLS``, an invalidating job and a job of zero
       rows.
   * - ``setconflict``
     - 1,288
     - Twelve one-line B rows 4 KB apart, all in set 0, and four hot rows.
   * - ``rewrite``
     - 960 a job
     - Used with ``memb2.hex``.
   * - ``limits``
     - 855
     - Small rows, a row of exactly 256 products and outputs, a row of 257
       products, and a row of 300 entries (more than the lookahead window)
       that each name a B row of one entry.
   * - ``split``
     - 410
     - ``SLICE_LIMIT`` 32 and ``NCOLS`` 1,000,000: a row of 200 products with
       outputs inside 80 columns, and an uneven row whose low range
       overflows.
   * - ``malformed``
     - 356
     - A swapped pointer pair at row 4 of job 0, a column index equal to
       ``B_ROWS`` at row 10 of job 1, and a clean job 2.
   * - ``shortrows``
     - 1,719 in 4 jobs
     - 480 rows of mostly one to four outputs, and every sixteenth row of 1
       to 40 outputs, so that engines finish many slices of every size.
   * - ``specials``
     - 4,480 in 2 jobs
     - Every row adds infinities of both signs and NaNs with each as the
       first and as the second operand of the adder, so that every engine
       meets them. B rows carry tails of 28 entries at or above ``NCOLS``
       (seven lines).
   * - ``emptyrows``
     - 263 in 24 jobs of 4 rows
     - Every third row names only B rows whose columns all lie at or above
       ``NCOLS``, so its single slice gives an OK record with no entries.
       The other rows have one to six outputs.
   * - ``ncolszero``
     - 3 in 1 job of 1 row
     - ``NCOLS`` 0 and one B row with columns 0, 5 and 0xFFFFFFFF, so the
       row's one slice gives an OK record with no entries.
   * - ``ovftree``
     - 262 in 3 jobs of 1 row
     - Written by ``tests/cases/gen_ovftree.py``. ``NCOLS`` 1,000,000 and
       three split rows whose columns, each from a B row of one entry, lie
       in one planned slice (64 and 128 columns) or in four (16 each). The
       entries are ordered so that the first two columns a slice of the
       halving meets are its lowest and highest, so every slice with more
       columns than the limit overflows into halves of equal column counts:
       12 to 127 reports a row at limits 1 to 4, up to seven levels deep.
   * - ``readerror``
     - 303 in 2 jobs of 1 row
     - ``NCOLS`` 400, ``B_ROWS`` 120, ``SLICE_LIMIT`` 16 and B rows of one
       to three entries. Row 124 holds four entries in two beats of A (7
       products, 6 outputs), and the B row named in its second beat shares
       a column with one named in its first. Row 125 is a long row of 150
       entries (296 products, 186 outputs), which splits in two at
       ``SLICE_LIMIT`` 208.
   * - ``readahead``
     - 1,764 in 8 jobs
     - Rows of three A entries in three patterns: short rows (three B rows
       of 8 entries, P = 24), split rows (three B rows of 100 entries, P =
       300 at ``SLICE_LIMIT`` 256, two slices) and rows without products
       (three empty B rows). Each short or split row has B rows of its own
       that start on a line, so a fill names its row. Job 0 mixes short and
       split rows, job 3 short rows and rows without products, job 4 ends on
       a row without products, and job 6 holds twelve short rows.
   * - ``markdepth``
     - 200 in 4 jobs of 50 rows
     - Rows of one A entry, each naming a B row of one entry whose column
       lies at or above ``NCOLS``, so every slice is a header and one entry
       task and gives an OK record with no entries.
   * - ``release``
     - 20 in 3 jobs
     - ``SLICE_LIMIT`` 8. Row 0 names a B row of columns 0 to 8 and a B row
       of one line in set 8 (column 1,000), so it splits in two and its
       lower range overflows. Row 2 names eight B rows of one line each in
       set 8, and row 3 names the first line of set 8 again.

Testbench runs
--------------

The AXI memory model answers reads after 20 cycles by default, returns reads
of different IDs in any order and interleaves their beats. It can hold fills,
all of them or those of one line, until the bench releases them, returning the
line as it was when the fill was requested. It answers ``SLVERR`` or
``DECERR`` on the beats of a chosen address range, either on the first read of
them or after a given number of reads have passed. Data beats with an error response carry zeros, since their data is
undefined. Each run is selected by ``+test=NAME``, and later phases of a run use
the cases named.

.. list-table::
   :header-rows: 1

   * - Run
     - Scenario
   * - ``workload``
     - Warms the cache with job 0, then times jobs 1 to 4 from the first
       acceptance to the last completion and prints
       ``FIGURE products_per_kcycle``. A rate below the goal of 1,800 fails.
       ``+case`` names another case and ``+latency`` another read latency.
       ``tests/throughput/run.sh`` runs it at 1-, 10- and 20-cycle reads and
       on the ``rate`` cases at 1- and 20-cycle reads, outside the sign-off,
       and fails on any rate below 1,800.
   * - ``bigb``
     - B larger than the cache. The rate is printed and not held to the
       goal, but a rate below 300 fails as a regression (323 is measured,
       and an engine that does not touch ahead gives 274).
   * - ``r1_setconflict``
     - Four engines missing in one set while hits change codes, with a read
       latency of 40 plus up to 30 random cycles. Both jobs run twice. Then
       the ``release`` case, whose overflowed slice must release the line
       that its engine waited for (below).
   * - ``r2_rewrite``
     - B rewritten and committed; the old B restored with the invalidate
       flag; a commit while a job runs: ``LOCKED`` set, writes get
       ``pslverr``, ``desc_ready`` low, and the job's output lands in the old
       C area. Then twice a job of one row whose first fill fails while the
       engine's touch fill of its next task is held. The job completes with
       ``READ_ERROR`` and the touch still held, B is rewritten, the cache is
       cleared by an invalidating descriptor (or by a commit), and the held
       read returns the old line once the next job has started its own
       fills. The next job must read only the new B. Last, an invalidating
       job starts from a clear cache, and a second invalidating descriptor
       is offered once the first job has made 12 fills. Its clear must wait
       until the first job has completed, which must complete OK.
   * - ``r3_reset``
     - ``rst_n`` during reads and writes; a descriptor held across the
       release and an APB read in the first cycle after it. Jobs accepted
       before the reset get no completion. Then a reset of three edges, the
       shortest allowed, while a workload job keeps every engine's task
       queue full. Then the copy after ``rst_n``:
       a new ``A_PTR`` written and not committed must not reach the core,
       and ``A_ENT`` and ``B_ENT`` writes from the first ``pclk`` cycle
       after the release, refused or not, must not mix into the copy. The
       jobs after each reset must give the committed configuration's
       results. ``+reset_copy=uncommitted`` or ``=writes`` runs one of
       the two.
   * - ``r4_errors``
     - Fill ``SLVERR``, A-entry ``DECERR``, write ``SLVERR``, fill
       ``DECERR``, row-pointer ``SLVERR``, write ``DECERR``, each followed by
       a correct job. The A-entry and row-pointer errors hit the job's first
       row before it is issued, so those jobs must write no record. Then the
       malformed case. Last, the ``readerror`` case, where a read error of
       the dispatcher meets a slice whose header was issued. The second read
       of row 124's second A beat (the value read after the count) gets
       ``SLVERR``, and the job must end ``READ_ERROR`` with a single error
       record. At ``SLICE_LIMIT`` 208 the A beats of row 125 are read six
       times (2k + 2 for k = 2 slices), and the sixth read of the beat of its
       entries 140 and 141 (the second slice's value read) gets ``SLVERR``.
       That job must end ``READ_ERROR`` with an OK record for the first slice
       and an error record for the second. The third and the fifth read of the same beat,
       the column reads of the two slice passes, must each leave the slice
       then open as an error record. Each row is then run again without
       the error. Last, the ``readahead`` case at 1-cycle reads: job 3 and
       jobs 4 and 5 queued together; rows 14 to 16 and rows 8 to 10 each as a
       job that fails on the count read and then on the value read of its
       third or second row, with job 2 queued behind; and jobs 6 and 7 queued
       together, with the value read and then the count read of row 41, the
       first row of job 7, failing. Job 7 must end ``READ_ERROR`` and job 6
       ``OK``. Then job 6 again, with rows 41 and 42 as a job behind it and
       row 43 as a third job. The value read of row 41 fails, so both rows are
       skipped, row 42 while the values read for row 41 are still being
       dropped. Row 43 must complete ``OK`` with its own values.
   * - ``r5_limits``
     - ``SLICE_LIMIT`` writes of 0 and 257 and an unmapped offset get
       ``pslverr``; jobs at limits 1 and 256, the last the row of 300
       entries; then the ``specials`` case, in which every tail line from
       the third after the one that holds a B row's first column at or above
       ``NCOLS`` gets ``SLVERR``. A B row stops at that column, and at most
       two more lookups leave before its words return, so only touches may
       read those lines and every job must complete OK. Last, the
       ``ncolszero`` case at limits 256 and 2, unsplit and split.
   * - ``r8_split``
     - The split case with random back-pressure. Then the ``spanahead`` case
       at ``SLICE_LIMIT`` 3 without back-pressure, in which a split row's
       count completes after the row before it has waited for its values, so
       that an extent walk reading ahead must still stop at the split row's
       own end. Then jobs 0 and 1 of the
       ``readahead`` case at 1-cycle reads without back-pressure, and both
       again at 20-cycle reads with it. Last, rows 0 to 3 of the
       ``workload`` case on a cold cache, with the read address channel
       closed after their eighth fill and rows 16 to 19 accepted behind
       them. The channel then takes one request every eight cycles. Apart
       from the two requests it held while closed, no two fills may be
       taken in a row before the second job's first row pointer read
       (Interface manual, section AXI4 master). With fills always taken
       first, seven fills go ahead of that read.
   * - ``preset``
     - ``presetn`` alone in mid-traffic with an access open. Running jobs
       complete, registers read their reset values, and an access is made in
       the first cycle after release. Then a commit of a new A and C area
       waits behind a job of 16 rows and is withdrawn by ``presetn`` at each
       whole nanosecond from 17 to 1 ns before the job's completion. The
       next job must run on the old configuration or wholly on the new one.
   * - ``r14_overrun``
     - A C area of 512 bytes gives ``OVERRUN``; then ``presetn`` during a
       commit that waits behind busy jobs, after which jobs still use the
       previous copy. Then the C allocation on the ``limits`` case: three
       jobs queued under one copy; row 6 (256 entries and its record, 257
       units) alone in 256 units overruns and writes nothing; in an area of
       exactly twice what rows 0 to 5 need, those rows queued before and
       after a second overrun of row 6 both complete, the last slice fitting
       exactly; after a commit with 258 units row 6 fits, its record at
       ``C_END - 16``.
   * - ``wstall``
     - The shortrows case with the write channels closed for three windows
       of 400 cycles in four, then again at ``SLICE_LIMIT`` 12 with windows
       of 200 cycles, so that all four engines wait with finished slices.
       Then ten jobs of four workload rows each under the same windows, so
       that an engine's consecutive slices belong to different jobs. Then
       the ``emptyrows`` case under the same windows, and row 0 of
       ``ovftree`` at ``SLICE_LIMIT`` 3 without write windows. Last, the
       ``markdepth`` case under windows of 200 cycles.
   * - ``wstall`` with ``+case=small +limit=8 +window=0``
     - The small case at ``SLICE_LIMIT`` 8, so that rows whose B rows hold
       columns at or above ``NCOLS`` are split; no such column may appear.
   * - ``random`` with ``+case``, ``+limit``, ``+jitter`` and ``+err_lo``,
       ``+err_hi``, ``+err_skip``, ``+err_resp``
     - Every job of a case under one injected read error of the dispatcher
       (the given response on the read beats of an address range, after the
       given number of reads of it). A job may end ``READ_ERROR`` only when
       one of its reads can touch the failing beat, and an error once met
       must reach such a job. A job of no rows must end OK. Not among the
       sign-off's runs: ``+case=small +err_lo=60 +err_hi=80 +err_skip=4``
       fails on the current RTL (design review R51).

Every run also checks the AXI rules of the Interface manual (legal IDs, one
aligned line a fill, no burst across 4 KB, at most 16 reads and 8 fills
outstanding, valid and data held until ready), that no valid or ready output
is high and no descriptor is accepted during ``rst_n``, that ``pready``,
``pslverr`` and ``irq`` stay low during ``presetn``, completion order, status
and record counts, and every record and entry bit for bit. Each reset must
release its ready outputs on exactly the second edge of its own clock after
it rises (``m_axi_rready`` and ``m_axi_bready`` on ``clk``, ``pready`` on
``pclk``), and ``desc_ready`` stays low until then. A watchdog ends a
run that passes its cycle limit with ``BENCH FAIL``. The limit is 100,000
cycles, 150,000 for ``workload`` and ``wstall``, and ``+max_cycles`` sets
another. The ``readahead`` jobs have bounds of their own, 10,000 cycles for
each job of ``r8_split`` (job 0 takes about 6,500) and 1,500 or 3,000 cycles
for each group of ``r4_errors`` (they take 300 to 900).

Records are checked as follows. An OK record may have count 0 (an empty
split range, or a row whose products all lie at or above ``NCOLS``). A row with products has at least one slice and a row without
has none. A job's records are found as the host finds them, scanning down
from ``C_END`` for its ID until the completion's count is reached. The
entries of all records since the last copy of the configuration tile the
entry area exactly, the records are contiguous from ``C_END``, and the
highest entry lies at or below the lowest record. When a copy ends the
allocation, every record and entry checked since the last copy must still
hold its value, so a later job overwrote nothing, and no 16 bytes of the C
area were written outside them (unless a write got an error response). The
bench keeps the committed configuration apart from the registers, and the
core's copy after ``rst_n`` is checked against the committed one.

Every OK record must hold exactly the model's outputs of its row within its
range, bit for bit, with none missing and none extra. This holds in failed
jobs too. The range of a row that is not split is the whole row, and a split
slice's range ends just below the next slice of its row. In a failed job rows
may be missing, and error records have count 0. A failed job may also lack
the later slices of a split row, so there a split slice is checked only up to
its own last entry, except in the ``readerror`` job of row 125, where every
slice must be written. An OK record whose entries got a write error response
is not compared.

The last phase of ``r2_rewrite`` offers the second invalidating descriptor
while the job ahead of it still waits for fills. By the Interface manual the
clear may start only after every earlier job has completed. A clear that
started at once would discard the fills in flight, and the running job would
complete with ``READ_ERROR``.

The ``release`` phase of ``r1_setconflict`` checks that an engine gives up
the protection of a line that it will not look up again. Row 0 splits in two,
and the slice of its lower range meets column 8, its ninth, while its engine
waits for the fill of line X, which the bench holds until no other read has
been outstanding for 100 cycles. The engine then skips the rest of the slice
and never hits X, so only its RELEASE ends the protection that FILL_DONE gave
it. Row 1 needs only a cached line and goes, round-robin, to the engine that
overflowed, so row 2 runs on another engine and fills eight new lines into
X's set, all with code 7. X was the first line of that set after the commit's
clear, so it holds the lowest way and the eighth new line evicts it, and row 3
must fill X again. The phase relies on a fill into an empty set taking the
lowest way, which the Specification leaves open. With ``release_pending`` held
at zero in a copy of ``bfetch``, X is filled only once and the run fails::

    BENCH FAIL: release: line 0000000000100200 still cached after eight newer lines of its set

The ``readerror`` phase of ``r4_errors`` checks the rule of the Interface
manual, section Status codes, for a read error of the dispatcher that meets a
slice after its header was issued. A collector without slice marks (the RTL
of commit a827e02) fails it. Row 124 is then written as one OK record of five
entries, among them column 125 with the value +0.0, with columns 51 and 225
missing and column 249 lacking its second product. Row 125's second slice is
written as an OK record of 89 entries where 91 are expected, and neither job
writes an error record. A dispatcher that marks only slices with a stand-in
entry (the RTL of commit 7716469) fails the column reads of the slice passes
(row 125 column 125 reads c022730d0754eed1 where 3fde6746f2ce6f43 is
expected).

Read-ahead
~~~~~~~~~~

The ``readahead`` phases of ``r8_split`` and ``r4_errors`` check that the
dispatcher's reads across rows and jobs (Specification, section Throughput)
keep every job's results its own. A split row between short rows must give
records equal to the model's, bit for bit. Its second slice reads the row's
A values again, so a prefetch that had queued the next row's values behind
the row's first slice would hand them to that slice. Rows without products
write no record, and the extents that a walk might hold for them must not
reach the row after, so each job there must complete within its bound. A
job that fails must leave nothing of its own to the job queued behind it,
and a read error on a value read of a job's first row, made while the job
ahead still issues, must fail that job alone (Interface manual, section
Status codes).

The issue stream cannot be seen at the ports, so the bench prints the read
order on the AXI port instead. For each watched row it gives the cycles,
counted from the job's offer, of every read of the row's own A beat (the one
beat that holds only that row's entries) and of the first fill of its B
lines. The first read of that beat is the count read, and the later ones are
value reads. A fill comes some cycles after its row's first task reaches an
engine, and later still when the engine is busy, so it bounds the issue only
loosely. Measured on the RTL of commit 26bbf49:

.. list-table::
   :header-rows: 1

   * - Jobs
     - Reads of the own beats (cycles)
     - Seen
   * - 0, rows 0 to 2
     - row 1 (split) at 87, 122 and 221, row 2 at 91 and 2,155, row 0's
       first fill at 129
     - Row 1's values are asked for before row 0's first fill, and row 2's
       only after row 1's second slice has read its own.
   * - 6 and 7, row 41 failing
     - row 41's value read at 255, first fills of rows 38 to 40 at 319,
       340 and 370
     - The first row of job 7 is read ahead of the fills of job 6's last
       three rows. With value reads charged to the issuing row's job (table
       below), job 6 fails, so the read was made while job 6 still issued.

Rows without products get no value read, and the extent walk reads the
lookahead memory, not AXI, so whether it holds a skipped row's extents is not
seen at the ports.

Each check was run against changed copies of the dispatcher, built without
the design's assertions. The dispatcher's assertions catch three of the
changes below in the earlier phases of the two runs (the stop removed, the
extents kept with or without the read-ahead into rows without products), and
so do the split case of ``r8_split`` (a hang with the stop removed) and the
small case of ``r4_errors`` (wrong values with the values kept). The phases of
``readahead`` run alone give:

.. list-table::
   :header-rows: 1

   * - Dispatcher
     - Result
   * - Without the read-ahead across rows (commit 8fa0dfd)
     - Passes. Its read order differs little at the ports: row 2's values
       follow row 1's second slice (at 2,190), and row 41's value read (at
       331) also comes before the first fills of rows 38 to 40.
   * - The prefetch's stop after a split row removed
     - Fails in ``r8_split``: job 0 stops after row 6 and exceeds its bound.
   * - Extent read-ahead into rows without products, and no drop of the
       extents of a skipped row
     - Fails in ``r4_errors``: job 3 exceeds its bound.
   * - Values asked for ahead of a skipped row kept
     - Fails in ``r4_errors``: the first row of job 2 behind a failed job
       gets wrong values.
   * - Value reads charged to the job of the issuing row
     - Fails in ``r4_errors``: job 6 ends ``READ_ERROR``.
   * - Extents of a row skipped in a failed job kept
     - Passes. The job's close record drops every extent in hand before
       the next job's first row, so nothing reaches the ports.

The ``emptyrows`` phase of ``wstall`` reaches a sorter ordering that the other
runs miss. A header is sent only from a free output register, and after a
slice with entries that register is free before the next header is ready, so a
header waits only behind a record without entries. In ``emptyrows`` such
records come every third row. While the write channels are closed, an engine
that has just sent one holds the header of its next slice and meanwhile takes
the summary of the slice after it, which belongs to another job and row. Each
record must still carry its own job ID and row.

The ``ovftree`` phase of ``wstall`` runs row 0 of that case at
``SLICE_LIMIT`` 3 without write windows (about 30,500 cycles). Its overflows fill the
collector's queue, so five reports are taken alone and the first half of one
overflows again and is merged, which no other run of the twelve reaches. With
the collector handing out its oldest report first, the run fails on column
500,300 of row 0, and with the merge removed it hangs until the watchdog.

The ``markdepth`` phase of ``wstall`` fills the collector's queues of slice
marks (Specification, section Read errors after issue). A slice of one entry
task whose products all lie at or above ``NCOLS`` takes the fewest places
between its mark and its header's allocation: four in the task path, three in
``bfetch``, two in the sorter and five header beats behind it, 14 in all. While
the write channels are closed the collector soon stops allocating, and the
dispatcher keeps issuing such rows to all four engines. The ports do not show
when a slice is issued, and a record does not name its engine, so the bench
cannot count the marks. A scratch build that reads ``mark_count`` through a
hierarchical reference saw 13 marks queued on one engine and 12 on the other
three, with Verilator seeds 1 to 3. Rows of one output reach only 10,
because each such slice holds two beats behind the sorter, and with one row
in eight of that kind only one engine reached 11.
A collector that writes a one into place 10 of a queue on every push fails the
phase, because a job ends ``READ_ERROR`` where ``OK`` is expected. The
sign-off's mutant of that bit is caught by ``wstall`` for the same reason.

The whole run takes 103,081 cycles, hence the higher watchdog limit.

Unit benches
------------

Each unit bench runs with ``bash tests/unit/NAME/run.sh`` (all of them with
``make unit``). The cache bench (``tests/unit/bcache``) drives the crossbar
and the cache with four engine models and a fill responder, and checks every
answer word against a memory image whose version changes when B is
rewritten. Besides random phases, it has two directed ones:

- A fill of line X into a full set evicts V (the way with code 7). Its last
  beat is followed by one free slot, then every slot carries a lookup, so
  the tag write waits. Engine 1 looks up X, and engine 2 looks up V, before
  the fill's tag read, right after it and later in the window, over 48
  placements. A lookup must hit exactly as the Specification, section Cache,
  says for its tag read edge, and every hit must return its own line's
  words.
- Two touch fills are in flight at a clear, after which B is rewritten. New
  lookups of the same lines, one before and one after the old beats return,
  must miss and return the new words, and the old fills must install
  nothing.

``run.sh`` also runs these phases with the pending word's forwarding forced
off and with fills kept across a clear, and fails unless both are caught.

The engine bench (``tests/unit/engine``) answers lookups from a cache model
with misses, fills and a fill error, and checks every write-back beat. Under
the same rule as ``r5_limits`` it fails on a lookup of any line of a B row
from the third after the one that holds the row's first column at or above
its ``+ncols`` setting, the row's last line aside. The run with
``+ncols=100`` gives rows long tails and catches a stop that a miss undoes. The
run with ``+reprobe=1`` overflows a slice of limit 3 while a column that was
looked up waits to re-probe, and the report beat must still name that column
as the highest met.

The dispatcher bench (``tests/unit/dispatcher``) answers through a collector
stand-in that offers its overflow reports one at a time. It holds
``ovf_full`` low and fails if the stand-in ever queues four reports, so a
report taken alone and its replacement are reached only at the top, in the
last step of ``wstall`` and in the ``ovftree`` runs. One job is the last row
of A, long and split, with words past the end of A whose columns are out of
range, so a pass that reads beyond the row fails it as ``MALFORMED``. Jobs at
``NCOLS`` 0 take random rows at limit 32, then a row of 300 products and one
of 5 at limit 256. A row that is not split must go out with the range
0x80000000 to 0x7FFFFFFF, and a split row as one slice with the range
0xFFFFFFFF to 0. Every engine must get one slice mark for each slice, no later
than the slice's last task.

A second dispatcher bench (``dispatcher_brow_tb.sv``) serves B rows of
2^24 + 1 and 2^24 entries from a memory model, each with 12 columns below
``NCOLS``. Every slice must carry the whole B row in pieces that follow on
from one another with the row's A value, the span must read the row's last
entry, and the slices must cover the 12 columns.

The collector bench (``tests/unit/io``, unit ``wb_collector``) ends with four
overflow reports from one engine while its dispatcher model takes none. In
every cycle of the run ``ovf_full`` must be high exactly when four reports
are held, and the four must then come back newest first, each with its own
range, and their halves must be written as usual. The bench fails with
``ovf_full`` tied low, and with the reports handed out oldest first.

Its dispatcher model sends a slice mark for every slice, and an engine model
sends a header only after the slice's mark. Two phases send slices marked
failed. A marked slice of five entries with no room must overrun and complete
its job with ``READ_ERROR`` and no record. Then twelve slices over all engines,
seven of them marked (with entries, abandoned on a fill error, and
overflowed), must give an error record for each marked slice and the usual
record for the others, and no report may be taken. The bench fails with the
marks ignored.

Split rows at small slice limits: ``wstall`` with ``+window=0`` and a
``+limit`` below 256 repeats the split and overflow paths on any case. A run
of the workload at a small limit takes longer than the watchdog allows,
because every slice fetches its row's B rows up to the end of its range (about
230,000 cycles at limit 8 and 552,000 at limit 1 without write windows), so
such runs need ``+max_cycles``. Slice limits 1, 2, 3, 4, 5, 8, 12, 16, 17, 32,
64 and 256 complete on the workload and small cases with write windows of 0
and 400 cycles, and so do the short-rows run
``+limit=4 +window=0 +first=463 +rows=17`` and the small case at limits 1 and
2, which deadlock when the collector does not queue overflow reports.

Overflow reports
~~~~~~~~~~~~~~~~

``tests/ovftree/run.sh`` (``make ovftree``, part of ``make function``) builds
the bench with Verilator and runs ``wstall`` on each row of ``ovftree`` alone,
at slice limits 1 to 4 and write windows of 0 and 400 cycles (24 runs at
``+max_cycles=1000000``, about five minutes). The sign-off bench takes at most
twelve runs, so of these it runs only row 0 at limit 3, as the last phase of
``wstall``. A probe bound beside the bench counts the overflows met in the
engines and the reports taken by the dispatcher, and prints the most reports
live at once, the most held in the collector, the overflow headers that waited
while the collector was full, and the reports taken alone and replaced. It
also flags 5,000 cycles without a task word, a write-back beat or an overflow.
With the collector's queue of four as the only limit, 14 of the 24 runs
stall: the dispatcher holds a report while sending a half to an engine whose
next output is an overflow header, and the collector takes no such header
while its queue is full.

With the cap of four slices in flight, no wait can close on itself, for any
input. Let F be the dispatcher's count of slices in flight, from issue until
the slice has been written or dropped or its report has been taken. Every
held report, every slice that can still overflow and every overflow header
inside an engine is counted in F. A split row issues a slice only in these
cases:

- a planned slice, or the two halves of a report taken while F < 4, which
  leaves F at most 4,
- the first half of a report taken alone when the four held reports are all
  of F, which leaves F at 4,
- that report's second half once F has fallen below 4, and
- a new first half when the lone first half overflows and its report is
  taken at F = 4, which leaves F at 4.

No other row issues a slice while a split row holds slices or reports, so F
is at most 4 whenever a report can exist. The collector is full only when its four
reports are all of F, and then no engine holds an overflow header, so the
collector takes every header it is offered. Every engine's output therefore
drains, and every engine takes every task word it is offered. The dispatcher
itself waits only for F to fall below 4 or for a half issued alone to be
written or reported, and both come from slices that need nothing from it.

The recursion also ends. Every slice issued for a report holds fewer columns
than the reported slice: each half lacks one of the columns met, each repeated
first half lacks the highest column met in the one before, and the waiting
half lacks the columns of the last first half, which holds at least the
lowest column met in the slice it was cut from. A report taken alone yields
finitely many slices, because its first half shrinks at every replacement,
and a slice with no more columns than the limit never overflows.

The replacement relies on the collector handing out its newest report first.
With the reports handed out oldest first instead, row 0 at limit 3 loses
column 500,300, so the order is checked through C, in ``wstall`` as well.

.. list-table::
   :header-rows: 1

   * - Runs of ``tests/ovftree/run.sh``
     - Queue of four only
     - Four in flight (the design)
   * - Passed
     - 10 of 24
     - 24 of 24
   * - Most reports held in the collector
     - 4
     - 4
   * - Most overflow headers waiting on a full queue
     - 4
     - 0
   * - Most live reports
     - 21 (met and not yet issued again)
     - 4 (met and not yet taken)
   * - Row 2 at limit 1, window 0
     - stall after 39 reports
     - 203 reports (64 taken alone, 76 replaced), 414,631 cycles
   * - Row 1 at limit 1, window 0
     - 64,394 cycles
     - 65,035 cycles

A report taken alone costs slices: row 2 at limit 1 needs 203 reports against
the 127 of pure halving. Each slice of that row streams its 130 entries to one
engine at one lookup slot an entry, so even pure halving would need about
200,000 cycles, and the runs need ``+max_cycles=1000000`` because ``wstall``
gives each phase half of the limit.

Not checked by the bench: the two halves of a split or overflowed slice
against the issued ranges (only their concatenation is checked), next-use
code values (only through correct output), and a reversed B row pointer pair.
The bench does not reach inside the cluster, so the cache's answers are
checked only through C, and word by word in the cache's unit bench.

Mutants
-------

The sign-off draws 30 mutants over all modules and 20 more in control logic
for each level, and those of the engine inside ``dut.u_engine0``. The bar is
26 of 30 and 14 of 20. ``signoff run ... --only mutants`` on the RTL with
the engine's and the collector's throughput changes (run mutants-7) gives:

.. list-table::
   :header-rows: 1

   * - Level
     - All
     - Control
   * - Engine
     - 28 of 30
     - 20 of 20
   * - Top
     - 27 of 30
     - 19 of 20

The sorter mutant that loads the current slice's job (engine) or row (top)
in every cycle is caught by the last phases of ``wstall``, and the dispatcher
mutant that clears for an invalidating descriptor without waiting for idle by
the last phase of ``r2_rewrite``. The ``bfetch`` mutant that never sends a
RELEASE (``release_pending`` stuck at zero) keeps a line protected after an
overflow, so the cache evicts another line, and the ``release`` phase of
``r1_setconflict`` catches it. Two engine mutants survive:

- ``travel1`` counting down by two changes no output of the top's bench,
  but it is not equivalent. The guard acts in ``ovf_hit`` only while
  ``active`` of its parity is high, and ``active`` falls at the edge where
  the mark leaves ``bfetch``. While fewer than three slices wait for the
  sorter, the next header of that parity can be taken at the next edge, so
  with the mutant a flag still up for an overflowed slice can skip the next
  slice of its parity in the fourth to sixth cycle after the mark. The
  ``bfetch`` unit bench, which frees a slice as soon as its mark leaves,
  fails with the mutant (10 errors at ``+seed=1``).
- The chip enable of bank 2's value macro stuck at one adds reads only in
  idle cycles, because every write enable implies the enable. Stage 1 of the
  insert loop and the drain's output queue take the read data one edge after
  an enabled read and never later, which a probe confirmed in all twelve
  runs, so the extra reads reach no output. This is a mutant that the
  sign-off sets aside (reads that no output uses), but its analysis of this
  mutant ended without a result (its proof log is empty), so it stays a
  survivor.

The AXI master mutant that always prefers a fill to a waiting read of the
dispatcher is caught by the ``read_turns`` phase of ``r8_split``, which
narrows the read address channel to one request every eight cycles while
both kinds wait. Four top mutants survive. The control mutant that sets bit 9
of the room's upper half whenever that half borrows (``wb_collector.v``)
makes the collector see about 2^27 units more room once the room has
crossed a multiple of 2^18 units, so a C area larger than 4 MB overruns
unreported. The top's bench has no C area that large, and the collector's
unit bench ``wb_stress`` catches the mutant (``FAIL large short: record
1019``), but the sign-off's mutant runs use the top's bench alone. A top
level case that fills a C area of more than 2^18 units is still to be
written. The other three leave every output unchanged under any input:

- The tag that a clear writes with bit 9 set. The clear always writes the
  valid bit low, and no reader looks at the tag of an invalid way: the tag
  compare, the victim choice and the hit code need the valid bit, and a fill
  reloads ``entry_tag`` before ``forward_hit`` is used.
- ``last_close`` in a sorter without its ``D_FILL`` term. Outside
  ``D_FILL`` the insertion array is empty, so the mutant only sets old bits
  of invalid cells, and a cell's old bit is set again whenever it becomes
  valid.
- ``recent_next`` in the lookahead left without reset. ``recent_valid`` still
  resets, and every operation treats the eight entries of the recent-column
  table alike, so the table is the original rotated by a fixed offset.

Each of the three, applied in a scratch copy, passes all twelve runs, and a
cycle-by-cycle comparison of the mutated module with the original under
random inputs (2 to 3 million cycles each) found no output difference.

Scan
----

``tests/scan/run_cluster.sh`` (``make cluster-scan``) flushes all twelve
chains of the top's gate-level netlist, with the engine's netlist under its
four instances. The length, polarity and clock of each chain are found by
tracing it through both netlists from ``scan_in`` to ``scan_out``, across
buffers, inverters and the engines, and every scan flop must lie on exactly
one chain. With ``scan_en`` and ``test_mode`` high and the resets held, random
bits are shifted into all chains at once, chains 0 to 10 on ``clk`` and chain
11 on ``pclk``. The testbench gives ``pclk`` a 16 ns period against 10 ns on
``clk``, so that a chain shifted by the wrong clock fails. Every ``scan_out``
is compared with the bit shifted in one chain length earlier, inverted when
the chain holds an odd number of inversions, for 1,000 cycles past the longest
chain. A copy of the top with one scan input of chain 10 tied low must fail.

The engine's own flush, ``tests/scan/run.sh`` (``make -f flow/flow.mk
engine-scan``), shifts its two chains in the same way, and a copy with the
scan input of the 1,000th flop in its netlist tied low must fail. The last
final netlists give:

.. list-table::
   :header-rows: 1

   * - Netlists
     - Result
   * - Engine of run route-22
     - Both chains pass (5,402 and 5,403 flops, 4,001 bits compared), the
       broken copy fails (1,025 of 4,001 bits wrong)
   * - Top of run route-11 with the engine of run route-8
     - All twelve chains pass (55,964 scan flops), the broken copy fails on
       chain 10 alone (1,169 of 2,363 bits wrong)

Neither level of the current RTL has a final netlist, so neither flush has
run on it.

A clock gate that the tree builder leaves out of its tree has no connection
on ``CLK``, so the flops behind it never shift, and the trace reports them as
flops without a clock (64 sorter flops behind ``u_sorter/_15459_`` in the
engine, with 157 sinks reported of 158 clock gates). The flow hangs any gate
left without a clock on the nearest leaf of the tree and says so in its log.

Gate-level runs
---------------

Sign-off runs the bench on the engine's synthesized and final netlists inside
the top's RTL, three times each with different power-up values of the
registers. The design's three assertions (cache and dispatcher) are meant to
judge it once a reset has reached its registers, so the bench turns them off
at time 0 (``$assertoff``) and on again once ``rst_n`` has been low for six
``pclk`` periods (``$asserton``), longer than the reset takes to pass the
synchronizer and the distribution flops. The assertions themselves act on
every edge after that.

The reason is the cache's reset input ``cache_rst_n``. It is one of the top's
reset distribution flops, a plain copy of the synchronized reset, so it holds
its power-up value for the first edge. With every register powered up at one,
the cache's clear is active from its own power-up value and writes a word
whose ways all hold the same valid tag, and the duplicate-tag assertion fires
at the first edge::

    fail synth/test=workload: fails from seed3, ones: %Error: bcache.v:242:
    Assertion failed in spgemm_cluster_tb.dut.u_bcache: 'assert' failed.

A reset edge early in the bench does not help, since the distribution flop
still starts at one. With the assertions held off, the engine's gate-level
check passes all 24 runs.
