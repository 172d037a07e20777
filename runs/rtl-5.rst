Run rtl-5: the engines and the collector for A rows of one and two entries
=========================================================================

The throughput goal's conditions admit A rows of one and two entries over B
rows that repeat a column. The cases ``rate1_random`` and ``rate2_random``
(one job of 1,000 such rows, B rows of 8 entries whose columns are drawn at
random with repeats from 3n columns) read 1,037/730 and 1,292/1,284 products
per 1,000 cycles at 1-/20-cycle reads on the RTL of commit 0547d69, and the
change is commit 20af40c. Probes
of the timed job (scratch copies of the bench, nothing left in the RTL) gave
each unit's own cost against what 1,800 needs:

.. list-table::
   :header-rows: 1

   * - Unit (n = 1 / n = 2, 1-cycle reads)
     - Before
     - After
     - Budget
   * - Engine, fed at full rate, cycles a slice
     - 30.3 / 48.4
     - 16.3 / 32.1
     - 17.8 / 35.6
   * - Collector, cycles a slice
     - 6.7 / 9.2
     - 3.9 / 6.7
     - 4.4 / 8.9
   * - Dispatcher, cycles a row
     - 7.0 / 9.2
     - unchanged
     - 4.4 / 8.9

Engine. A slice's end mark was a multiplier operation of two cycles, which
alone bounded one-entry rows at 1,778. Inserts of one column had to be six
cycles apart, and B's sorted rows bring equal columns together. The drain
scanned empty groups while at most two slices could wait for the sorter.
Now the adder's sum is forwarded to a dependent insert three cycles behind
(loaded into its own register, so the adder's input is an OR of two flops),
the drain skips empty groups by registered flags per group and parity, three
slices may wait for the sorter, marks pass the multiplier in a delay line and
leave the product queue at once with a close and an overflow flag per
parity, and the accumulator asks for products with six places free, which an
assertion guards. At placement of the changed engine (scratch build) setup
read +18.4 ps, against +16.1 ps for the RTL of run route-27.

Design review R41 found that products of the next slice could start while a
re-probe of the closing slice was in flight, and the engine then hung
(``cross-parity re-probe: timed out with beat 6 of 6 sent, slice 1 of 3
drained``). Products of either parity now wait while a slice closes, with no
change in any rate. The unit cases that found it fail on the change without
the fix and now run in ``tests/unit/hash_accum/run.sh`` and
``tests/unit/engine/run.sh``.

Collector. The record beat leaves with the next slice's allocation, the room
is precomputed, a slice whose entries lie in one 512-byte block gets its
burst address at allocation, and the AXI master carries one write address
and one write beat a cycle. Design review R50 found no functional fault and
bounded the claim (slices of no output, one engine back to back, write
responses later than about 14 cycles). Its ``wb_stress`` bench now runs in
``tests/unit/io/run.sh``.

Dispatcher. Sixteen row records, the engine picked in the header-load cycle,
an unsplit row ended at its last entry load, the count front and reader
chained without idle cycles and each row-pointer beat read once took the
dispatcher to 4.0/5.4 cycles a row at n = 1 and 8.0/8.1 at n = 2 (1-/20-cycle
reads) in a scratch copy, but added about 10,000 cells (26,544 to 36,962 in a
quick synthesis of the dispatcher alone), beyond the top's cell limit. It was
not taken, and the dispatcher still sets the rate.

Results on the current RTL (``tests/throughput/run.sh``, 1-/20-cycle reads):

.. list-table::
   :header-rows: 1

   * - Workload
     - Before
     - After
   * - Bench workload
     - 1,875 / 1,856
     - 1,900 / 1,881
   * - ``rate3``
     - 1,823 / 1,813
     - 1,972 / 1,936
   * - ``rate3_short``
     - 1,710 / 1,655
     - 1,845 / 1,706
   * - ``rate4_short``
     - 1,811 / 1,767
     - 1,874 / 1,826
   * - ``rate5_short``
     - 1,836 / 1,799
     - 1,880 / 1,844
   * - ``rate2_repeat``
     - 1,444 / 1,399
     - 1,750 / 1,402
   * - ``rate2_random``
     - 1,292 / 1,284
     - 1,693 / 1,360
   * - ``rate1_random``
     - 1,037 / 730
     - 1,125 / 732

``make ci`` passed on the change, and the unit benches pass. Mutants (run
mutants-7): engine 28 of 30 and 20 of 20, top 27 of 30 and 19 of 20; the new
top survivor (the room's upper half with bit 9 set on a borrow) is caught by
``wb_stress`` but not by the top's bench. Neither the engine nor the top has
been laid out on this RTL.
