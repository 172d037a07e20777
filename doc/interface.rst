Interface
=========

The cluster is seen from outside through five interfaces: the job port on the
east edge, the AXI4 master on the south edge, the APB3 registers with the
interrupt and the scan ports on the west edge, and the clock and reset on the
north edge. This manual gives every port, register and record field, and what
happens where two requests meet on one address or resource.

All data is little-endian. Addresses are 40-bit byte addresses. A "beat" is
one 256-bit AXI data transfer (32 bytes).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 900 MHz (1.111 ns). Clocks the AXI, job and core logic.
   * - ``rst_n``
     - in
     - Core and AXI reset, active low, asserted asynchronously, released
       through a two-flop synchronizer on ``clk``.
   * - ``pclk``
     - in
     - APB clock, 100 MHz, asynchronous to ``clk``.
   * - ``presetn``
     - in
     - APB reset, active low, asserted asynchronously, released through a
       two-flop synchronizer on ``pclk``.

While ``rst_n`` is low, every valid and ready output of the job port and the
AXI port is low, and nothing is accepted. While ``presetn`` is low, ``pready``,
``pslverr`` and ``irq`` are low and no access completes. The effects of each
reset alone are given in `Resets`_.

Job port
--------

Both directions use a valid/ready handshake. A transfer happens on a rising
edge of ``clk`` where valid and ready are both high. Valid, once raised, is held
with its data until the transfer.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``desc_valid``
     - in
     - A descriptor is offered.
   * - ``desc_ready``
     - out
     - The cluster accepts a descriptor. Low during reset, while the core
       takes a copy of the configuration and while the descriptor queue is
       full.
   * - ``desc_data[127:0]``
     - in
     - Descriptor, below.
   * - ``cpl_valid``
     - out
     - A completion is offered.
   * - ``cpl_ready``
     - in
     - The host accepts the completion.
   * - ``cpl_data[31:0]``
     - out
     - Completion, below.

Descriptor fields:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 31:0
     - ``first_row``
     - First row of A in the job.
   * - 63:32
     - ``row_count``
     - Number of rows of A in the job. Zero gives a completion with status
       OK and no records.
   * - 71:64
     - ``job_id``
     - Returned in the completion and in each record of the job.
   * - 72
     - ``invalidate``
     - Clear the B cache before the job starts, after every earlier job has
       completed.
   * - 127:73
     - reserved
     - Ignored; should be zero.

Completion fields:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 7:0
     - ``job_id``
     - From the descriptor.
   * - 10:8
     - ``status``
     - Job status, `Status codes`_. The first error met by the job is kept.
   * - 11
     - reserved
     - Zero.
   * - 31:12
     - ``records``
     - Number of records that the job wrote, error records included.

Completions leave in the order in which the descriptors were accepted. A
completion is released only when every AXI write of the job has received its
response. While ``cpl_valid`` is low, ``cpl_data`` is undefined.

Status codes
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Cause
   * - 0
     - ``OK``
     - No error.
   * - 1
     - ``READ_ERROR``
     - A read of the job (row pointers, A entries, or a B cache fill that an
       engine waits for) got ``SLVERR`` or ``DECERR``.
   * - 2
     - ``WRITE_ERROR``
     - A write of the job got ``SLVERR`` or ``DECERR``.
   * - 3
     - ``MALFORMED``
     - A row pointer pair of A or B has its end below its start, or a column
       index of A is not below ``B_ROWS``.
   * - 4
     - ``OVERRUN``
     - A slice did not fit in the C area.

A fill that only a touch started and that ends with an error is dropped, and
the line is fetched again by the lookup that needs it. An error record stands
for a slice that an engine abandoned on a fill error. A slice that lost an
entry to a read error of the dispatcher (ID 0) after its header was issued is
also written as an error record, whether its engine finished it or it
overflowed. A read error of the dispatcher before a row is issued writes no
record for that row. The ports do not show when a header is issued, so a row
whose read fails may get either outcome, and other slices of a failed job
may be written, skipped or written as error records. Every record with status OK holds exactly the
outputs of its slice.

Once a job has an error, its remaining rows are skipped, slices already
issued run to their end, and the completion leaves after the job's writes are
acknowledged. Later jobs run normally.

AXI4 master
-----------

The port is an AXI4 master with 256-bit data and 40-bit addresses. Every
burst is INCR with 32-byte beats (``AxBURST`` = 1, ``AxSIZE`` = 5), and these
two fields are not ports. No burst crosses a 4 KB boundary. Locking, cache,
protection, QoS and user signals are not used.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``m_axi_awid[3:0]``, ``m_axi_awaddr[39:0]``, ``m_axi_awlen[7:0]``,
       ``m_axi_awvalid``, ``m_axi_awready``
     - out, out, out, out, in
     - Write address channel.
   * - ``m_axi_wdata[255:0]``, ``m_axi_wstrb[31:0]``, ``m_axi_wlast``,
       ``m_axi_wvalid``, ``m_axi_wready``
     - out, out, out, out, in
     - Write data channel.
   * - ``m_axi_bid[3:0]``, ``m_axi_bresp[1:0]``, ``m_axi_bvalid``,
       ``m_axi_bready``
     - in, in, in, out
     - Write response channel.
   * - ``m_axi_arid[3:0]``, ``m_axi_araddr[39:0]``, ``m_axi_arlen[7:0]``,
       ``m_axi_arvalid``, ``m_axi_arready``
     - out, out, out, out, in
     - Read address channel.
   * - ``m_axi_rid[3:0]``, ``m_axi_rdata[255:0]``, ``m_axi_rresp[1:0]``,
       ``m_axi_rlast``, ``m_axi_rvalid``, ``m_axi_rready``
     - in, in, in, in, in, out
     - Read data channel.

Transaction IDs:

.. list-table::
   :header-rows: 1

   * - ID
     - Use
   * - 0
     - Reads of the dispatcher (row pointers and A and B entries), in order.
   * - 8 to 15
     - B cache line fills, one ID for each fill slot (8 + slot). A fill is
       one 64-byte line, ``ARLEN`` = 1, at a 64-byte aligned address.
   * - 0 (write)
     - Every write of the write-back collector.

Read data with different IDs may return in any order, and beats of different
IDs may interleave. Reads with one ID return in order. The cluster holds
``m_axi_rready`` and ``m_axi_bready`` high whenever it is out of reset. A
write's data never leads its address by more than one burst. ``RRESP`` and
``BRESP`` values 2 (``SLVERR``) and 3 (``DECERR``) are errors; 1 (``EXOKAY``)
is taken as ``OKAY``.

At most 16 reads of the dispatcher and 8 fills are outstanding at once, and at
most 16 writes await their response.
Reads of the dispatcher and fills share the read address channel. When both
wait, the kind not taken last goes first, so they alternate for as long as
both keep waiting.

The payload of the AW, W and AR channels (ID, address, length, data, strobes
and ``WLAST``) is undefined while its valid is low, and may be unknown in
simulation after reset. Every other output of the cluster is 0 or 1 once its
domain has been in reset for three edges of its clock.

APB3 registers
--------------

The APB port follows APB3 with zero wait states: ``pready`` is high whenever
``presetn`` has been released. Registers are 32 bits wide at word addresses;
``paddr[1:0]`` is ignored.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``paddr[11:0]``, ``psel``, ``penable``, ``pwrite``, ``pwdata[31:0]``
     - in
     - APB request.
   * - ``prdata[31:0]``, ``pready``, ``pslverr``
     - out
     - APB response.
   * - ``irq``
     - out
     - Level interrupt, high while any enabled status bit is set. Clocked by
       ``pclk``.

Register map:

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``CTRL``
     - W
     - 0
     - Writing 1 to bit 0 requests a commit of the configuration
       registers. Reads return 0.
   * - 0x004
     - ``STATUS``
     - R
     - 0
     - Bit 0 ``LOCKED``: a commit or a copy for the core is in progress
       and the configuration registers are locked. Bits 31:1 read as 0.
   * - 0x008
     - ``IRQ_STATUS``
     - R/W1C
     - 0
     - Bit 0 ``COMMIT_DONE``, bit 1 ``JOB_DONE`` (a completion was
       offered), bit 2 ``JOB_ERROR`` (a completion with a status other
       than OK was offered). Bits 31:3 read as 0.
   * - 0x00C
     - ``IRQ_ENABLE``
     - R/W
     - 0
     - Enables for the bits of ``IRQ_STATUS``. Bits 31:3 read as 0.
   * - 0x010, 0x014
     - ``A_PTR_LO``, ``A_PTR_HI``
     - R/W, locked
     - 0
     - Base of A's row pointer array. In this and every ``HI`` register,
       bits 7:0 hold address bits 39:32 and bits 31:8 read as 0. Bits 1:0
       of ``LO`` are read as written and taken as 0.
   * - 0x018, 0x01C
     - ``A_ENT_LO``, ``A_ENT_HI``
     - R/W, locked
     - 0
     - Base of A's entries. Bits 3:0 of ``LO`` are read as written and
       taken as 0.
   * - 0x020, 0x024
     - ``B_PTR_LO``, ``B_PTR_HI``
     - R/W, locked
     - 0
     - Base of B's row pointer array. Bits 1:0 of ``LO`` are read as
       written and taken as 0.
   * - 0x028, 0x02C
     - ``B_ENT_LO``, ``B_ENT_HI``
     - R/W, locked
     - 0
     - Base of B's entries. Bits 3:0 of ``LO`` are read as written and
       taken as 0.
   * - 0x030, 0x034
     - ``C_BASE_LO``, ``C_BASE_HI``
     - R/W, locked
     - 0
     - Start of the C area. Bits 4:0 of ``LO`` are read as written and
       taken as 0.
   * - 0x038, 0x03C
     - ``C_END_LO``, ``C_END_HI``
     - R/W, locked
     - 0
     - End of the C area (first byte past it). Bits 4:0 of ``LO`` are read
       as written and taken as 0.
   * - 0x040
     - ``B_ROWS``
     - R/W, locked
     - 0
     - Number of rows of B. A column index of A must be below it.
   * - 0x044
     - ``NCOLS``
     - R/W, locked
     - 0
     - Number of columns of B and C. Entries of B with a column at or
       above ``NCOLS`` are ignored.
   * - 0x048
     - ``SLICE_LIMIT``
     - R/W, locked
     - 256
     - Largest number of outputs in one slice, 1 to 256 in bits 8:0.
       Bits 31:9 read as 0.

Access rules:

- A write to a configuration register (0x010 to 0x048) while ``LOCKED`` is
  set is not performed and gets ``pslverr``.
- A write to ``SLICE_LIMIT`` whose 32-bit value is 0 or more than 256 is not
  performed and gets ``pslverr``.
- A write to ``CTRL`` while ``LOCKED`` is set is not performed and gets
  ``pslverr``.
- An access to an offset not in the table gets ``pslverr``, and a read of
  it returns 0.
- A read of a write-only register returns 0 without an error.
- A write to the read-only ``STATUS`` is ignored without an error.

Commit
~~~~~~

A commit hands the configuration registers to the core. Writing 1 to
``CTRL`` sets ``LOCKED``, and when no other copy is in flight the APB side
saves the registers as the committed configuration and asks the core to copy
it. The core takes its copy only when no job is queued or running. A job
stops counting as running once its writes are acknowledged and its completion
waits for the job port, so a copy can be taken while completions wait there.
While the core waits, ``desc_ready`` is low. After the copy it clears all 64
sets of the B cache and then acknowledges. The acknowledge clears ``LOCKED``
and sets ``COMMIT_DONE``.

The core copies only the committed configuration, both for a commit and for
the copy that it takes after ``rst_n`` (`Resets`_). A register written since
the last commit is read back by APB with its new value, but reaches the core
only with the next commit. Before the first commit after ``presetn``, the
committed configuration holds the reset values.

At each copy the core restarts its C allocation: entries from ``C_BASE`` and
records from ``C_END`` (`Memory formats`_).

A job uses the configuration that the core held when its descriptor was
accepted. A and B must not change while a job runs, and C must not overlap A
or B.

Memory formats
--------------

A and B are in CSR form. Row pointer ``i`` is a 32-bit entry number at
``PTR + 4 i``, and row ``i`` holds the entries from number ``ptr[i]`` up to,
not including, ``ptr[i+1]``. Entry ``k`` is 16 bytes at ``ENT + 16 k``. The
entries of a row are in non-decreasing column order, and a repeated column is
summed in entry order (`Arithmetic`_).

.. list-table:: Entry (A, B and C)
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - Column
   * - 63:32
     - Zero
   * - 127:64
     - Value, IEEE 754 binary64

C is a list of slices. A slice holds outputs of one row of C over a range of
columns, in increasing column order. Entries are allocated upward from
``C_BASE`` and records downward from ``C_END``: record ``n``, counted from 0
since the last copy of the configuration, is at ``C_END - 16 (n + 1)``.
Records are written in the order in which slices finish, and the entries of
successive slices follow each other with no gap.

The allocation runs on across jobs. Each job's entries and records follow
those of the jobs before it, and only a copy of the configuration (a commit,
or the copy after ``rst_n``) starts again at ``C_BASE`` and ``C_END``. The
copy after ``rst_n`` therefore writes over the results of earlier jobs.

.. list-table:: Record
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 31:0
     - ``row``
     - Row of C.
   * - 63:32
     - ``first_col``
     - Lowest column of the slice's range. At ``NCOLS`` 0 every range is
       empty, and it reads 0x80000000 for a row that is not split and
       0xFFFFFFFF for a split row.
   * - 95:64
     - ``offset``
     - Entry number of the first entry, counted from ``C_BASE``.
   * - 111:96
     - ``count``
     - Number of entries, 0 to 256. Zero in an error record.
   * - 119:112
     - ``job_id``
     - The job's ID.
   * - 127:120
     - ``status``
     - `Status codes`_. An error record carries ``READ_ERROR``.

A slice of ``n`` entries fits when its entries end at or below its own
record, that is when ``C_BASE + 16 (e + n) <= C_END - 16 (r + 1)``, with
``e`` entries and ``r`` records allocated since the last copy. The record
area is thus bounded below by the entries: it holds at most
``(C_END - C_BASE) / 16 - e`` records. An error record has no entries and is
placed by the same rule. The rule is applied to each slice as it finishes. A
slice that does not fit writes nothing and allocates nothing, and its job
ends with ``OVERRUN``. The slices of that job already issued still run, and
each is placed if it fits. A later job runs normally, and its slices are
placed while they fit in the room left. Only a copy of the configuration
gives the room back.

Every row of C with at least one product has at least one slice, and the
slices of one row cover disjoint column ranges. Rows without products have
no slice.

Every record carries its job's ``job_id``, and all records of a job are
written before its completion leaves. The completion's ``records`` field is
the number of records of the job, modulo 2^20. Records of jobs in flight
together may interleave, so the host finds a job's records by their
``job_id``. It scans the record area downward from ``C_END`` and takes the
records with that ID that it has not yet given to an earlier job, until it has
the count of the completion. This is unambiguous when the host gives distinct
IDs to any two jobs that are accepted and not yet completed at one time. The
``offset`` field counts entries modulo 2^32.

Order
-----

Where requests meet, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - Where
     - Outcome
   * - Slices of one job, or of jobs in flight together
     - Order free. Records and entries are written in the order in which
       engines finish. The records of two jobs may interleave.
   * - Slices of one row
     - Order free among them. Concatenated by ``first_col`` they give the
       row of C in column order.
   * - Completions
     - In descriptor acceptance order.
   * - AXI reads with different IDs
     - Order free, as the subordinate returns them.
   * - Concurrent fills of one line
     - One fill runs. A lookup that misses on a line being filled joins it.
   * - Concurrent fills of one set
     - Each fill chooses its victim on a fresh read of the set, so two
       fills never take the same way and no set ever holds one tag twice.
   * - Lookups and a fill of the same set
     - A lookup returns the four words of one line, that of the tag it hit.
       A lookup whose tag read comes before the fill's returns the evicted
       line, the one right after the fill's tag read is answered MISS, and
       later ones hit the new line (Specification, section Cache).
   * - A clear of the cache and fills in flight
     - The fills install nothing. An engine waiting for one is answered
       ``FILL_ERROR``, and a touch's fill is dropped without an answer.
   * - Next-use code writes
     - Hints. A code write is dropped when its set was written since the hit
       read it, so code writes never restore an old tag.
   * - Commit and descriptors
     - A commit waits until no job is queued or running, and no descriptor
       is accepted while it waits.
   * - Two APB writes
     - In APB order.

Arithmetic
----------

Values are IEEE 754 binary64, rounded to nearest even. The multiplier and the
adder treat subnormal inputs as zero with their sign. A result whose magnitude,
rounded to 53 bits with an unbounded exponent, is below 2^-1022 becomes zero
with the sign of the exact result. A result that rounds above the largest
finite number becomes infinity. Every NaN result, from a NaN input or an
invalid operation (infinity times zero, infinity minus infinity), is the quiet
NaN 0x7FF8000000000000. An exact zero sum of operands of opposite sign is +0.

Output ``j`` of row ``i`` of C is the sum of ``A[i][k] * B[k][j]`` over the
entries ``k`` of row ``i`` of A, in A's entry order, and within one entry of A
in B's entry order. The first product of a column is stored as it is, so a
column with a single product of -0.0 gives -0.0. Each later product is added
to the running sum: ``sum = sum + product``.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_en``
     - in
     - Shift enable. Also the test enable of every clock gate.
   * - ``test_mode``
     - in
     - Test mode: the reset synchronizers pass their raw reset through.
   * - ``scan_in[11:0]``
     - in
     - Chain inputs: bits 7:0 two for each engine (bits 2k+1:2k to
       ``u_engine``\ k), bits 10:8 core chains, bit 11 the APB chain.
   * - ``scan_out[11:0]``
     - out
     - Chain outputs, in the same order. Low in functional mode.

Resets
------

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - ``rst_n`` alone
     - The core, the engines and the AXI interface return to reset.
       Outstanding AXI transactions are dropped on both sides, since the
       subordinate's port shares the reset. Jobs accepted before the reset
       get no completion. After release the core asks the APB side for a
       fresh copy of the committed configuration, clears the B cache and
       only then raises ``desc_ready``. Registers written since the last
       commit are not copied, and this copy sets no ``COMMIT_DONE``. The
       APB registers are untouched. A commit
       requested while this copy is in flight gets ``pslverr``.
   * - ``presetn`` alone
     - The APB registers, ``IRQ_STATUS`` and ``IRQ_ENABLE`` return to
       their reset values, and the next copy that is not a commit reads the
       reset configuration (`Commit`_). Running jobs go on with
       the core's copy, and their completions still leave on the job port. A
       commit that the core has not taken is withdrawn, and the core keeps
       its previous copy. If the core takes it less than a ``pclk`` period
       and three ``clk`` cycles after ``presetn`` falls, the core holds the
       whole withdrawn configuration instead, without ``COMMIT_DONE``
       (Specification, section Clocking and resets).
   * - Both
     - As ``rst_n``, after which the core's fresh copy holds the reset
       values of the registers.
