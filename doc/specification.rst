Specification
=============

The Sigiriya-SPGEMM cluster computes C = A x B for sparse FP64 matrices in CSR
form by Gustavson's method. Each row of A gathers the rows of B that its column
indices name, multiplies them by its values and accumulates the products by
column. The cluster is built in the ASAP7 kit for a 900 MHz core clock. It has
four identical engines, hardened once as the partition ``spgemm_engine`` and
placed four times, and a top level ``spgemm_cluster`` that feeds them from a
shared B-row cache.

The ports, registers, memory formats and the rules that the host sees are in
the Interface manual. The signals between units are in Units and internal
interfaces. This document gives the operation, the clocking, the floorplan and
the derivation of the main sizes and margins.

Operation
---------

A job arrives as a descriptor on the east port and names a first row, a row
count, a job ID and an invalidate flag. The dispatcher reads A's row pointers
and entries and, for each entry, the pair of B row pointers that bounds the B
row it names. The sum of the B row lengths over a row of A is the row's product
count P, an upper bound on the row's outputs.

A row with P at most the slice limit becomes one slice over all columns. A
longer row is split: the dispatcher reads the first and the last entry of each
of its B rows, takes the span from the lowest to the highest column, and
divides it into ceil(P / limit) equal ranges, one slice each. A slice is sent
as a header and the row's entry tasks (A value, B extent, next-use code) to one
engine, chosen round-robin among those with room. A B row too long for the
task's 24-bit length goes as several entry tasks, in order.

The engine looks up the lines of each B row in the cache, in its own lookup
slot, filters the words by the B extent and the slice's column range, stops
the B row at its first column past the range, and multiplies each B value by
the A value. Products enter a hash table keyed by column and are added to the
running sum of their column. When the slice's last product has been added,
the table contents are sorted by column and sent to the write-back collector,
which writes the entries and a record into the C area and, when every slice
and write of the job is done, returns a completion.

An engine that meets one more distinct column than the limit stops the slice,
drops its table contents and reports the lowest and highest column it met.
The dispatcher issues the slice's range again as two halves divided at the
midpoint of those two columns. The halves cover the whole range, including
columns that the engine never reached, and each lacks at least one of the
columns met, so the recursion ends, at worst with one column a slice.

A split row stays in the window until all of its slices have been written or
reported, and the halves of a report are issued from it, with its own B row
extents, before its remaining slices. The next row is issued only then, so the
engines drain once at the end of every split row.

Overflow reports
~~~~~~~~~~~~~~~~

Reports wait in the collector, which holds four and hands the newest out
first. A slice counts as in flight from its issue until it has been written
or dropped, or until its report has been taken. The dispatcher issues a slice
of a split row only while fewer than four slices are in flight, so the
reports and the slices that can still overflow never outnumber the four
places, and an engine never waits to hand in a report.

A report is taken between two slices of its row:

- While fewer than four slices are in flight, its two halves are issued one
  after the other, ahead of the row's remaining slices.
- When the four reports are all that is in flight, it is taken alone. Its
  first half is issued by itself, and the second half waits until the count
  in flight drops below four. The count drops when the first half is
  written or dropped, which includes a first half dropped by a read error
  or by an overrun of the C area. If the first half overflows in turn, its
  report is taken next. The first half is issued again, up to the new
  midpoint, and the waiting half then starts just above that midpoint.

A report taken alone can cost more slices than halving would, because the
waiting half may overflow again.

Read errors after issue
~~~~~~~~~~~~~~~~~~~~~~~

The dispatcher sends a slice's header before it has read all of the slice's
A values, and for a long row all of its B pointer pairs. When such a read ends
with an error, the dispatcher sends a stand-in entry task (A value 0 with B's entry 0)
in place of each entry that it could not form, so that the slice still ends,
and marks the slice as failed. The mark leaves the dispatcher, registered, in
the cycle after the slice's last task is loaded into the task register, on the
bit of the slice's engine. The collector queues the marks of each engine and
takes one with each header of that engine that it allocates. A slice with a
failed mark is written as an error record whatever its engine sent (Interface
manual, section Status codes).

A long row reads its column indices again on each slice pass, after the
slice's header. A failed beat there gives the count reader wrong columns,
whose B pointer pairs read back without error, so no stand-in is formed.
A slice of a long row is therefore also marked failed when any read of its
own job fails while the slice is open.

An engine ends a slice only after it has taken the slice's last task, so each
mark reaches the collector well before its header, and a queue never runs
empty. Its depth must cover the slices of one engine that can lie between the
load of a slice's last task and the allocation of its header:

.. list-table::
   :header-rows: 1

   * - Where
     - Holds
     - Slices
   * - Task register, task stage and task queue
     - 1 + 1 + 6 task words, each slice at least a header and one entry
     - 4
   * - ``bfetch`` to the accumulator
     - slices taken and not yet summarized to the sorter, at most three (one
       draining, one filling the table, one waiting behind it)
     - 3
   * - ``sorter``
     - one slice forming runs, one merging
     - 2
   * - Sorter output register, engine port register and skid place, the top's
       write-back buffer
     - 1 + 1 + 1 + 2 beats, each slice at least its header
     - 5
   * - Total
     -
     - 14

The task path counts only slices whose header ``bfetch`` has not taken, and
``bfetch`` takes a header only while fewer than three slices wait for the sorter
to take their summaries. A slice that has left the sorter holds at least its
header beat in the output registers. An overflow header that waits for room on
the report stack stays in the write-back buffer and is counted there. The
queue of each engine therefore has 14 places.

Long rows
~~~~~~~~~

The dispatcher reads a row's column indices into the lookahead window, which
holds 128 indices, and a row normally enters only when the window has room
for all of it. A row whose entries span more than 64 beats of A (more than
128 entries, or 128 starting in the upper half of a beat) could never get
that room, so it is taken as a long row and streamed instead:

- Its indices enter the window one burst of up to four beats at a time, each
  burst when the window has room for it, and each word leaves the window as
  soon as the count reader has taken it.
- The first pass only sums P and checks the pointers and indices. Each
  later pass reads the row's A entries again for the column indices that
  fetch the B row pointer pairs, once for the span if the row is split and
  once for each slice. Each slice pass then reads the A entries a second
  time for the values. The B row extents pass through the extent ring as the
  issue stream consumes them.
- The end of a long row is known only when its last extent has been read, so
  each entry is held back until the next one, or the end of the row, shows
  whether it is the slice's last.
- Its entries get next-use code 7 and do not enter the table of recent
  indices, since the row is not held in the window.
- The count front holds on a long row until the row has been issued, so the
  rows after it are counted only then.

A long row's A entries are therefore read three times when it is one slice,
and 2k + 2 times when it is split into k slices, and the row never waits for
window room that cannot come. Its length is limited only by the 32-bit row pointers, and its P
is counted up to 2^20 - 1, which is above every slice limit.

Arithmetic
~~~~~~~~~~

The arithmetic rules are given once, in the Interface manual, section
Arithmetic. The multiplier forms the exact 106-bit product of the two
significands in two passes over a 53 x 27 array and rounds once, so its result
is the correctly rounded product. The adder aligns, adds, normalizes and rounds
in three pipeline stages. The reference model (``model/fp64.py``) follows the
same rules with integer arithmetic, so C compares bit for bit.

Clocking and resets
-------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 1.111 ns (900 MHz)
     - Core, engines, cache, AXI and job port
   * - ``pclk``
     - 10 ns (100 MHz), asynchronous to ``clk``
     - APB registers and ``irq``
   * - Scan shift
     - 10 ns on both clocks
     - Mode ``scan_shift``: ``scan_en`` = 1, ``test_mode`` = 1

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain (``reset_sync``). Control registers (valid
bits, states, pointers and counters) reset synchronously on the synchronized
reset, so the clock must run during reset (at least three edges). The
synchronized core reset is registered once more in a flop beside each unit and
each engine, so every reset net stays local and the units leave reset one
cycle after the synchronizer. Registers
that only hold data qualified by a valid bit are not reset, which saves a gate
a bit and lets synthesis replace their load multiplexers by clock gates.
Every valid and ready output of a port is gated with
its domain's synchronized reset, so it falls as soon as the reset is asserted.
On ``clk`` this gate takes the synchronizer's output itself, ahead of the
local flops, and ``m_axi_rready`` and ``m_axi_bready`` are that output.
In test mode the synchronizers pass the raw reset through, so the scan tester
controls it.

Two signals cross between the domains: the configuration handshake and the
interrupt events. The handshake is four-phase (``cfg_req``, ``cfg_ack``,
``cfg_pull``), each level through a two-flop synchronizer. The fields that
cross come from the committed image, a set of registers in the APB domain
that changes only on the ``pclk`` edge where ``cfg_req`` rises. There a commit
loads it from the configuration registers. ``cfg_req`` rises again only after
the core's acknowledge has fallen, or, when ``presetn`` has dropped it, at
least five ``pclk`` periods after it fell, long after the core's last sample.
The core therefore samples the image as qualified data. Each interrupt event
crosses as a four-phase request and acknowledge, each level through a two-flop
synchronizer, rather than as a toggle, because a toggle cleared by ``rst_n``
alone would look like an event on the APB side. No other signal crosses.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` resets the core, the engines and the AXI interface. The NoC stop's
AXI port shares this reset, so outstanding transactions are dropped on both
sides and no late beat can reach a new transaction. Jobs accepted before the
reset get no completion. After release the core raises ``cfg_pull``. The APB
side answers with a copy request as for a commit, the core copies the fields,
clears the 64 tag sets and acknowledges, and only then raises ``desc_ready``.
If ``presetn`` is low at that time, the core waits for it.

The copy after ``rst_n`` reads the committed image, never the configuration
registers themselves. The core thus gets back the configuration of the last
commit (or the reset values, if there has been none since ``presetn``), even
when the host has written part of a new configuration and not committed it.
Otherwise the next job could read a new A with the old B and write into the
old C. While this copy is in flight ``LOCKED`` is set, and a commit or a
configuration write gets ``pslverr``, so the image cannot change under the
core. The C allocation restarts at the copy, as at a commit.

``presetn`` resets the APB registers and the interrupt state. The core keeps
its copy of the configuration, running jobs continue, and their completions
leave on the job port. A commit request that the core has not taken falls
with ``cfg_req``, so the core keeps its previous copy. The committed image
itself is not reset, because the core may still be copying it as the request
falls. It takes its reset values with the next request, unless that request
is a commit.

``cfg_req`` falls on the first ``pclk`` edge after ``presetn`` falls and
reaches the core through two synchronizer stages. A ``presetn`` that falls
less than a ``pclk`` period and three ``clk`` cycles before the core takes its
copy can therefore leave the withdrawn configuration taken, whole and without
``COMMIT_DONE``. The core does not acknowledge such a copy, and a commit made
after ``presetn`` is copied afresh. A host that must know which configuration
the core holds commits again after ``presetn``.

Cache
-----

The B-row cache holds 32 KB: 64 sets of 8 ways of 64-byte lines, that is four
16-byte B entries a line. The tag array is one 64 x 256 macro in which a word
is a whole set, eight 32-bit entries of {valid, tag = address bits 39:12,
next-use code}. The data is held in eight 256 x 128 banks. Way ``w`` of set
``s`` lies in bank group ``w[0]`` at row ``4 s + w[2:1]``, and word ``k`` of
the line in bank ``k`` of that group.

Lookups
~~~~~~~

A free-running two-bit slot counter gives each engine every fourth cycle. An
engine loads its lookup register at the end of its ``creq_slot`` cycle, and a
hit returns in exactly seven cycles:

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 0
     - Engine ``creq_`` register launches
   * - 1
     - Crossbar input register
   * - 2
     - Tag array reads the set
   * - 3
     - Eight 28-bit compares and the way are registered
   * - 4
     - Bank (group, word 0) reads
   * - 5
     - Return register beside the banks (the engine's word selected)
   * - 6
     - Return register beside the engine, outside the keep-out
   * - 7
     - Engine ``cret_`` register captures word 0; words 1 to 3 follow

Word ``k`` is read ``k`` cycles after word 0, so lookups one cycle apart never
meet on a bank, and an engine never has two words arriving in one cycle.

Fills
~~~~~

A missed lookup is answered in its slot with MISS and starts a fill, or joins
the fill of the same line if one runs. A TOUCH is a tag check for a line of a
queued task; if it misses it starts a fill in the engine's second fill slot.
There are two fill slots an engine, eight in all, each with its own AXI ID and
line buffer, since read beats are never stalled.

The tag macro has no write mask, so every tag write is read-modify-write on a
fresh read. A fill reads its set in a free slot, chooses its victim there, and
writes the merged word in its next free slot. No other fill reads the tags and
no code write is made in between. The victim is an invalid way, else the way
with the largest next-use code among ways that are neither protected nor
being filled, ties to the lowest way.

The data words are written on the lookup schedule. If the fill reads the tags
at edge F, the set word is registered at edge F + 1, the victim is chosen from
it in the next cycle, and word k of the new line is written at edge
F + 2 + k, in bank k of the victim's group. The tag word is
written at the next edge from F + 3 on where no lookup reads the tags. A
lookup of the same set that reads the tags at edge L meets the fill as
follows:

.. list-table::
   :header-rows: 1

   * - Tag read
     - Outcome
   * - L < F
     - It compares against the old word. A hit on the victim way reads word
       k at edge L + 2 + k, before the fill writes it at F + 2 + k, so it
       returns the evicted line whole.
   * - L = F + 1
     - It has read the old word, but its word 0 would be read at F + 3,
       after the new word 0 is written. Its hit on the victim way is dropped
       (``p3_kill``), and the lookup is answered MISS. It joins the fill if it
       wanted the new line, and is an ordinary miss otherwise.
   * - F + 2 <= L, up to the tag write
     - The victim way is compared against the pending tag (forwarding), so
       only the new line can hit there, and word k is read at L + 2 + k, after
       the fill wrote it.
   * - After the tag write
     - The stored word holds the new tag.

A hit on any other way reads banks that the fill does not write in that
cycle, since lookups and the fill are at least one edge apart and word k
sits in bank k.

A good fill answers FILL_DONE to its waiting engines and protects the line for
each of them until that engine hits it, releases it or gets an error. Each
engine has one protection register, so at most four ways of a set are
protected and a victim always exists for a set with no more than four fills
in flight. A fill with an error writes no tag and answers FILL_ERROR.

A clear (after a copy of the configuration, after ``rst_n`` or for an
invalidating descriptor) starts only when no fill is between its tag read and
its tag write, and it writes all 64 sets with every way invalid. Every fill
slot in flight when it starts is marked discarded. A discarded fill keeps its
AXI read, whose beats are taken and dropped, so its ID is not reused before
its last beat. It installs no tag and no data, answers FILL_ERROR to any
engine waiting for it and nothing when none waits (a touch), and no lookup
joins it. The protection registers are cleared with the tags. The core clears
only when no job is queued or running, so normally no engine waits for a
discarded fill.

Next-use codes
~~~~~~~~~~~~~~

The lookahead memory (256 x 64) holds the window of the next 128 A column
indices that the dispatcher has read but not yet issued, two to a word
(0x80 to 0xBF), so its port serves one write and one read per two
references. Its lower half (0x00 to 0x7F) holds the ring of B row extents,
and its upper quarter (0xC0 to 0xFF) is unused, because the row records are
registers (section Throughput). As an index enters, a table of
the eight most recent indices finds its previous occurrence in the window, and
the distance is kept in a register beside that entry. At issue the distance
becomes a three-bit code in log2 buckets of references (0 for 1, 6 for 64 to
127), with 7 for no later occurrence in the window, which takes in every
distance of 128 or more. On a hit, the code in the tag
is rewritten only when it changes, merged into the word that the hit read, and
dropped if the set was written since. These writes are hints.

Tag port budget
~~~~~~~~~~~~~~~

The tag macro serves one operation a cycle: at most one lookup or touch (one
engine's slot), two operations for each fill, and code writes. A busy engine
needs a lookup only every second slot (a line is four entries, eight cycles of
multiplier work), so about half the slots are free for fills and code writes
in the sustained workload.

Engine
------

Insert loop
~~~~~~~~~~~

The hash table has four banks, each a 256 x 64 value macro and a 256 x 32 key
macro: 1,024 slots with linear probing. One insert takes one slot:

.. list-table::
   :header-rows: 1

   * - Edge or cycle
     - Step
   * - Edge 0
     - Key and value read
   * - Cycle 1
     - Key compare
   * - Cycles 2 to 4
     - FP64 add (a new key takes the product unchanged)
   * - Edge 5
     - Key and value written

A dependent insert to the same slot may issue three cycles after the one
before it. It reads the slot before that sum is written, so the sum is
forwarded. At four cycles apart the sum replaces the read data ahead of the
key compare. At three it is taken from the adder's last stage into a register
of its own while the stored value is cleared, and the adder adds the OR of
the two, so its input gains one gate and no select. Five cycles apart cannot
occur, because an insert does not read a bank at the edge at which that bank
is written. Hazards are tracked by slot, not by column, so two columns cannot
both claim one empty slot, and a re-probe goes ahead of newer products so that
the products of one column stay in order.

A slice's end mark passes the multiplier in a delay line of the same latency,
so it takes no multiplier cycle, and it leaves the product queue as soon as it
reaches the head. The slice closes once no product of its parity waits to
re-probe or is in the stages up to the key compare, so its last sum is written
before the drain can read the slot. Products of either parity behind the mark
wait until the slice has closed: a re-probe of the closing slice that met a
slot claimed by the next slice would otherwise wait for a drain that serves
the closing slice first, and the engine would hang. Products of the mark's
parity belong to the next slice of that parity and wait until the slice has
drained.
Each parity keeps its own overflow flag, because the next slice can overflow
before the slice ahead of it has closed.

The drain reads a closed slice's slots in order, 64 slots a group, from the
occupancy registers. A flag for each group and parity, set by a claim and
cleared when the slice finishes, lets the drain skip groups that the slice
never used. The scan gives way on the bank that it would read to an insert
candidate that no slot hazard, bank conflict or discard keeps back.

``bfetch`` takes a slice's header while fewer than three slices wait for the
sorter, so one slice can multiply and wait in the product queue while one
fills the table and one drains. The next slice of a parity can then arrive
while the slice before it is still open, so its column limit is held until
that slice closes.

The table holds the filling slice and the draining one, each at most 256 keys,
so the load is at most 50% and a new key needs about 2.5 probes on average.
Occupancy is kept for each slice parity in registers. A new key may take only a
slot that neither slice holds, and an insert that meets a slot of the draining
slice waits while the drain takes that slot next.

A column's home slot is the top ten bits of a Fibonacci hash: the column is
folded to 16 bits (bits 15:0 XOR bits 31:16), multiplied by 40503 modulo
65536, and bits 15:6 of the result are the slot. The slice parity is XORed
into bit 15 of the fold, which inverts only the top bit of the slot because
the factor is odd. Consecutive slices therefore start their probes in opposite
halves of the table. Without this, a slice over the same few columns as the
slice before it meets that slice's slots while they drain and waits for each
of them. The parity reaches the multiplier at its last column, so the path
from the column to the home slot gains no depth.

Sorter
~~~~~~

The drain feeds a run former of ``RUN_LEN`` entries, one entry a cycle, into
one of two 256 x 128 run buffers. Merge passes alternate between the buffers,
and the last pass streams to the collector after a header with the count,
while the next slice drains into the other buffer. A slice of n outputs takes
about n log2(n / RUN_LEN) cycles to sort.

Floorplan
---------

The engines form a 2 x 2 block in the north-west corner of the die: E0
(``u_engine0``, north-west, MX), E1 (north-east, R180), E2 (south-west, R0)
and E3 (south-east, MY), separated by one vertical and one horizontal channel
of width c. The crossing of the channels is centred on the monitor keep-out,
a 30 um square at 0.4 W and 0.55 H. With engine width we and height he:

.. math::

   W = 2.5 (w_e + c/2), \qquad H = (h_e + c/2) / 0.45

.. list-table::
   :header-rows: 1

   * - Figure
     - Value at we = he = 140 um, c = 12 um
   * - Engine core at 54% utilization
     - about 19,600 um2 (10 macros 7,020 um2, about 3,600 um2 of cells)
   * - Die
     - 365 x 324 um, 118,400 um2
   * - East strip, south band
     - 73 um, 32 um
   * - Top L
     - 33,100 um2 (macros 13,500 um2)
   * - Narrowed die
     - 336 x 324 um, east strip 44 um, top L 23,700 um2

The table gives the plan's figures. The engines as built are larger (section
Size), and the floorplan scripts derive every figure from the engine's
abstract. The die is made taller than H where the top's macros need it: the
east strip holds four banks of 84 um, their 1 um gaps and the 46.8 um tag
array, and the south band must hold the 42 um lookahead window upright below
the engines. Each gets 1 um to spare above the 0.54 um core margin, so H is
the largest of (he + c/2) / 0.45, 4 (84 + 1) + 46.8 + 1.54 and
(he + c/2 + 42 + 2.54) / 0.55. The keep-out and the channel crossing stay at
0.4 W and 0.55 H, and the north engines end a few um below the north edge,
where that strip has no rows outside the vertical channel, since its rails
could reach the mesh only along the rows. The engine's outline is fixed at
165.365 um square (27,345.6 um2), under the engine's bound of 27,500 um2, so
that the top's floorplan does not move with the engine's netlist. The netlist
fills 55.1% of that core at the floorplan (14,862 um2 of 26,966 um2), which
misses the starting utilization of 54%. At 54% it would need an outline of
166.98 um square (27,883 um2), over the bound. The 165.365 um engine gives a
die of 428.436 x 392.58 um (the band binds), narrowed to 394.146 x 392.58 um.

The engine's macro area is four value macros of 16.72 x 42 um, four key macros
of 8.36 x 42 um and two run buffers of 16.72 x 84 um: 7,020 um2.

The keep-out overlaps each engine's inner corner by 9 x 9 um, so each engine
has a notch of about 11 x 11 um at its own north-east corner, with no rows and
a routing blockage on M1 to M3. Mirrored placement puts every notch at the
crossing. The engines' ports are on their own north edge, which faces the
horizontal channel in every orientation, and start at least 20 um from the
notch so that they do not gather at the keep-out.

Engine macros need about 504 um of pin edge, against about 263 um of south and
west edge. The eight hash macros stand in a row along the south edge, value
and key of a bank facing a pin channel of about 8 um. The run buffers stand
above them, one on the west edge and one on the east edge, each with its pins
facing the sorter between them. The hash banks and the adder sit together
around the insert loop, the multiplier beside them. The pins of the first
bank leave their channel through a band 16 um high between the bank row and
the run buffers. The channels and the gaps between macros hold no logic (soft
placement blockages), because cells placed there join two channels across a
macro, whose M1 to M4 are blocked, and global routing overflows. The run
buffers stand on opposite edges, because with both on the west edge the outer
one's nets turn round the inner one at both ends of its pin edge, where
global routing overflows too.

Every macro of both levels, the engines included, is placed in R0, R180, MX
or MY. The kit's transistors have one gate direction, so a macro turned by 90
degrees (R90, R270 and their mirrors) cannot be built. The engines' four
orientations above are all of the allowed kind.

The top's ten macros stand upright inside the narrowed outline, with only
standard cells in the east 8% of the base width. Eight data banks stand in two
columns of four in the east strip, their pins facing a logic channel of about
10 um between the columns. Below them the tag array stands at the west side of
the strip, its pins facing east across a channel of about 18 um, which also
holds the descriptor and completion pins and their flops. The lookahead window
stands at the east end of the south band below E3, its pins facing west to
the dispatcher. The bank columns are fixed in the base outline, since the
narrowed strip leaves almost no room beside them.

Each engine's 128-bit return bus leaves its register beside the banks. The
buses of E1 and E3 enter the channel near the strip, and those of E0 and E2
fly over their east neighbours on M6 and M7 and drop into the channel at their
own pins, with their edge-6 registers outside the keep-out. The engine abstract
therefore blocks only its own M6 straps. The 12 um channels carry only the
lookups, tasks and write-back. AXI logic lies along the south band, the
descriptor and completion flops at the east pins, the APB registers at the
west end of the south band, and the clock and reset enter through the north
end of the vertical channel.

Narrowed revision
~~~~~~~~~~~~~~~~~

Once the base closes, the east neighbour takes the east 8% of the base width.
The narrowed revision keeps the base's origin, south-west corner and height,
and its width is 0.92 W rounded down to the 0.054 um site grid, so that the
die never reaches into the neighbour's strip. The RTL, the synthesized top
netlist and the engine's database are the base's, and only the top is placed
and routed again.

The keep-out stays at 0.4 W and 0.55 H of the base outline, which puts it at
about 0.435 of the narrowed width. The engines, the banks, the tag array and
the lookahead window keep their places and orientations, and the north, south
and west pins keep their shapes, the clock and reset among them at the north
end of the vertical channel. The east pins move with the east edge and keep
their order, layer and height, and so their spacing. The descriptor and
completion flops follow them. The scan chains are stitched flop for flop as
in the base, so the test patterns stay the same. The rows, the M8 and M9 mesh
and the bump feed points are laid out again for the narrowed die.

The floorplan takes the revision as a setting. Its scripts compute every
coordinate from the base's width, which the revision derives from the
engine's abstract as the base derives its die, so that the base is built
exactly as before. The target check compares the revision with the base's
database for the width ratio within one site, the keep-out, the macros and
the pins. Its sign-off holds the ports, the pins other than the east ones, the
order of all pins and the logic against the base's final layout.

Clock and power
---------------

The top's clock tree is built for its own registers and clock gates, as one
tree: the tree builder's default hangs clock gates on a tree of their own,
which parts from the registers' tree at the clock port, so that every path
between a gated and an ungated register would carry the derate on the whole
insertion delay of both. A gate's branch runs about three levels deeper than
a register beside it, which the balance after the tree makes up (below).

The four engines' ``clk`` pins are held back while the tree is built. Each is
then fed from a net of the built tree through a chain of buffers beside its
pin, long enough that the pin is clocked at the top's mean register arrival
less the engine's insertion delay (its view's clock tree path). The net is the
ungated one, clocked at least 20 ps before the pin is due, that shares the
most clock path with the top registers that the engine's ports reach or are
reached from, so that common path pessimism removal credits those paths with
the derate on the shared part. The chains are timed at the fast corner, where
hold binds. SRAM clock pins join the register tree at the input of the
nearest leaf buffer. Flat timing across the levels checks the balance.

The tree builder balances its branches before the legalizer moves the
buffers that fell over the engines, by up to 90 um. After legalization each
tree cell (buffer or clock gate) is given the mean late arrival of the
registers below it, bottom up, and a chain of buffers is put ahead of each
child whose mean lies more than 10 ps under its latest sibling's; the
registers on a net count as one child. The engines' chains are tuned again
after the tree on the views that the flow reads, and hold is repaired once,
after that tuning.

Each port register's clock lies in the tree's spread around the mean, and
every path from a top port carries 5% derate on the whole insertion delay at
both ends, with no common path credited against the mean-arrival reference.
The top's port inputs therefore need hold buffers on most bits.

Inside the engine, clock gates and registers share one tree, balanced after
legalization as the top's is, so that a gate is clocked ahead of its
registers by its own branch (about 80 ps at the slow corner). A clock gate
whose enable keeps less than 30 ps of setup slack at the tree is clocked one
or more buffers later. A leaf whose registers spread over more than 30 um
(the tree builder's leaves beside a macro can run along its whole edge) is
split before the balance, with a buffer for each group of at most 20 um, to
keep the clock slew under 60 ps. Each SRAM has a clock buffer of its own, placed over
the first M5 strap clear of the macro and fed three levels above the nearest
leaf of the tree, so that it is clocked somewhat ahead of the flops. That
covers the SRAM's 50 ps hold at its inputs, which keep over 300 ps of setup
slack. The scan chains are reordered along the leaves of the built tree, so
that a shift path rarely crosses between leaves of different arrival.

Engines have M1 and M2 rails, M5 and M6 straps and power pins on M6, and route
signals on M1 to M5. Each SRAM has M5 straps of its own over its M4 supply
bars, and the core's straps stop 1 um beside a macro and 0.5 um above and
below it, so that they reach the last rail before the macro's edge. The top routes on M1 to M7, with rails on M1 and M2 and a
mesh on M8 and M9 fed from bump points, with via stacks through M7 down to the
engines' M6 pins.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Budget
     - Figure
     - Derivation
   * - Setup at SS 0.63 V 100 C
     - 1.111 ns less 35 ps and 5% derate
     - SRAM clock to output 218 ps in its typical view, derated 10% to 240 ps
   * - Hold at FF
     - 8 ps uncertainty, SRAM hold 50 ps
     - about five buffers an SRAM input
   * - AXI ports
     - 500 ps outside, about 540 ps inside
     - 1,111 - 35 - 500 = 576 ps, less 5% derate of the inside path
   * - East ports
     - 610 ps outside
     - 466 ps inside, so flops sit at the pins
   * - APB, irq, scan
     - 4.0 ns against 10 ns clocks
     -
   * - Engine ports
     - registered on both sides
     - a flop-to-flop path across the boundary and a channel of at most 12 um
   * - Cells
     - engine 58,000, top 57,000 placed; 289,000 placed in all (section Size)
     - hold buffers come on top and are reported apart
   * - SLVT
     - at most 35% of the cells of each level
     -
   * - IR drop
     - 2% a rail in all: 0.4% engine, 1.6% top
     - 3 mW a macro

Size
----

The planned size is 58,000 placed cells an engine and 57,000 at the top,
289,000 in all with four engines, hold buffers counted apart. The target
check allows 10% over each figure (63,800, 62,700 and 317,900).

The figures come from the synthesized netlists and their registers. The
engine maps to 55,902 cells with 10,843 flip-flops (run rtl-1), and the top
to 47,260 cells with about 12,000 flip-flops, the engines as black boxes (run
route-10). Placement, the clock tree and timing repair then add about 3% in
the engine and 19% at the top, where the channels' long wires take repair
buffers and the clock tree drives four engines besides its own registers
(engine 57,717 on run route-8, top 56,268 on the tree database of run
route-13).

A count that leaves out the cost of registers gives about 28,000 cells an
engine, 17,000 at the top and 129,000 in all. An ASAP7 flip-flop is 0.29
um2, has only an inverted output, and has no load enable, so every enabled
register bit costs a multiplexer unless its group is clock-gated, and about
five cells go with each register on average. The
engine holds the occupancy of two slice parities over 1,024 slots (2,048 bits
with their decode), the insert loop's pipeline and its hazard and re-probe
queues, the product buffer in ``bfetch``, the sorter's run former and merge
pipeline, the task queue, and the two multiplier passes. The top holds six
512-bit fill line buffers (read beats are never stalled), the four 128-bit
return registers at each of edges 5 and 6, the dispatcher's next-use code
registers and row records, and the collector's and AXI port's registers. No
logic was added to reach a size, and ``RUN_LEN`` is at its smallest accepted
value, 8, which keeps the engine smallest.

Throughput
----------

An engine takes one product every two cycles, so the cluster peaks at 2,000
products per 1,000 cycles. The goal is 1,800 under the conditions where the
engine, not its feed, sets the rate:

- B rows of at least eight entries,
- at least 2.5 products per output,
- no split rows,
- B resident in the cache after warm-up.

Other inputs are bounded by the feed. The bounds below are for one engine and
multiply by four for the cluster.

.. list-table::
   :header-rows: 1

   * - Input
     - Bound (products a cycle, one engine)
     - Reason
   * - B rows of L entries
     - min(0.5, L / (L + 3))
     - One lookup slot in four cycles returns one line; a row of L entries at
       a random alignment covers (L + 3) / 4 lines on average. L = 1 gives
       0.25 and L = 2 gives 0.4.
   * - Slices of n outputs from P products
     - 0.5 while n (1 + log2(n / RUN_LEN)) <= 2 P, else
       P / (n (1 + log2(n / RUN_LEN)))
     - The sorter drains and merges one slice while the next multiplies.
   * - A row split into k slices
     - 1 / (k + 1)
     - Each slice fetches the row's B rows from their start up to the first
       column past its range. For columns spread evenly the k slices read
       the row's lines (k + 1) / 2 times over, so 2 / (k + 1) of the lookups
       do useful work.
   * - Misses
     - one line every 16 + latency cycles while a miss is outstanding
     - Touches start up to two fills an engine ahead of use, so fills overlap
       work when tasks are queued.

The lookahead memory serves the whole cluster one access a cycle. A row of
n A entries takes about 3n + 1 of them: a write and a read for each B extent
and for each of the about n / 2 + 1 / 2 words of column indices. The row's
record takes none, since the records are registers. Rows of B rows of L
entries are therefore bounded by
n L / (3n + 1)
products a cycle for the cluster, 2.4 at n = 3 and L = 8 and 2.6 at
n = L = 8, above the engines' 2.0.

The dispatcher keeps its stages apart so that short rows overlap. The count
front hands each row to the count reader through a queue of four, so the A
entries of the next rows are read while the count reader works. The count
reader hands a row on as soon as its B pointer pair reads are out and takes
the next row at once. Pair reads return in record order, so one running sum
takes each pair length and is written into its record when a pair of a later
record returns or when the record completes. A record is complete when it has
been handed on and its last pair has been summed. The issue stream's extent
walk reads on into the extents of the next record when that record is
complete, inside the window and not split, so a row does not start with an
empty extent pipeline. The A value prefetch asks for the values of the records
in order, as far ahead as the records are complete and the five-beat value
queue has room, and stops after a row that will be split, whose later slices
read their values again.

The dispatcher holds eight row records. A row or a close takes one when the
count front decides it and gives it back when the issue stream has finished
with it, and the count front waits while all eight are in use. Each field
group has one writer:

.. list-table::
   :header-rows: 1

   * - Fields
     - Bits
     - Written by
   * - Row, first A beat and its lane
     - 68
     - Count front, at the row's decision
   * - Long, close, job slot, last lane, beats, end of the row's extents
     - 20
     - Count reader, at the hand-on
   * - Product count, last non-empty extent
     - 28
     - Running sum of the pair lengths
   * - No products, count above the slice limit
     - 2
     - Count reader (cleared at the take), running sum

A row's first extent and first window slot are not kept, because they are
the ring heads (``ext_head``, ``win_head``) while a row inside the window is
issued. The record state and the value prefetch share one read port into the
records, and the record state has it in its own cycle. Every field read into
a decision is registered first. With only six records allowed in use,
``rate3`` at 20-cycle reads falls to 1,333, and the other workloads keep their
rates.

``tests/throughput/run.sh`` measures the rate at 1- and 20-cycle reads (the
bench's workload also at 10-cycle reads) in products per 1,000 cycles. The
workloads ``rate3`` to ``rate5`` time one job of 1,000 rows of n entries,
each naming distinct B rows of 8 entries over the same 3n columns
(``NCOLS`` 3n), after a job that has brought every B row into the cache.
``rate2_repeat`` has the same shape for n = 2, with B rows that hold each of
four columns twice. ``rate1_random`` and ``rate2_random`` time one job of
1,000 rows of one and two entries over 192 B rows of 8 entries, each of whose
columns is drawn at random, repeats allowed, from 0 to 3n - 1 (``NCOLS`` 3n).
The ``_short`` workloads have the same shape over four
timed jobs of 42 rows, and ``rate6`` and ``rate7`` over four jobs of 42 rows
whose B rows lie in groups of 12 columns.

.. list-table::
   :header-rows: 1

   * - Workload (B rows of 8 entries)
     - 1-cycle reads
     - 20-cycle reads
   * - Bench workload, A rows of 9 to 11 entries
     - 1,900 (1,892 at 10-cycle reads)
     - 1,881
   * - ``rate7``, A rows of 7 entries
     - 1,906
     - 1,882
   * - ``rate6``, A rows of 6 entries
     - 1,903
     - 1,872
   * - ``rate5``, A rows of 5 entries
     - 1,980
     - 1,972
   * - ``rate4``, A rows of 4 entries
     - 1,977
     - 1,969
   * - ``rate3``, A rows of 3 entries
     - 1,972
     - 1,936
   * - ``rate2_repeat``, A rows of 2 entries, B columns repeated
     - 1,750
     - 1,402
   * - ``rate2_random``, A rows of 2 entries, B columns drawn with repeats
     - 1,693
     - 1,360
   * - ``rate1_random``, A rows of 1 entry, B columns drawn with repeats
     - 1,125
     - 732
   * - ``rate5_short``
     - 1,880
     - 1,844
   * - ``rate4_short``
     - 1,874
     - 1,826
   * - ``rate3_short``
     - 1,845
     - 1,706

The goal is met on the bench's workload, on ``rate3`` to ``rate7``, on the
short workloads of four and five entries and on that of three entries at
1-cycle reads. It is missed on ``rate1_random``, ``rate2_random`` and
``rate2_repeat``, and on the short workload of three entries at 20-cycle
reads. On the RTL of commit 63ec580, an engine of ``rate3_short`` at 1-cycle
reads kept its multiplier busy in all but 0.5% of the cycles between its first
and its last product, and the accumulator never held products back. The
cycles were lost at the window's ends:

.. list-table::
   :header-rows: 1

   * - Cause (``rate3_short``, 1-cycle reads, 2,362 cycles for 4,032 products, RTL of commit 63ec580)
     - Share of an engine's cycles
   * - Before the engine's first product (61 to 99 cycles after the first
       descriptor)
     - 3.5%
   * - After the engine's last product (149 to 186 cycles): the last slice's
       drain (about 45 cycles), sort (about 80) and write
     - 7.1%

The two ends cost about 250 cycles an engine, a tenth of a window of 2,400
cycles and 2% of one of 13,000.

A rows of one or two entries meet the conditions when B rows repeat a
column, and then a row must leave every 4.4 cycles with one entry and every
8.9 cycles with two, which is 17.8 and 35.6 cycles a slice for an engine.
On ``rate1_random`` at 1-cycle reads the dispatcher misses that budget,
and the engines and the write-back collector meet it:

.. list-table::
   :header-rows: 1

   * - Unit (``rate1_random`` / ``rate2_random``, 1-cycle reads)
     - Cost
     - Budget
   * - Dispatcher issue stream, without waits
     - 7.0 / 9.2 cycles a row
     - 4.4 / 8.9
   * - Write-back collector, without waits
     - 3.9 / 6.7 cycles a slice
     - 4.4 / 8.9
   * - Engine, fed at full rate
     - 16.3 / 32.1 cycles a slice
     - 17.8 / 35.6

The engines alone bound these workloads at 1,969 and 1,992 products per 1,000
cycles. Inserts of one column, which B's sorted rows bring together, issue
three cycles apart. At 20-cycle reads the dispatcher's eight records each
live through three reads in turn (A entries, B pointer pairs, A values), about
85 cycles, which sets 10.6 cycles a row.

The collector takes a slice of m outputs in m + 1 cycles: one to allocate the
header, then one for each entry. The allocation cycle also issues the burst
address of a slice whose entries lie in one 512-byte block, and the record
beat leaves in the next slice's allocation cycle. The AXI master carries one
write address and one write beat a cycle, so the 2.9 beats and 2.1 addresses
of a one-entry row fit in its 3.9 cycles. These figures hold for slices of at
least one output that come from alternating engines, with write responses
within about 14 cycles. A slice of no output takes 2 cycles, and slices of one
engine back to back take m + 2, because that engine's next header is still
behind its last entry when the collector picks. At most 16 writes await a
response, so at one address a cycle that bound binds once write responses take
longer than about 16 cycles (2.6 cycles a slice of one output at 16 cycles,
4.2 at 30).

Split rows
~~~~~~~~~~

A split row issues a slice only while fewer than four are in flight (section
Overflow reports), so at small slice limits its slices reach the engines more
slowly than the engines take them. The cost of the cap, measured with
``wstall`` against a collector whose queue of four is the only limit, is:

.. list-table::
   :header-rows: 1

   * - Run
     - Queue only (cycles)
     - Four in flight (cycles)
   * - ``workload`` case, ``SLICE_LIMIT`` 8, no write windows
     - 230,417
     - 234,505 (+1.8%)
   * - ``workload`` case, ``SLICE_LIMIT`` 16, no write windows
     - 154,652
     - 158,508 (+2.5%)
   * - ``workload`` case, ``SLICE_LIMIT`` 32 to 128
     - identical
     - identical
   * - ``wstall`` phases ahead of its ``ovftree`` step
     - 79,889
     - 84,689

The throughput goal assumes no split rows, so the cap does not touch it.

A report taken alone costs slices. At slice limit 1, a range of 64 columns
took 117 reports against the 63 of plain halving, and a range of 120 columns
took 267 against 119. The growth is bounded by reasoning rather than
measured. While three older reports stay queued, a range of n columns
leaves one slice at a time, and in the worst case each overflow trims it by
one column, so it can take about n * n / (2 * limit) slices, against about
2n by halving. Neither way deadlocks.

Verification
------------

The reference model in ``model/`` computes C by the rules of the Interface
manual and writes the test cases in ``tests/cases/`` (generated files,
committed with their generator). The top-level testbench runs the cluster
against those cases with a behavioural AXI memory that answers reads after a
latency of 20 cycles, reorders reads of different IDs and injects errors on
chosen addresses. The figures that verification needs are the limits and
formats of the Interface manual, the seven-cycle hit path, the six-cycle
insert distance and the throughput conditions above.
