Design review
=============

The findings below come from reviews held apart from the design work. The
reviews of the plan worked from the requirements and the plan alone, and the
reviews of the RTL hunted faults in the RTL as changed. Each finding has a
concrete failing case. The fix column says how the plan or the design was
changed, and the last column names the test or run that covers it.

.. list-table::
   :header-rows: 1

   * - Rows
     - Reviewed
   * - R1 to R20
     - The plan, in two rounds (R15 to R20 on the plan as changed by R1 to
       R14)
   * - R21 to R23
     - The rule for the die height
   * - R24 to R27
     - The rule for overflow reports on split rows (Specification, section
       Overflow reports)
   * - R28 to R30
     - The RTL that mends six defects at the ports: the dispatcher's issue
       stream and record, long B rows, ``NCOLS`` 0, the span pass, the
       committed image under ``presetn`` and the overflow report
   * - R31 to R39
     - The plan for row records in registers, read-ahead across rows, and
       error records for slices that lost products to a read error
   * - R40
     - The RTL of R31 to R39, and the engine's home slots split by slice
       parity
   * - R41
     - The RTL of the engine's throughput change: the sum forwarded to a
       dependent insert three cycles behind, the drain skipping empty groups,
       three slices ahead of the sorter, end marks around the multiplier and
       out of the queue at once, and the collector's mark queue of 14
   * - R50
     - The RTL of the collector's and AXI master's throughput change: the
       record beat sent with the next allocation, the room precomputed, the
       burst address issued at allocation, and one write address and one
       write beat a cycle
   * - R51, R52
     - A change of the dispatcher for A rows of one and two entries (its
       stages overlapped across rows), held out of the tree after this
       review, and the current dispatcher under one injected read error

The review of rows R28 to R30 found no wrong result, status, hang or read
outside the arrays over rows of 0 entries, empty B rows, jobs of 0 to 2 rows,
long and split rows at limits 1 to 64, ``NCOLS`` and ``B_ROWS`` edges, one
read error at each kind of read, read latencies of 1 to 30 cycles,
back-pressure, and ``rst_n`` in traffic. That of R40 found no fault in the
mark queue's bound of 13, the pairing of marks and headers, the running
product sum, the read-ahead's stops or the parity hash's load rule. Whether a
job slot can be reused while drained value reads of a skipped row are still
in flight was neither shown reachable nor ruled out. The review of R41 found no
wrong sum, lost status, slice out of order, queue overflow or mark ahead of
its products over forwards three and four cycles apart, slice limits of 1 and
2, fill errors inside slices, write-back stalls and ``rst_n`` in traffic. The
accumulator's ready bound (six items in flight with six places free) holds
with no margin, so a register added on that ready path would overflow the
queue, and each parity's held limit is right only because at most three
slices are ahead. The review of R50 found no wrong address, content, count or
status, no overlap of entries and records or overrun of C's area, no burst
across 4 KB, no ``WLAST`` out of step with ``AWLEN`` and no data ahead of its
address, over 1,000 randomized runs of the collector with ready patterns from
always high to low for 41 of 50 cycles, ``rst_n`` in mid-burst and a new
configuration before every job. Nothing reaches an AXI output from an AXI
ready or response input without a register. The review of R51 and R52 ran
about 4,100 random cases generated for it and not kept in the tree through
bench run ``random`` on the change, 1,000 of them with one injected ``SLVERR``
or ``DECERR`` on an A pointer, A entry, B pointer or B entry beat, with rows
of no products or no entries, ``NCOLS`` 0, malformed rows, jobs of no rows,
jobs back to back, long and split rows, and read latencies of 1 to 20 cycles.
Apart from R51 and R52 it found no wrong status, record or output and no read
beyond the 16 outstanding. Resets were covered only by the existing runs at
more seeds, and the change's timing was not reviewed.

The findings still open are R51, R6 (edge 1 of the hit path, which no routed
top of the current RTL times yet), R11 and R32 (the cell counts after routing
and the top's placed cells, not measured on the current RTL), R28 and R39 (the
throughput misses listed in the Specification, section Throughput), and N1 to
N3 (the narrowed revision, which has not been laid out).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The tag macro has no write mask. Engine 1 hits way 1 of set 5 and
       queues a code write of the word it read; a fill then puts line Y in
       way 3; the queued write puts X back in way 3, whose bank rows hold Y,
       so a lookup of X returns Y's entries without an error. Two fills in one
       set fail alike.
     - Serious
     - Every tag write is read-modify-write on a fresh read. A fill reads its
       set in a free slot, chooses its victim there and writes in its next
       free slot with the set locked; a lookup in between takes the pending
       word by forwarding. A code write merges into its hit's word and is
       dropped if the set was written since.
     - Bench run ``r1_setconflict``; RTL assertion that no set holds one tag
       twice; unit test ``tests/unit/bcache``
   * - R2
     - (a) Job 1 caches B row 7, the host rewrites B and sends job 2, which
       hits the old values. (b) A commit while job 0 runs makes its remaining
       rows read the new A and B and write the new C, and both completions
       report success.
     - Serious
     - A commit applies only when no job is queued or running; ``desc_ready``
       is low and the configuration is locked while it waits; the core clears
       all 64 sets before it acknowledges. The invalidate flag clears the tags
       after every earlier job has completed.
     - Bench run ``r2_rewrite``
   * - R3
     - ``rst_n`` falls after 40 of 128 W beats with R beats outstanding.
       After release new W data completes the old burst, the write channel
       deadlocks, and late R beats fill lines under new tags. A descriptor in
       the first cycle after reset runs with base 0.
     - Serious
     - ``rst_n`` also resets the AXI interface and the NoC stop's port; every
       valid and ready output is low in reset. After release the core takes a
       fresh copy of the configuration and clears the tags before
       ``desc_ready`` rises. Jobs accepted before the reset get no completion.
     - Bench run ``r3_reset``; four-state simulation
       (``scripts/four_state.sh``)
   * - R4
     - A fill answered with SLVERR poisons the line or is replayed forever; a
       row pointer pair 100, 40 gives 0xFFFFFFC4 entries; protected lines of
       abandoned slices pile up until a set has no victim.
     - Serious
     - The dispatcher checks every pointer pair and index. A fill with an
       error writes no tag and answers FILL_ERROR; the engine drops the slice,
       the collector writes an error record, the job skips its later rows and
       completes with an error status once its writes are acknowledged.
       Protection is one register an engine.
     - Bench run ``r4_errors``
   * - R5
     - Slice limit 0: a row with P = 1 overflows at its first column and its
       halves overflow down to one column, so the job hangs. Limit 400: a
       slice of 400 outputs overruns the 256-entry run buffer.
     - Serious
     - ``SLICE_LIMIT`` accepts 1 to 256 and answers other writes with
       ``pslverr``; reset value 256 in the register and in the core's copy.
     - Bench run ``r5_limits``
   * - R6
     - Six east-strip banks feed E0 and E2 through the 12 um horizontal
       channel: about 328 usable tracks against about 844 wires.
     - Serious
     - Each engine's word is selected and registered beside the banks (four
       128-bit registers), and the west engines' buses fly over their east
       neighbours on M6 and M7. The engine abstract blocks only its M6
       straps.
     - Top global route: 0 edges over after 20 rounds (run route-11). Hit
       path at SS, flat timing of run route-11: the return edges 5 to 7 hold
       220 ps and more; edge 1, from the engine to the crossbar's input
       register, misses by 45.6 ps (open)
   * - R7
     - Misses stop their engine: A squared for a five-point Laplacian has
       0.25 compulsory misses a reference, giving 1,667 products per 1,000
       cycles at zero latency and 540 at 100 cycles.
     - Serious
     - bfetch touches the lines of its next queued tasks in free slots; a
       touch that misses starts a fill, up to two fills an engine.
     - Bench runs ``workload`` (``products_per_kcycle``) and ``bigb`` (rate
       reported)
   * - R8
     - A 27-point stencil row (P = 729, outputs within 20,202 of 10^6
       columns) split over [0, NCOLS) puts every output in one slice while
       all three slices fetch all 27 B rows.
     - Serious
     - Long rows are split over the span between the lowest and highest
       column of their B rows; bfetch stops a B row past the range; an
       overflow reports its lowest and highest column, and the slice's range
       is issued again in two halves divided at their midpoint.
     - Bench run ``r8_split``
   * - R9
     - The sorter keeps up only while n (1 + log2(n / 16)) <= 2 P; B rows of
       one or two entries are lookup bound; three lookahead accesses a
       reference cap the cluster near 1,333.
     - Serious
     - The lookahead packs two indices a word and keeps the codes in
       registers. The specification states the goal's workload and derives
       the bounds for other inputs.
     - Bench run ``workload``; Specification, section Throughput
   * - R10
     - The engine's ten macros need 504 um of pin edge against about 263 um
       of south and west edge.
     - Minor
     - Two or three rows of macros with pin channels of about 8 um.
     - Engine floorplan, global route and detailed route with 0
       violations; sign-off routing and drc checks pass (runs route-8 and
       route-15)
   * - R11
     - Hold buffers on SRAM inputs (50 ps at every corner) cost about five
       cells an input: about 7,200 at the top and 3,700 an engine.
     - Minor
     - Counted apart from the synthesis estimate; both counts are reported.
     - Cell counts at synthesis (runs/) and after routing (open)
   * - R12
     - The AXI ports leave about 540 ps inside, not 560; a new key averages
       2.5 probes at 50% load; code 7 also covered 128 to 255.
     - Minor
     - Numbers corrected.
     - Specification, sections Budgets and Next-use codes
   * - R13
     - C as a list of slices is not CSR, so it cannot feed a later job
       directly; placing slices in row order can deadlock the engines.
     - Minor
     - The claim was dropped; records describe the slices.
     - Interface, section Memory formats
   * - R14
     - Nothing bounds the writes of C; an APB reset during a commit leaves
       the core's copy undefined.
     - Minor
     - A ``C_END`` register bounds the writes and an overrun ends the job
       with ``OVERRUN``; an APB reset during a commit leaves the previous
       copy.
     - Bench run ``r14_overrun``
   * - R15
     - A lookup between a fill's tag read and its tag write hits the new line
       by forwarding, but the fill's data is written only with the tag, so
       the hit returns the evicted line's entries under the new tag.
     - Serious
     - The fill writes word k at its tag-read edge plus 2 + k, on the lookup
       schedule, so every forwarded hit reads new words. The lookup right
       behind the fill's read cannot forward yet, and its hit on the victim
       way is dropped (MISS).
     - Unit test ``tests/unit/bcache``; bench run ``r1_setconflict``
   * - R16
     - The host rewrites B and commits while a fill of an old B line is in
       flight. The clear runs, then the fill installs the old line, and the
       next job hits stale B.
     - Serious
     - A clear waits for an open fill window and marks every fill in flight
       as discarded. A discarded fill takes its beats and installs nothing,
       answers FILL_ERROR to a waiting engine and nothing to a touch, and no
       lookup joins it.
     - Unit test ``tests/unit/bcache``; bench run ``r2_rewrite``
   * - R17
     - After a second job the host cannot tell where its results are: the
       plan does not say whether the C allocation restarts at each job, how
       an overrun affects later jobs, or how records of jobs in flight
       together are told apart.
     - Minor
     - Entries and records run on across jobs and restart only at a copy of
       the configuration. The fit rule applies slice by slice, so a later
       job runs while its slices fit. Records carry the job ID and
       completions carry the record count.
     - Interface, section Memory formats; bench run ``r14_overrun``
   * - R18
     - Two banks and the lookahead are placed R270 in the south band, which
       the kit forbids (one gate direction).
     - Serious
     - Every macro is placed in R0, R180, MX or MY. All ten top macros stand
       upright inside the narrowed outline, the banks in two columns of four
       facing the logic channel, the tag array below them (R21), the
       lookahead window in the south band (R22).
     - Target check on the placed and final databases of both levels
       (``scripts/check_targets.tcl``)
   * - R19
     - A row of A with more entries than the lookahead window waits for room
       that never comes, and the cluster hangs before the row can be split.
     - Serious
     - A row spanning more than 64 beats of A is streamed through the window
       a burst at a time, counted first, then read again for its span and
       for each slice, with next-use code 7.
     - Bench run ``r5_limits`` (a 300-entry row at limit 256); dispatcher
       unit test
   * - R20
     - The host writes half of a new configuration without committing, and
       ``rst_n`` falls. The copy after reset takes the live registers, so
       the next job multiplies a new A by the old B and writes into the old
       C.
     - Serious
     - The APB side keeps a committed image, loaded at each commit. Both the
       commit and the copy after ``rst_n`` read it, and commits get
       ``pslverr`` while a copy is in flight.
     - Unit test ``tests/unit/io`` (``apb_regs``); bench run ``r3_reset``
   * - R21
     - With the die only as tall as the east strip's stack, the tag array
       ends 0.014 um inside the narrowed edge with 1.2 um of core below it.
       154 of the 164 descriptor and completion pins (M4, y 0.8 to 16.5 um)
       land on its obstruction in the narrowed outline, and no row lies near
       them for the port flops of the 610 ps budget.
     - Serious
     - The tag array stands alone at the west side of the strip's foot (MY),
       its pins facing east across a channel of about 18 um that also holds
       the east pins and their flops. The macro script stops when that
       channel is under 10 um or the pins reach the banks.
     - Floorplan check and macro script of the top, run place-6
   * - R22
     - The lookahead window and the tag array side by side need 49.97 um of
       the strip's 51.5 um, so 660 pins face each other across a 1.5 um gap
       with no rows, and the tag's 256 read bits and their hold buffers have
       no row nearer than 49.5 um.
     - Serious
     - The window stands upright at the east end of the south band below E3,
       pins facing west. H is the largest of (he + c/2) / 0.45, the strip's
       stack and (he + c/2 + 42 + 2.54) / 0.55, which keeps the window in the
       band: 431.1 x 394.7 um, 3% above the first formula.
     - Top configuration and macro script, run place-6
   * - R23
     - Raising H leaves a strip a few um high above the north engines whose
       M5 pieces reach no M8 strap. Its rails are fed only along the rows from
       the vertical channel, so about one clocked flop at an end uses the
       whole 1.6% drop budget.
     - Minor
     - The strip takes no rows and has a hard placement blockage outside the
       vertical channel.
     - Top macro script, run place-6
   * - R24
     - A split row whose every slice overflows into halves of equal column
       counts (case ``ovftree``, row 0 at slice limit 3, write window 0). The
       dispatcher holds one report while it issues a half of 66 entry words
       to one engine; that engine's output is blocked by an overflow header,
       which the collector refuses while its queue of four is full, and the
       queue pops only when the dispatcher is free. The cluster hangs from
       cycle 25,383 with 7 live reports (14 of 24 runs of the case hang).
     - Serious
     - A slice of a split row is issued only while fewer than four slices
       are in flight, queued reports included, so an overflow header always
       finds room. When the four queued reports are all that is in flight,
       the newest is taken alone and its second half waits for the count to
       drop; a first half that overflows again is replaced by its own report,
       so the queue is a stack.
     - ``tests/ovftree/run.sh`` (24 runs); bench run ``wstall``
   * - R25
     - The twelve runs of the sign-off bench never hold more than one report,
       take one alone or merge a first half. A collector that hands out its
       oldest report first, or a dispatcher without the merge, passes all
       twelve and fails the ``ovftree`` run at limit 3 (a missing column, and
       a hang from cycle 8,602).
     - Moderate
     - An ``ovftree`` step in the ``wstall`` run, and a check of the full
       flag and of a stack four deep in the collector's unit bench.
     - Bench run ``wstall``; unit test ``tests/unit/io`` (``wb_collector``)
   * - R26
     - A report taken alone splits off only its first half, and a merge
       removes only the columns of the last first half. A 64-column range at
       slice limit 1 took 117 reports against 63 by plain halving, and 120
       columns took 267 against 119; the growth is about n*n/(2*limit) slices
       for an n-column range while three older reports stay queued. The cap
       of four in flight also costs split rows without overflows 1.8% of
       cycles at limit 8 and 2.5% at limit 16.
     - Minor
     - No change of the rule: the cost falls only on rows that overflow at
       small slice limits. The Specification, section Throughput, gives the
       figures.
     - Bench runs ``workload`` (1,823 products per 1,000 cycles on B rows of
       eight entries, commit 84b46d3)
       and ``wstall``
   * - R27
     - The dispatcher's ``ovf_ready`` was a flop and is now logic of the count
       in flight and the collector's queue count, and it drives the stack's
       write index (384 flops) and the full flag used by the header choice.
     - Minor
     - No change: at placement, paths from the count in flight, the queue
       count, ``ovf_busy`` and the issue state have at least 165 ps of setup
       slack at the slow corner (the top's worst path has 8.8 ps).
     - Placement of run route-7
   * - R28
     - The throughput goal holds on the sustained workload at 20-cycle reads
       (1,823) but not under the same stated conditions with 1-cycle reads
       (1,769), 10-cycle reads (1,692), or A rows of six and seven entries
       (1,566 and 1,663, cases ``rate6`` and ``rate7``).
     - Serious
     - The engines were starved, never blocked: every lost cycle was a
       late entry task. Extent reads at the lookahead window's single port,
       behind all writes, were refused 1,283 times in 7,162 cycles at
       1-cycle reads, and with two extents in hand each refusal cost a bus
       cycle. The issue stream now keeps four extents in hand, an extent read
       goes ahead of the count reader only while the walk holds none, and
       the next record's prefetch starts at the row's header load (run
       rtl-3): 1,868, 1,840 and 1,835 at 1-, 10- and 20-cycle reads, 1,810 on
       ``rate7``. ``rate6`` then read 1,772, since a row's A values were asked
       for only after the previous row's. Since run rtl-4 (rows R31 and
       R32, and the engine's home slots split by slice parity) it reads 1,834.
     - ``tests/throughput/run.sh``, which fails only on the ``_short``
       workloads, listed in the sign-off's pending list
   * - R29
     - Two rows whose slices start at or above column 0x80000000: the bench
       took ``first_col`` as a signed integer and reported two slices at
       column -2147483648 for different rows.
     - Minor
     - The bench holds ``first_col`` unsigned.
     - Bench check of records
   * - R30
     - A read error of the dispatcher (A values or a B pointer pair) after a
       slice was issued: the slice gets a stand-in entry (A value 0 with B's
       entry 0) and its record is written OK, so it can hold a ±0 or NaN
       entry the host did not ask for. The job ends ``READ_ERROR``.
     - Minor
     - The dispatcher marks a slice that gets a stand-in entry as failed, and
       the collector writes it as an error record (Interface manual, section
       Status codes).
     - ``r4_errors``, phase ``readerror`` (fails on the RTL of commit
       a827e02)
   * - R31
     - A rows of three and four entries at 20-cycle reads: the count reader
       handed one row at a time to a one-row sum stage, which waited 24
       cycles for the row's last pair. Two rows then took at least
       31 + 2(n - 1) cycles, 17.5 cycles a row at n = 3 (at most 1,371
       products per 1,000 cycles).
     - Serious
     - A queue of four rows between count front and count reader, and each
       pair length added into the record of the row that asked for it, so
       the count reader hands a row on once its pair reads are out.
     - ``tests/throughput/run.sh`` (``rate3`` at 20-cycle reads: 1,052 before,
       1,486 after)
   * - R32
     - Sixteen row records of 128 bits in registers, with two read ports:
       12,647 cells alone, which would take the top's placed cells to about
       73,700 against the target check's 62,700.
     - Serious
     - Eight records of 118 bits, each field group with one writer, one
       running product sum and one read port shared by the record state and
       the value prefetch: the dispatcher alone goes from 17,508 to 19,056
       cells. Six records lower ``rate3`` at 20-cycle reads to 1,333.
     - Synthesis of the dispatcher alone (run rtl-4); the top's placed cells
       in ``make targets`` once it is laid out
   * - R33
     - The value prefetch runs past a row that will be split: its second
       slice reads the row's values again, behind the next row's, and goes
       out with the next row's A values and an OK record.
     - Serious
     - The prefetch stops after a row whose product count is above the slice
       limit until that row has gone out, and after a long row and at a job's
       close.
     - ``r8_split``, ``readahead`` phase (a copy without the stop hangs)
   * - R34
     - Extents read ahead into a row that is then skipped (P = 0, or its job
       failed) stay in hand, the next row drops them as its own, and its walk
       never meets its end.
     - Serious
     - The walk reads ahead only into a complete row inside the window that
       is not split and has products, and the extents carried into a row
       that is skipped are dropped at its decision.
     - ``r4_errors``, ``readahead`` phase (a copy that reads ahead into rows
       without products and keeps the extents hangs); extents kept for a row
       skipped in a failed job are not seen at the ports, only by the
       dispatcher's assertion at the decision
   * - R35
     - A value read for the next job's first row, prefetched across the
       job's close, that ends with an error is charged to the job still
       issuing, which then completes ``READ_ERROR``.
     - Serious
     - Value reads carry the job slot of their row in the read tag.
     - ``r4_errors``, ``readahead`` phase (a copy that charges value reads to
       the issuing job fails it)
   * - R36
     - Whether a value read error meets a row before or after its header
       went out depends on back-pressure that the ports do not show, so the
       row gets an error record or none.
     - Minor
     - The Interface manual, section Status codes, states that either
       outcome may be seen and that every OK record holds exactly its
       slice's outputs.
     - ``r4_errors``, phase ``readerror``, checks every OK record in full
   * - R37
     - A slice that lost an entry and then overflows would write no record,
       against the rule that it is written as an error record.
     - Minor
     - The collector writes a marked slice that overflows as an error record
       and puts no report on the stack for it, so no halves are issued.
     - Collector unit bench (marked overflow phase)
   * - R38
     - The depth of the per-engine queue of slice marks was not stated; with
       one-entry rows at least five slices of an engine lie between a
       slice's last task and its header.
     - Minor
     - Fourteen places an engine, one more than the depth derived in the
       Specification, section Read errors after issue; an assertion fails on
       a push into a full queue or a take from an empty one.
     - Assertion in every bench run, and ``wstall`` queues 13 marks on one
       engine (``markdepth`` phase)
   * - R39
     - The throughput goal's conditions admit A rows of one and two entries
       when B rows repeat a column: a row of two entries over two B rows with
       columns 0, 0, 1, 1, 2, 2, 3, 3 has P = 16 and 4 outputs. At 1,800 it
       needs 8.9 cycles a row.
     - Minor
     - Open. The conditions stay as stated, and the miss is listed in the
       Specification, section Throughput. The collector takes m + 1 cycles a
       slice and an engine 16.3 cycles a slice of a one-entry row, so the
       dispatcher sets the rate.
     - ``rate2_repeat`` in the throughput script, 1,750 and 1,402 at 1- and
       20-cycle reads
   * - R40
     - A long row split in two at limit 208, whose column read on a slice
       pass (the third or fifth read of an A beat, after the slice's header)
       ends with ``SLVERR`` and zero data: the count reader reads B row 0's
       pointer pair for the lost columns, the pair comes back good, no
       stand-in is formed, and the slice is written OK with the wrong sums
       (``row 125 column 125: c022730d0754eed1, expected 3fde6746f2ce6f43``).
     - Major
     - A slice of a long row is marked failed when any read of its job fails
       while the slice is open.
     - ``r4_errors``, phase ``readerror`` (the bench now gives zero data with
       an error response; fails on the RTL of commit 7716469)
   * - R41
     - With a slice's end mark leaving the product queue at once, products of
       the next slice (the other parity) started while the closing slice
       still had re-probes in flight. A re-probe that met a slot just claimed
       by the next slice waited for the drain, which serves the closing slice
       first, so the engine hung (columns 2402 and 2635 sharing home slot 0
       of parity 1, column 1165 of the next slice claiming slot 1:
       ``cross-parity re-probe: timed out with beat 6 of 6 sent, slice 1 of
       3 drained``).
     - Serious
     - Products of either parity wait while a slice is closing.
     - ``tests/unit/hash_accum/run.sh`` (``+cross``, and ``+collide
       +ahead=3`` over random colliding slices) and
       ``tests/unit/engine/run.sh`` (``+cross +lead=8``, ``+collide=1``),
       each failing on the change without the fix
   * - R50
     - The collector's m + 1 cycles a slice and the write channels' fit of a
       one-entry row hold only for slices of at least one output from
       alternating engines with write responses within about 14 cycles:
       ``tests/unit/io/run.sh wb_stress`` reads 2.00 cycles a slice of no
       output, 2.98 for slices of one output from one engine, and 2.59 and
       4.23 with responses after 16 and 30 cycles, where the bound of 16
       writes awaiting a response binds.
     - Minor
     - The Specification, section Throughput, states those conditions, and
       the Interface manual the bound of 16 writes. The throughput script
       answers writes after 6 cycles.
     - ``tests/unit/io/run.sh`` (``wb_stress``: every record word and entry,
       placement, 4 KB crossings, ``WLAST`` against ``AWLEN``, data ahead of
       its address, ``rst_n`` mid-burst, areas of one and two units)

   * - R51
     - A job of no rows still reads its first row pointer, and an error on
       that read ends the job ``READ_ERROR``, where the Interface manual,
       section Job port, gives a job of no rows status OK and no records:
       ``+test=random +case=small +err_lo=60 +err_hi=80 +err_skip=4`` gives
       completion ``0x00000113`` (job 0x13, no rows).
     - Minor
     - Open. The row walker reads ``row_count`` + 1 pointers, one for a job
       of no rows, and takes the error into the job's status.
     - Bench run ``random`` (outside the sign-off's list of runs)
   * - R52
     - In the change under review, a split row's extent walk could run past
       the row's own extents: the walk read on into a record whose count was
       not yet complete, and once the count showed a split, the stop test
       (``ext_fetch != ext_limit``) was already passed, so the span took the
       next row's extents and waited for more. The job never completed
       (case ``spanahead``, one job of rows 1 to 5 at ``SLICE_LIMIT`` 3;
       11 of about 4,100 random cases).
     - Serious
     - The change was not taken into the tree. Its walk must stop at the
       row's end whatever the read-ahead did.
     - Bench run ``r8_split`` (case ``spanahead``), which passes on the
       current RTL

The narrowed revision of the top (Specification, section Narrowed revision)
was reviewed on its floorplan and global placement, apart from the work on
it and from only the requirements and the changed plan. It gave rows N1 to
N5. Areas checked without a finding: the base's floorplan built by the
changed scripts (0 of 9,164 lines of the database's dump differ from run
route-13), the macros and the keep-out in place, the north, south and west
pins unchanged and the 164 east pins moved by exactly -34.398 um on M4, every
bump feed point on a strap of its own net, an M5 strap pair inside the east
row segments so that those rows keep both rails, the placement density (0.33
of the free area at global placement), and the paths to the tag array and the
lookahead window. The drop, the clock tree,
timing after repair, routing and the decks were not checked, since the
revision has had no full run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - The sign-off's frozen logic of the revision cannot pass: the tree step
       reorders the three core chains after the stitch, so a chain order
       copied from the base's stitch is reordered again. On run route-13,
       11,474 of 12,744 scan flops change their scan predecessor between
       placement and the tree database, and a trial frozen check counted
       12,013 logic changes.
     - Serious
     - The chains' final order is written after the reorder
       (``scan_chains_final.txt``); the revision stitches it flop for flop
       and skips the reorder.
     - ``signoff run --only frozen`` on the revision's final layout (open:
       the revision has not run)
   * - N2
     - The edge-5 return registers of E0 and E2 were not held beside the
       banks. In the revision's global placement they stood at a median x of
       80 um, 285 um from the bank channel, and the bank read missed by
       70.8 ps (50 of 512 endpoints), with 128 gcells over capacity at the
       channel's mouth against 17 in the base.
     - Serious
     - Edge-5 registers are placed between the bank columns and each edge-6
       register with its inverter beside its engine's ``cret`` pin, by rule
       after global placement (``flow/cluster/place_registers.tcl``), in
       both revisions.
     - Base: placement of run route-15, ideal clocks at SS, worst path into
       the return registers +115.4 ps, from the return registers to the
       engines' ``cret`` pins +483.5 ps. Narrowed revision, placement of run
       route-15: into the return registers -87.1 ps, from the registers that
       drive them across the die (the gates before the registers stay where
       global placement put them; ``runs/route-15.rst``). With the gates in
       front of the registers relaxed toward them
       (``flow/cluster_narrow/global_place.tcl``, commit 1ed9297): -51.5 ps,
       the bank select's multiplexers spread between the west bank column's
       pins and the 9 um channel (open; ``runs/route-17.rst``)
   * - N3
     - ``cpl_ready`` reaches the completion queue through gates, so the job
       port's move to the pins left the queue 78.7 um from the narrowed edge,
       and 31 of 177 job-port endpoints missed the 466 ps inside budget, the
       worst by 108.4 ps.
     - Moderate
     - The completion queue's registers stand within 15 um of the east edge
       (``flow/cluster/place_registers.tcl``).
     - Base: placement of run route-15, ideal clocks at SS, ``cpl_ready`` to
       the completion queue +95.0 ps. Narrowed revision, placement of run
       route-15: -101.4 ps, the queue's input mux left 19.4 fF of wire away.
       With the gates on ``cpl_ready``'s path placed on that path alone
       (commit 1ed9297): -7.7 ps at placement (open until the tree step's
       repair and a routed figure; ``runs/route-17.rst``)
   * - N4
     - The target check accepted a die one site wider than 0.92 of the base
       width (395.172 um against 395.155 um), which reaches 17 nm into the
       neighbour's strip.
     - Minor
     - The width must lie within the site below 0.92 of the base width.
     - ``make targets`` with ``CLUSTER_REVISION=narrow``
   * - N5
     - The floorplan check failed on global placement in both revisions
       (138 and 162 failures), nearly all repair buffers not yet legalized
       inside the keep-out.
     - Minor
     - Cells in the keep-out are judged once legalized; at global placement
       the check reports how many overlap it.
     - ``cluster-gpl`` and ``cluster-narrow-gpl``

No review covered the clock tree across the four engines and the top, flat
hold across the partition boundary, the top's IR drop against a bump plan,
multiplier pass timing, scan and mode switching. The layout runs and the
sign-off judge them.
