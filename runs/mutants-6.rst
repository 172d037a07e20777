Run mutants-6: answers to the surviving mutants of commit bd5d02a
=================================================================

``signoff run ... --only mutants,coverage -j 4`` on both levels at commit
7aef5eb, after two bench phases (Verification, section Mutants). The draw
was the same as at bd5d02a.

======================  ==============  ==============
level                   bd5d02a         7aef5eb
======================  ==============  ==============
engine, all / control   26/30, 20/20    27/30, 20/20
top, all / control      27/30, 19/20    27/30, 20/20
top coverage            99.3 / 98.4%    99.34 / 98.43%
======================  ==============  ==============

The ``release`` phase of ``r1_setconflict`` holds a fill while its slice
overflows and then fills eight newer lines into the set; with
``release_pending`` stuck at 0 the line stays cached::

  BENCH FAIL: release: line 0000000000100200 still cached after eight newer lines of its set

The ``read_turns`` phase of ``r8_split`` narrows the read address channel to
one request every eight cycles while fills and a dispatcher read wait; with
``prefer_fill`` stuck at 1::

  BENCH FAIL: read turns: fills taken 1 and 2 in a row while a dispatcher read waits

Survivors, each argued in Verification, section Mutants: in the engine,
``travel1`` bit 0 and ``mo_header`` stuck at 1 (no output of the top
changes; the ``bfetch`` and engine unit benches catch them) and bank 2's
value macro enable stuck at 1 (reads that no output uses, left undecided by
the sign-off's analysis); at the top, a tag bit that a clear writes,
``last_close`` without its ``D_FILL`` term and ``recent_next`` without reset,
which change no output under any input. Each was applied by hand in a
scratch copy and passed all twelve runs. The bench's twelve runs took 9.5 s
together (8.3 s before).

The same session added the throughput case ``rate2_repeat`` (design review
R39: A rows of two entries over B rows that hold each of four columns
twice, 3.0 products an output). The bench finds its results right, and it
misses the goal as R39 expected: 1,444 and 1,399 products per 1,000 cycles
at 1- and 20-cycle reads (11,083 cycles for the timed job of 1,000 rows at
1-cycle reads, where 8.9 a row would reach 1,800). It stays in
``tests/throughput/run.sh`` as a listed miss.
