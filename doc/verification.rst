Verification
============

The cluster is verified at the top level by one self-checking testbench,
``tb/spgemm_cluster_tb.sv``, against test cases that the reference model
writes. The testbench was written from the Interface manual and this
specification, not from the RTL. Units also have their own short benches under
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
     - 21,587 in 5 jobs
     - The sustained workload: B of 1,533 entries (24.5 KB, rows of 10 to 14
       entries), 3.06 products an output, at most 256 products a row. Job 0
       touches every B row.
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
     - 555
     - Small rows, a row of exactly 256 products and outputs, and a row of
       260 products.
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

Testbench runs
--------------

The AXI memory model answers reads after 20 cycles by default, returns reads
of different IDs in any order and interleaves their beats. Each run is
selected by ``+test=NAME``.

.. list-table::
   :header-rows: 1

   * - Run
     - Scenario
   * - ``workload``
     - Warms the cache with job 0, then times jobs 1 to 4 from the first
       acceptance to the last completion and prints
       ``FIGURE products_per_kcycle``.
   * - ``bigb``
     - B larger than the cache; the rate is printed and not held to the goal.
   * - ``r1_setconflict``
     - Four engines missing in one set while hits change codes, with a read
       latency of 40 plus up to 30 random cycles. Both jobs run twice.
   * - ``r2_rewrite``
     - B rewritten and committed; the old B restored with the invalidate
       flag; a commit while a job runs: ``LOCKED`` set, writes get
       ``pslverr``, ``desc_ready`` low, and the job's output lands in the old
       C area.
   * - ``r3_reset``
     - ``rst_n`` during reads and writes; a descriptor held across the
       release and an APB read in the first cycle after it. Jobs accepted
       before the reset get no completion.
   * - ``r4_errors``
     - Fill ``SLVERR``, A-entry ``DECERR``, write ``SLVERR``, fill
       ``DECERR``, row-pointer ``SLVERR``, write ``DECERR``, each followed by
       a correct job; then the malformed case.
   * - ``r5_limits``
     - ``SLICE_LIMIT`` writes of 0 and 257 and an unmapped offset get
       ``pslverr``; jobs at limits 1 and 256.
   * - ``r8_split``
     - The split case with random back-pressure.
   * - ``preset``
     - ``presetn`` alone in mid-traffic with an access open. Running jobs
       complete, registers read their reset values, and an access is made in
       the first cycle after release.
   * - ``r14_overrun``
     - A C area of 512 bytes gives ``OVERRUN``; then ``presetn`` during a
       commit that waits behind busy jobs, after which jobs still use the
       previous copy.
   * - ``wstall``
     - The shortrows case with the write channels closed for three windows
       of 400 cycles in four, then again at ``SLICE_LIMIT`` 12 with windows
       of 200 cycles, so that all four engines wait with finished slices.
   * - ``wstall`` with ``+case=small +limit=8 +window=0``
     - The small case at ``SLICE_LIMIT`` 8, so that rows whose B rows hold
       columns at or above ``NCOLS`` are split; no such column may appear.

Every run also checks the AXI rules of the Interface manual (legal IDs, one
aligned line a fill, no burst across 4 KB, at most 16 reads and 8 fills
outstanding, valid and data held until ready), that no valid or ready output
is high and no descriptor is accepted during ``rst_n``, that ``pready``,
``pslverr`` and ``irq`` stay low during ``presetn``, completion order, status
and record counts, and every record and entry bit for bit. Each reset must
release its ready outputs on exactly the second edge of its own clock after
it rises (``m_axi_rready`` and ``m_axi_bready`` on ``clk``, ``pready`` on
``pclk``), and ``desc_ready`` stays low until then. A watchdog ends a
run that passes its cycle limit with ``BENCH FAIL``.

Records are checked as follows. An OK record may have count 0 (an empty
split range). A row with products has at least one slice and a row without
has none. The entries of all records since the last copy of the configuration
tile the entry area exactly, and the records are contiguous from ``C_END``.
In a job with an error every record present must be correct, but rows may be
missing, and error records have count 0.

Known failure, found by probes of the ``wstall`` run and not yet a run of
its own because a failing run would stop the mutant check: the cluster
deadlocks on split rows at small slice limits. With ``+test=wstall
+window=0`` the run stops with jobs still running for ``+case=workload`` at
``+limit=`` 2, 4, 8 and 16, ``bigb`` at 2 to 16, ``limits`` at 2 to 8,
``shortrows`` at 2 and 4 and ``small`` at 2, and also with
``+limit=4 +window=0 +first=463 +rows=17`` and at limit 8 with 500-cycle
write windows. All AXI traffic stops and engine 0's sorter holds a slice
header that its output never accepts. The cause is open; one candidate is the
dispatcher taking one overflow report at a time while the collector holds
its write-back until the report is taken.

Not checked by the bench: the two halves of a split or overflowed slice
against the issued ranges (only their concatenation is checked), next-use
code values (only through correct output), and a reversed B row pointer pair.
