Units and internal interfaces
=============================

Every unit below is one module in ``rtl/``, one module per file. All units are
clocked by ``clk`` on the rising edge and reset synchronously by the
synchronized core reset (``rst_n`` at the engine, ``core_rst_n`` at the top),
except ``apb_regs``, which runs on ``pclk`` with ``apb_rst_n``. Valid/ready
pairs transfer on an edge where both are high, and valid holds its data until
then. Widths are fixed; there are no parameters except ``RUN_LEN``.

Engine ports
------------

``spgemm_engine`` is hardened once and placed four times. Its ports, with the
top's registers on the other side of each, are:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk``, ``rst_n``
     - in
     - Core clock and the synchronized core reset.
   * - ``scan_en``, ``test_mode``, ``scan_in[1:0]``
     - in
     - Scan controls and chain inputs.
   * - ``scan_out[1:0]``
     - out
     - Chain outputs (tied low in RTL; chains are stitched by the flow).
   * - ``task_valid``, ``task_data[129:0]``
     - in
     - Task from the dispatcher, below.
   * - ``task_ready``
     - out
     - The task queue has a free place.
   * - ``creq_slot``
     - in
     - High in the cycle at whose end the engine may load a new lookup
       into its ``creq_`` register. The crossbar samples that register one
       edge later (edge 1 of the hit path). Once every four cycles.
   * - ``creq_valid``, ``creq_op[1:0]``, ``creq_line[33:0]``,
       ``creq_code[2:0]``
     - out
     - Registered lookup: ``op`` 0 LOOKUP, 1 TOUCH (tag check only, no
       answer), 2 RELEASE (clear this engine's fill protection, no answer).
       ``line`` is address bits 39:6. ``code`` is the next-use code of the
       reference. Loaded only at the end of a ``creq_slot`` cycle; the
       register is cleared (valid low) at the next edge if no new lookup is
       loaded.
   * - ``cret_valid``, ``cret_status[1:0]``, ``cret_data[127:0]``
     - in
     - Registered answer, below.
   * - ``wb_valid``, ``wb_header``, ``wb_data[127:0]``
     - out
     - Sorted output to the write-back collector, below.
   * - ``wb_ready``
     - in
     - The collector takes the beat.

Task words
~~~~~~~~~~

A slice is one header word followed by one or more entry words, the last of
which has ``last`` set.

.. list-table:: Header (``task_data[129]`` = 1)
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - Row of C
   * - 63:32
     - ``col_lo``, lowest column of the range
   * - 95:64
     - ``col_hi``, highest column of the range (inclusive); below
       ``col_lo`` for the empty range sent at ``NCOLS`` 0
   * - 97:96
     - Job slot (the collector's job table index)
   * - 106:98
     - Slice limit, 1 to 256
   * - 128:107
     - Zero

.. list-table:: Entry (``task_data[129]`` = 0)
   :header-rows: 1

   * - Bits
     - Field
   * - 63:0
     - A value
   * - 99:64
     - Entry number of the B row's first entry, as address bits 39:4
       (``B_ENT + 16 k``)
   * - 123:100
     - Number of entries in the B row (never zero). A B row of 2^24 entries
       or more is sent as entries of 2^23 entries each, then one with the
       rest, in order and with the same A value.
   * - 126:124
     - Next-use code of the B row
   * - 127
     - Zero
   * - 128
     - ``last``: final entry of the slice

Cache answers
~~~~~~~~~~~~~

For a LOOKUP sampled by the crossbar at edge ``E``, the engine's ``cret_``
register captures the answer at edge ``E + 6``.

.. list-table::
   :header-rows: 1

   * - ``cret_status``
     - Meaning
   * - 0 HIT
     - ``cret_data`` is word 0 of the line (entry ``4 line``). Words 1, 2 and
       3 follow on the next three edges, each with ``cret_valid`` and HIT.
   * - 1 MISS
     - One cycle. If the engine waits for no fill, a fill of the line was
       started or joined for it. A MISS to an engine that already waits for
       a fill starts and joins no fill. The engine re-issues the lookup after
       FILL_DONE, and drops any answer to lookups that it issued after the
       missed one.
   * - 2 FILL_ERROR
     - One cycle. The fill that this engine waits for ended with an AXI
       error. The engine abandons the slice.
   * - 3 FILL_DONE
     - One cycle. The fill that this engine waits for has written its tag,
       and the line is protected for this engine until its next hit on it,
       a RELEASE, or a FILL_ERROR.

FILL_DONE and FILL_ERROR are sent in a cycle in which no HIT or MISS word is
due to that engine, and only after the answers to every lookup that the engine
issued before its MISS arrived. An engine has at most one LOOKUP miss
outstanding.

Write-back beats
~~~~~~~~~~~~~~~~

Each finished slice leaves as a header beat followed by ``count`` entry beats
in increasing column order. An abandoned slice leaves as a header alone, and
an overflowed slice as a header followed by one report beat.

.. list-table:: Header beat (``wb_header`` = 1)
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - Row
   * - 63:32
     - ``col_lo`` as issued
   * - 95:64
     - ``col_hi`` as issued
   * - 104:96
     - ``count`` of entry beats that follow (0 unless OK; the OVERFLOW report
       beat is not counted)
   * - 106:105
     - Job slot
   * - 109:107
     - Slice status: 0 OK, 1 READ_ERROR (fill error), 5 OVERFLOW
   * - 127:110
     - Zero

An entry beat (``wb_header`` = 0) is the C entry itself: column in bits 31:0,
zero in 63:32, value in 127:64.

OVERFLOW: the engine met ``limit + 1`` distinct columns. It drops the slice's
table contents, skips the slice's remaining tasks and sends the header with the
issued range, then one report beat (``wb_header`` = 0) with the lowest column
met in bits 31:0 and the highest in bits 63:32. The columns met are those that
reached the hash table before the slice stopped, the one that overflowed
included. The collector passes the issued range and the midpoint
``mid = (lowest + highest) >> 1`` to the dispatcher, which issues
``[col_lo, mid]`` and ``[mid + 1, col_hi]``. Both halves together cover the
issued range, including columns that the engine never reached, and each half
lacks at least one of the columns met, so the recursion ends.

The collector holds up to four overflow reports as a stack and goes on writing
the other engines' slices while they wait. It takes an overflow header from an
engine only while the stack has room, which the dispatcher ensures: it issues
a slice of a split row only while fewer than four slices are in flight,
counting the held reports. The dispatcher sends the two halves of a report
from the row that it is issuing, ahead of that row's remaining slices, and
keeps a split row until every slice issued so far has left the collector, so
every report finds its row still in the window. When the four held reports are
all that is in flight, it takes the newest alone and sends only
``[col_lo, mid]``. ``[mid + 1, col_hi]`` follows once the count in flight
drops below four, which happens when that half is written or dropped (by a
read error or an overrun). If that half overflows instead, its report, now
the newest, is taken, ``[col_lo, mid']`` is sent, and the waiting half
becomes ``[mid' + 1, col_hi]``, still up to the first report's ``col_hi``.

Slice marks
~~~~~~~~~~~

The collector queues the dispatcher's slice marks in a shift register of 14
places for each engine (Specification, section Read errors after issue) and
takes the head mark when it allocates the engine's next header, whatever the
slice's status. A slice with a failed mark is written as an error record:

- Its entry beats, or its report beat if it overflowed, are taken and dropped.
- Its record (count 0, ``READ_ERROR``) is placed by the rule for error records,
  or the slice overruns, and it gives a pulse on ``slice_done``.
- An overflow is not put on the report stack, so the dispatcher issues no half
  of it.

Other reports of a failed job are re-issued as usual. The dispatcher skips the
rows of a failed job that it has not begun, but issues the split row in hand to
its end, the halves of its reports included. An assertion in the collector
fails when a mark is taken from an empty queue or pushed into a full one.

Engine internals
----------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Interface
   * - ``task_queue``
     - Six-entry queue of task words between ``task_`` and ``bfetch``.
   * - ``bfetch``
     - Takes entry tasks, issues LOOKUP and TOUCH in the engine's slots,
       filters the returned words by the B extent and the slice's column
       range, and hands {A value, B value, column} to ``fp64_mul``. Stops a
       B row at its first column past ``col_hi``. The stop is kept with the
       task, so a miss on one of the two lines that may have been looked up
       beyond it is waited for and then ends the row. Sends the end or
       abandon mark of each slice on ``mark_valid``, in order with the
       products but never in the same cycle. The engine delays the marks by
       the multiplier's latency and merges them into the product stream.
   * - ``fp64_mul``
     - ``in_valid``, ``in_ready``, ``in_a[63:0]``, ``in_b[63:0]``,
       ``in_tag[TAG]``; ``out_valid``, ``out_p[63:0]``, ``out_tag``. One
       operation every two cycles (``in_ready`` is low in the second pass).
       Fixed latency, no back-pressure at the output; the tag travels
       unchanged.
   * - ``hash_accum``
     - Product stream in (``prod_valid``, ``prod_ready``, column, value,
       slice marks). ``prod_ready`` high means at least six more products or
       marks can be taken, so ``bfetch`` may send one only while it is high.
       Ready reaches ``bfetch`` two edges late and the multiplier takes five
       more, so the sends of seven cycles can arrive after the queue was last
       seen with room. The multiplier starts at most four products in them,
       and they belong to at most three slices, so they are at most six items
       (seven would alternate product and mark and end in a fourth slice).
       An assertion fails when an item arrives at a full queue.
       ``ovf_flag`` (with ``ovf_parity``) rises when a slice meets
       ``limit + 1`` columns and falls in the cycle after that slice's end
       mark arrives, so ``bfetch`` ignores it while a mark of that parity is
       still on its way. Four banks of a value macro (``sram_256x64``) and a
       key macro (``sram_256x32``), slot hazard table, one
       ``fp64_add``. A product's home slot is a hash of its column and its
       slice parity (Specification, section Insert loop). Drain stream out
       (column, value, last) of each finished slice, with its count.
   * - ``fp64_add``
     - ``a[63:0]``, ``b[63:0]`` in; ``sum[63:0]`` out after exactly three
       clock edges, and ``sum_next[63:0]``, the value that ``sum`` takes at
       the next edge. Fully pipelined, no valid.
   * - ``sorter``
     - Takes a slice's drain stream, forms runs of ``RUN_LEN`` entries,
       merges them through two ``sram_256x128`` run buffers, and sends the
       header and the sorted entries to ``wb_``.

Top internals
-------------

.. list-table::
   :header-rows: 1

   * - From, to
     - Signals
     - Meaning
   * - ``desc_port`` to ``dispatcher``
     - ``job_valid``, ``job_ready``, ``job_data[72:0]``
     - Accepted descriptor (row, count, id, invalidate), from a four-entry
       queue registered at the pins. ``desc_ready`` also needs
       ``accept_enable`` from the dispatcher.
   * - ``wb_collector`` to ``desc_port``
     - ``cpl_push``, ``cpl_word[31:0]``, ``cpl_space``
     - Completion into a four-entry queue registered at the pins.
   * - ``dispatcher`` to ``axi_master``
     - ``rd_valid``, ``rd_ready``, ``rd_addr[39:0]``, ``rd_len[7:0]``
     - Reads with ID 0. The dispatcher issues a read only when it has room
       for all of its beats.
   * - ``axi_master`` to ``dispatcher``
     - ``rd_beat``, ``rd_data[255:0]``, ``rd_last``, ``rd_error``
     - Beats of ID 0, in order, never stalled.
   * - ``bcache`` to ``axi_master``
     - ``fill_valid``, ``fill_ready``, ``fill_line[33:0]``,
       ``fill_slot[2:0]``
     - Fill read, ID ``8 + slot``, two beats.
   * - ``axi_master`` to ``bcache``
     - ``fill_beat``, ``fill_beat_slot[2:0]``, ``fill_data[255:0]``,
       ``fill_last``, ``fill_error``
     - Fill beats, never stalled.
   * - ``wb_collector`` to ``axi_master``
     - ``aw_*``, ``w_*`` (AXI fields), ``b_valid``, ``b_error``
     - Write channels. Each passes a skid place and the register at the
       pins and carries one transfer a cycle. ``aw_ready`` and ``w_ready``
       are registered. A burst's first beat enters the pins only after its
       address. Every write response is returned.
   * - ``dispatcher`` to ``wb_collector``
     - ``job_open``, ``job_open_slot[1:0]``, ``job_open_id[7:0]``;
       ``slice_add``, ``slice_add_slot[1:0]``; ``job_close``,
       ``job_close_slot[1:0]``, ``job_close_status[2:0]``
     - Job table: a job is opened at acceptance, gains one count for each
       slice issued, and is closed when its last row has been issued or
       skipped. A first half takes over the count of the slice that it
       replaces, so the halves of an overflow add one. A count can reach
       zero while a second half waits, but the job is closed only after the
       row. The dispatcher holds at most four jobs open (``job_free`` from
       the collector).
   * - ``dispatcher`` to ``wb_collector``
     - ``mark_push[3:0]``, ``mark_failed``
     - Slice marks, registered. A pulse on the engine's bit for each slice
       when its last task is loaded, in issue order. ``mark_failed`` is high
       when the slice got a stand-in entry (A value 0 with B's entry 0) for an
       A value beat or a B pointer pair that came with a read error.
   * - ``wb_collector`` to ``dispatcher``
     - ``ovf_valid``, ``ovf_full``, ``ovf_ready``, ``ovf_lo``, ``ovf_hi``,
       ``ovf_mid``; ``slice_done``; ``job_failed[3:0]``; ``jobs_idle``;
       ``job_free``
     - Overflow reports to re-issue, each for the row being issued, from a
       stack of four, newest first (``ovf_full`` while it holds four;
       ``ovf_ready`` is high in the cycle of a take); a pulse on
       ``slice_done`` for every slice written, dropped with an error record
       or dropped by an overrun (a reported slice gives none); a job slot
       with an error, whose remaining rows the dispatcher skips; no job open
       and no write outstanding; a job slot is free.
   * - ``dispatcher`` to ``bcache``
     - ``clear_req``, ``clear_done``
     - Clear all 64 tag sets (after a copy of the configuration, a reset,
       or an invalidating descriptor). ``clear_done`` pulses when the last
       set is written.
   * - ``apb_regs`` and the core
     - ``cfg_req`` (pclk), ``cfg_ack`` (clk), ``cfg_pull`` (clk),
       ``cfg_*`` configuration fields
     - Four-phase handshake through two-flop synchronizers. ``cfg_req`` is
       raised by a commit or by a ``cfg_pull`` seen while no commit waits,
       and the configuration registers are locked while it is high. The
       core copies the fields, which are static while ``cfg_req`` is high,
       when it is idle, clears the cache, then raises ``cfg_ack``.
       ``cfg_req`` falls on ``cfg_ack``, and ``cfg_ack`` on ``cfg_req``
       low. ``presetn`` drops ``cfg_req`` and leaves the fields as they are.
       A core that has not yet copied then copies nothing, and one that has
       gives no ``cfg_ack``.
   * - ``desc_port`` and ``apb_regs``
     - ``evt_done_req``, ``evt_error_req`` (clk); ``evt_done_ack``,
       ``evt_error_ack`` (pclk)
     - Four-phase handshake for each event through two-flop synchronizers.
       A rising request sets the interrupt status bit, and events met while
       a handshake is in flight are merged into the next request.

The xbar's slot counter is a free-running two-bit count; engine ``k`` owns the
slot in which the count is ``k``. Fill and code-write tag operations use slots
whose engine sent no lookup.
