Node reads ahead of queued writes
=================================

Runs 22 and 23. Run 22 is ``make bench`` before (5a50667) and after (93ef885 with the bench of fc27660) the change of
the node store's bank order, with ``make bench-forward`` and ``make bench-forward-negative`` on the second. Run 23 is
``make model`` at 2cfc5ef.

Cause
-----

A bank served a read only in a cycle in which its write queue was empty.
A read therefore never met a queued write to its node, so the forwarding stage never replaced bank data, and every
walk read waited behind the writes of the last commit to its bank.
Reads now go ahead of queued writes, and a queue drains in a cycle without a read of its bank.
A bank in which the waiting commit lacks room is flagged from a register, decided from the queue counts after the
edge, and takes no read until the commit has room.
The read grant of a bank is taken from the requests, so the drain decision stays off the age order's grant path.

Bench before and after
----------------------

========================================== ============ ============ ===========
Figure                                     Before       After        Target
========================================== ============ ============ ===========
engine rate (updates per 1,000 cycles)     1,000        1,000        1,000
partition rate at 12 contexts              545          573          375
header port busy                           81%          85%
banks busy                                 70%          73%
best-update latency (cycles)               13           13           14
========================================== ============ ============ ===========

The first bench after the change measured the engine at 998.8 updates per 1,000 cycles on every seed tried (1 to 8),
against 1,000 before.
Partition 1 started the measured phase eight updates behind: the fill changes the top of book on nearly every
update, the merge serves one result a cycle, and with the new timing the fill ended before partition 1 had drained.
A monitor of the merge in the fill showed every partition's results waiting about 75% of the time, with fair
grants, and the contexts of partition 1 spending most cycles waiting for the result link.
The workload run now waits for the engine to drain after the fill, as every other rate run does, and then measures
1,000.
A fill of every series at one update a cycle is still limited by the result path, which is listed as a weakness.

Forwarding
----------

``make bench-forward``, counts of captured node reads (walk and refill reads) over the four partitions:

============ ========= ========= ============= =======
Run          Captures  Forwarded Multi-match   Wrong
============ ========= ========= ============= =======
workload     19,145    38        0             0
races        34,374    387       28            0
============ ========= ========= ============= =======

The forwarding cases open the races run, each at 0, 1 and 2 idle feed cycles between its two updates:

.. code-block:: text

   case a spacing 0: 6 of 6 pairs met a queued write, 8 forwarded
   case a spacing 1: 4 of 6 pairs met a queued write, 6 forwarded
   case a spacing 2: 5 of 6 pairs met a queued write, 8 forwarded
   case b spacing 0: 5 of 6 pairs met a queued write, 5 forwarded
   case b spacing 1: 3 of 6 pairs met a queued write, 3 forwarded
   case b spacing 2: 4 of 6 pairs met a queued write, 4 forwarded
   case c spacing 0: 3 of 6 pairs met a queued write, 3 forwarded
   case c spacing 1: 3 of 6 pairs met a queued write, 3 forwarded
   case c spacing 2: 1 of 6 pairs met a queued write, 1 forwarded
   case d spacing 0: 12 of 12 pairs met a queued write, 36 forwarded, 7 multi-match
   case d spacing 1: 12 of 12 pairs met a queued write, 40 forwarded, 12 multi-match
   case d spacing 2: 12 of 12 pairs met a queued write, 34 forwarded, 9 multi-match
   forwarding monitor: pass

Case a deletes the level behind the best, whose unlink rewrites the best's next link, and the series' next update
walks over it.
A delete of the best writes no node, because the best's previous link is never read.
Case b pushes a freed node to the list head while the prefetch buffer is full, and an add of another series draws
it at once.
Case c adds a new best straight after a delete of the best.
Case d modifies one level twice (quantities 5 and 10) and then adds a new best, whose read of the old best meets
both writes.
Other walks keep the banks busy in every case, because in a quiet partition a queue drains in its first cycle
without a read and a write seldom waits.
Case c at spacing 2 meets a queued write in only one pair of six, so a change of timing can leave it with none,
which ``make bench-forward`` then reports as a failure.

``make bench-forward-negative`` plants two stages in the build folder.
With the match forced off, the ports fail first in case a and the monitor finds 123 rows that are not the youngest.
Without the priority select, every matching write is ORed into the row, and the ports fail only in case d (19
top-of-book beats with quantity 15 for 10).

In the partition's function sign-off no line or branch of ``forward_unit`` is left uncovered.

Model
-----

.. code-block:: text

   partition_pipeline             pass   2,459,170 states   86 s
   partition_pipeline_contention  pass   2,681,156 states  103 s
   contention variant 3 (no forwarding)                a node read returns the youngest write
   contention variant 7 (no wait for room)             no write queue overflows
   contention variant 8 (no forwarding into refills)   a refill read returns the youngest write

With two contexts a bank is seldom busy, so the first run never meets a queued write on a node read; the second
lets reads of other series take any bank ahead of the modelled ones.
A commit starved by reads is not checked, because those reads can always stop, and no variant without the flags
was made to fail.

Review
------

A second review of the revised plan, from the requirements and the plan alone, found six faults (B1 to B6 in
*Glaucous-OBE design review*).
B1, B2, B4 and B5 were answered in the plan's text without a change of the RTL, B3 moved the drain flag to the
queue counts after the edge in the RTL, and B6 brought the throughput table to 12 contexts.
