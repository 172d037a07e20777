Run rtl-3: the dispatcher's extent read-ahead
=============================================

``tests/throughput/run.sh`` failed four of its five workloads at commit
84b46d3. Counted over the sustained window at 1-cycle reads, an engine was
busy 89.7% of the cycles and never blocked: every lost cycle was an entry
task that came late. The issue stream spent 15.5 of its 39.8 cycles a row
waiting for extents. Extent reads share the lookahead window's single port
with the beat writes, the count reader and the record reads, rank behind
every write, and were refused 1,283 times in 7,162 cycles (1,798 at
10-cycle reads, where the count reader's pair reads fall into step with
them). With two extents in hand and three cycles from read to use, each
refusal cost a cycle of the task bus.

The issue stream now keeps up to four extents in hand, three of them as
read in a queue (``ext_raw``, ``ext_queued``), and starts the next record's
prefetch at an unsplit row's header load. A deeper read-ahead that took the
port first held back the count reader's pair reads, from which the extents
come, and lowered two rates, so an extent read goes ahead of the count
reader only while the walk holds no extent, and otherwise takes idle port
cycles. A value queue of six or seven places gave lower rates than five in
every trial and stays at five. An assertion checks that a walk restarts
only when it holds no extent.

==========================  ========  ========
workload                    84b46d3   now
==========================  ========  ========
B rows of 8, 1-cycle reads  1,769     1,868
10-cycle reads              1,692     1,840
20-cycle reads              1,823     1,835
``rate7``, 20-cycle reads   1,663     1,810
``rate6``, 20-cycle reads   1,566     1,772
==========================  ========  ========

::

  workload +latency=1: 1868 products per 1000 cycles
  workload +latency=10: 1840 products per 1000 cycles
  workload +latency=20: 1835 products per 1000 cycles
  workload +case=rate6: 1772 products per 1000 cycles, FAIL
  workload +case=rate7: 1810 products per 1000 cycles

The script still fails on ``rate6``. There a row's A values are asked for
only once the row before has asked for all of its own, and a row of six
entries goes out in less time than a 20-cycle read takes to return, so the
engines wait for values. Fetching values more than one row ahead is not
done. The dispatcher unit benches (seeds 1 and 12, the long B rows bench)
and all twelve top-level bench runs pass. The change lengthens the window's
address select, which now also depends on the count reader's read request;
the top's layout on this RTL has not been run.
