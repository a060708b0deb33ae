Glaucous-OBE plan
=================

Glaucous-OBE keeps the full-depth price-level books of 512 option series and reports every change of top of book.
Updates arrive from the feed decoder on a 128-bit AXI4-Stream at up to one a cycle, and top-of-book changes leave
on another 128-bit AXI4-Stream to the trigger block.
The engine is built in ASAP7 in two speed grades, 900 MHz (1.111 ns) and 1 GHz (1.000 ns), which sign off the same
layouts at the SS corner (0.63 V, 100 C).

One book partition, ``obe_partition``, is hardened once and placed four times around a central spine that holds the
shared top logic of ``obe_engine``.
Each partition owns 128 series.
The engine holds 22 SRAM macros and 214,191 placed cells in release 1.2, against the requirements' estimate of about
112,000 (section Sizing).
Ports, word formats, the register ring and the outcome of every conflict are given in the interface specification
(*Glaucous-OBE interface*).
This plan gives the structure, the pipelines, the clocking and the floorplan, and derives the main sizes and margins.

Units
-----

================= ================== ======================= =================================================
Level             Instance           Module                  Function
================= ================== ======================= =================================================
``obe_engine``    ``u_feed_rx``      ``feed_rx``             registers the feed beat and decodes its partition
``obe_engine``    ``u_dispatch``     ``dispatch``            sends each update on its partition's credit link
``obe_engine``    ``u_merge``        ``merge``               four result queues, round robin per TOB SRAM
``obe_engine``    ``u_tob_store``    ``tob_store``           top of book of 512 series in two SRAMs
``obe_engine``    ``u_tob_tx``       ``tob_tx``              four-entry output buffer of top-of-book beats
``obe_engine``    ``u_top_counters`` ``top_counters``        the top's event counters
both              ``u_ring_node``    ``ring_node``           the level's node of the register ring
both              ``u_clock_reset``  ``clock_reset_control`` reset synchronisers, reset hold, root gate
``obe_partition`` ``u_intake``       ``intake``              eight-entry queue on the dispatch link, credits
``obe_partition`` ``u_contexts``     ``context_table``       walk contexts, series order, age order, grants
``obe_partition`` ``u_headers``      ``header_store``        header port, best-price compare and verdict
``obe_partition`` ``u_nodes``        ``node_store``          per-bank write queues and bank ports
``obe_partition`` ``u_forward``      ``forward_unit``        forwarding of queued writes into node reads
``obe_partition`` ``u_free_list``    ``free_list``           list head, four-node prefetch buffer, refills
``obe_partition`` ``u_commit``       ``commit_unit``         one commit a cycle: node and header writes
``obe_partition`` ``u_result_tx``    ``result_tx``           result queue, result credits, ``res_wake``
``obe_partition`` ``u_init``         ``book_init``           header clear and free-list threading
================= ================== ======================= =================================================

Each walk context is a ``walk_context``, and the grants go by age (``age_order``).

The SRAMs are ``u_header_sram`` and ``u_bank_0`` to ``u_bank_3`` in each partition and ``u_tob_sram_0`` and
``u_tob_sram_1`` in the top, each behind its wrapper (``sram_256x64``, ``sram_256x128``) with the macro as
``u_macro``.

Book structure
--------------

A partition keeps 1,024 level nodes in four 256x128 banks and one header per series and side in a 256x64 SRAM.
A node holds the price, aggregate quantity and order count of one level, links to the previous and next levels,
and an owner tag (local series and side).
The levels of one side form a doubly linked list from the best level to the worst.
Node address bits [1:0] select the bank, so consecutive nodes of the free list fall in different banks.

============ ======= =========================================
Node field   Bits    Row bits
============ ======= =========================================
price        32      [31:0]
quantity     32      [63:32]
orders       16      [79:64]
previous     10      [89:80]
next         10      [99:90]
owner        8       [107:100]
============ ======= =========================================

============ ======= =========================================
Header field Bits    Row bits
============ ======= =========================================
best         10      [9:0]
tail         10      [19:10]
depth        11      [30:20]
best price   32      [62:31]
non-empty    1       [63]
============ ======= =========================================

The macros have no write mask, so every write carries a whole row that the writer has read.
A chip enable is raised only in a cycle with a read or a write, and read data is valid only in the cycle after
the read.

Partition pipeline
------------------

An update passes through the units in this order.

1. The intake takes the dispatch link into an eight-entry queue and returns a credit for each entry popped.
   An update with the reserved opcode, and an add or modify with quantity 0, is popped without a context and only
   counted.
2. The context table gives the head of the queue a free context, chosen a cycle ahead.
   A context waits while an older live context holds the same series (either side), so updates of one series
   complete in arrival order and other series pass it.
3. The context reads the side's header. The header store compares the target with the best price as the row leaves
   the SRAM and hands the context one of the verdicts below.
4. A walk reads the side's list from the best node one hop at a time. A hop takes three cycles without contention:
   read issued, row captured through the forwarding stage, compare.
5. The finished context goes to the commit stage, which takes one context a cycle and writes the changed nodes,
   the neighbours' links and the header.
6. A context that touched the best level hands its result to the result queue.
   A context stays live until its commit has completed and its result, if it has one, has been granted the result
   queue, so a context whose result waits on a full queue is never allocated again before the result has left.

The held registers of a context, the queues and the write queues load through leaf clock gates (section Clocks,
gating and resets), in the same cycles as a select would load them, so the stages above and their latencies do not
depend on the gating.

========= ================================ ===========================================================
Opcode    Header says                      Next
========= ================================ ===========================================================
add       side empty                       take a free node, commit (new best)
add       target better than the best      take a free node, read the old best, commit (new best)
add       equal to the best                fail, duplicate level
add       worse, depth 1                   read the best and check it
modify    equal to the best                read the best, commit (result at once)
delete    equal to the best, depth 1       commit (result: side empty)
delete    equal to the best                read the best, then its next node, commit (result: next)
mod/del   empty, better, or worse with     fail, absent level
          depth 1
any       worse, depth above 1             read the best and hop to its next node
========= ================================ ===========================================================

A walked node is compared in the cycle after its capture.
Equal is a hit, a target better than the node is the insert point before it, and a worse target at the tail is the
insert point after it.
Otherwise the context reads the next node and keeps the current row as the previous row.
A delete that hits a node that is not the tail also reads the node's successor, whose previous link it rewrites.
A new best reads the old best node for the same reason, because the banks have no write mask.

Each bank has a three-entry write queue, written in program order and drained at most one write a cycle.
A bank serves a read in any cycle, ahead of its queued writes, and drains its oldest queued write in a cycle in
which it has no read.
The commit waits until every bank that it writes has room for all its writes.
A bank in which the waiting commit lacks room is flagged from a register, and while the flag is set the bank takes
no read and drains a write every cycle, so a stream of reads cannot starve a commit.
The flag is decided from the queue counts as they will stand after the edge, so it clears in the cycle in which the
commit gets its room, and a read waits at most one cycle for each write that the commit lacks room for.
Every node read, the refill read of the free-list head included, is captured through the forwarding stage in the
cycle after it is issued.
The read's row is compared with every write then in its bank's queue, those queued before the read, any that
entered the queue at the edge after it and the one being drained in the capture cycle, and the youngest match
replaces the bank data.
A write still queued when a read is issued has not reached the bank, and a write drained earlier has, so the bank
data with the queue contents at capture is always the node's youngest row.
This is one pipeline stage: compare, priority select and a 100-bit mux into the context's row register.
The mux carries the 100 bits that a read uses. Every writer sets the owner tag from its own update and no read
uses it, and the upper 20 bits of the 128-bit word are always written as zero, so the rest of the word needs no
forwarding.
A reset clears the queue counts and the flags, so queued writes are dropped, and the free-list threading that
follows writes the banks directly while no read and no queued write exist.
Forwarding carries the data when a read meets a node whose write is still queued: a walk that follows a commit on
its series while other walks keep the bank busy, or the refill read of a node that a delete has just pushed to the
free-list head.
A queue drains in its first cycle without a read, so in a quiet partition a write seldom waits for long.

The free list alone holds the list head.
After reset the four-node prefetch buffer holds nodes 0 to 3 and the list runs from node 4 to node 1023.
A refill reads the head node when the buffer has room, and the next edge puts the node into the buffer and takes its
next link as the new head.
An add takes the node on top of the buffer, and fails as no free node only when the buffer, the list and any refill
in flight are all empty.
A delete pushes its node into the buffer while the buffer and any refill in flight leave room.
Otherwise the push waits until no refill is in flight, and the node is then written with its next link set to the
head and becomes the head.
A delete in the commit stage holds the refill back, so a push and a refill are never issued in one cycle.

=========== ================================================================== ==================================
Opcode      Node writes                                                        Header write
=========== ================================================================== ==================================
modify      the hit node with the new quantity and orders                      none
add         the new node; the previous node's next link; the next node's       depth + 1; best and best price
            previous link                                                      when it is the best; tail when
                                                                               it is the tail
delete      the previous node's next link and the next node's previous link;   depth - 1; best and best price
            the freed node when it goes to the list                            from the next node; tail; all
                                                                               zero when the side empties
=========== ================================================================== ==================================

The best node's previous link and the tail's next link are never read, so they are not written.
A result is sent once the update can no longer fail: at the header for a modify of the best and for a delete of the
only level, when the free node arrives for a new best, and when the next node is captured for a delete of the best.
``res_wake`` leads each ``res_valid`` by at least a cycle.
Grants of the header port, each bank, free nodes, the commit stage and the result queue go to the oldest requester,
by an age order over the contexts and the refill.

After ``rst_n`` the partition clears its 256 headers and threads all 1,024 nodes onto the free list, four nodes a
cycle, and only then returns its dispatch credits.

Top pipeline
------------

The feed stage registers the beat and decodes the target partition in the same stage, so the partition's wake
leaves one cycle before the update.
Dispatch sends the update on its partition's link while it holds a credit and holds ``feed_tready`` low when it
cannot.
``feed_tready`` is a register, high once the top has cleared its rows and while every partition will hold a credit
after the edge, so a beat taken at an edge always leaves at the next one and the feed stage needs a single beat
register.
A partition whose eight credits are all in use therefore holds up the feed for every partition, which is the
plan's head-of-line order.
The merge takes the four result queues with one round-robin pointer for each top-of-book SRAM, moved only by a grant
to that SRAM, and skips a queue whose series falls in the SRAM that is busy in this cycle.
Results of one series come from one partition in order, so their order is kept.
The top-of-book store reads the series' row, compares the reported side and writes the row back if it changed.
Each SRAM is read and written in alternate cycles, so a result always reads a row that holds every earlier write.
A change becomes a beat in the four-entry output buffer.
The merge reserves an output entry when it issues the read, because a row that has been written cannot take its
beat back.
After ``rst_n`` the top clears its 512 rows before it accepts a beat.

Engine number on the ring
-------------------------

The chip carries 16 engines on one daisy-chained ring, so a request names an engine as well as a node.
Each engine reads its number from ``ring_in_engine_number``, four ports that the chip ties, and the frame gains a
4-bit engine field above the 48 bits of release 1.0, so the ring ports are 52 bits wide.
The change is confined to the top, so that the partition's release-1.0 RTL, layout and views are used unchanged.

The top decides at its ring input whether a request is for another engine: its engine field differs from
``ring_in_engine_number`` and its response bit is 0.
Such a request enters the engine's five nodes with the response bit set, and every node passes responses unchanged,
so none of them answers it.
Beside the five nodes' frame registers the top carries the engine field and this mark through five ring-clock
registers of its own, one a node, so both reach ``ring_out`` in the same cycle as the frame.
At ``ring_out`` the engine field is put back above the frame, and the response bit of a marked frame is cleared, so
the request leaves exactly as it entered.
A request for this engine and every response pass the same registers with the mark clear, so the latency through an
engine stays five ring cycles for every frame and frames keep their order and spacing.

The ring reset drops a frame by clearing the nodes' valid registers, as before; the side registers have no reset,
because they matter only beside a valid frame.
The engine number is compared in every ring cycle and not registered, and the top also registers it for the
top-of-book tag (section Top-of-book engine tag), so the chip may change it only while both ``ring_rst_n`` and
``rst_n`` are asserted.
The 25 side registers are scan flops on chain 13, the top's ring-clock chain, which grows from 96 to 121 flops.

Latency
-------

An update to the best level of an idle engine raises ``tob_tvalid`` 10 edges after its feed handshake edge E0 for a
modify and a new best, and 13 for a delete of the best, which needs the next node.
The requirement is 14.

===== ================= ================================================= =================================
Edge  Unit              Delete of the best level                          Modify or new best
===== ================= ================================================= =================================
E0    feed stage        beat and one-hot wake registered                  same
E1    dispatch          dispatch link flop (125 um to the spine centre)   same
E2    intake            partition input flop, root gate opened by wake    same
E3    context table     context allocated, header read issued             same
E4    header store      header captured and compared                      same, result due
E5    node store        best node read issued, ``res_wake``               result queued, ``res_wake``
E6    forwarding        best node captured with forwarding                result link flop
E7    node store        next node read issued from the forwarded row      merge input flop
E8    forwarding        next node captured, result ready                  TOB read issued
E9    result queue      result link flop                                  row compared, write issued
E10   merge             merge input flop                                  output flop, ``tob_tvalid``
E11   top-of-book store read issued
E12   top-of-book store row compared, write issued
E13   output buffer     output flop, ``tob_tvalid`` high
===== ================= ================================================= =================================

One spare edge remains on the delete path, so no stage may be added to it.
The two columns differ at the result queue because of ``res_wake``.
A result may go straight from the context into the result link flop when the queue is empty and ``res_wake`` has
been high for a cycle.
A delete of the best raises ``res_wake`` at E5, when its result becomes pending, so its result ready at E8 takes the
link flop at E9.
A modify's result is due at E4, while ``res_wake`` rises only at E5, so it waits one edge in the queue.

Throughput
----------

The engine accepts one feed beat a cycle while the load is spread over the partitions, so each partition receives
one update in four cycles.
A partition's rate is the least of three bounds.
With the bench mix of half modifies, a quarter adds and a quarter deletes, at uniform depths of zero to four hops:

================= =============================================== ========================= =========
Bound             Accesses or occupancy per update                Updates per cycle         At 12
================= =============================================== ========================= =========
walk contexts     about 20 cycles held under load                 ``WALK_CONTEXTS`` / 20    0.60
header port       one read, a write for each add and delete: 1.5  1 / 1.5                   0.67
four banks        modify h+2, add or delete h+5: 5.5 on average   4 / 5.5                   0.73
================= =============================================== ========================= =========

At the 12 contexts chosen in section Sizing the contexts bound the rate, and the goal of 0.5 x ``WALK_CONTEXTS`` / 16
updates a cycle (0.375) holds with margin.
Reads ahead of queued writes leave the bank counts unchanged, and a read no longer waits for the writes of the
previous commit to its bank, which shortens the time a context is held.
Above 16 contexts the header port is over 85% busy, so more than 16 contexts need a relief of that port, planned and
reviewed before the value is chosen.

Clocks, gating and resets
-------------------------

============== ========= ============================================================
Clock          Period    Use
============== ========= ============================================================
``clk``        1.111 ns  core of both levels, 900 MHz grade (1.000 ns in the 1 GHz grade)
``ring_clk``   10 ns     register ring, asynchronous to ``clk``
both           10 ns     scan shift (mode ``shift``)
============== ========= ============================================================

Each partition has a root clock gate, ``u_root_gate``, ahead of its whole tree, SRAMs included.
Its enable is ``wake_q | busy | reset_active``.
``wake_q`` registers ``disp_wake`` on the free-running branch.
``busy`` is true while the intake queue, any context, a bank write queue or the result queue holds work, while
result credits are outstanding, during initialisation and while a ring request crosses into the core.
The top has its own root gate, enabled by a valid beat in the feed stage, any top pipeline stage, any ``res_wake``,
any dispatch credit count below its maximum, its own initialisation, a pending ring request and ``reset_active``.
The feed stage sits on a leaf gate, ``u_feed_gate``, enabled by ``feed_tvalid`` or a held beat.
Only the wake registers, the gate-enable registers and the core-side synchronisers run free, so an idle engine
clocks a few hundred flops.

Below each root gate, a register that holds its value for many cycles is loaded through a leaf gate of its own
(``clock_gate``, test enable on ``scan_en``).
An ASAP7 flop has no enable, so a held bit would otherwise cost a select in front of its D pin, and the selects of
the walk contexts' held words were the largest single group of cells in release 1.1
(*Area breakdown of the partition and the top*).
Each group that loads under one enable has one gate:

=============== ================= ========================================================================= ======
Level           Module            Groups                                                                    Gates
=============== ================= ========================================================================= ======
partition       ``walk_context``  update, header, current address, current row, previous row and            72
                                  address, node (six a context)
partition       ``intake``        each of the eight queue entries                                            8
partition       ``node_store``    each of the three write-queue entries of each bank                         12
partition       ``result_tx``     each of the two queue entries                                              2
both            ``ring_node``     the counter snapshot                                                       1
top             ``result_queue``  each of the eight entries of each partition's queue                        32
top             ``tob_tx``        each of the three store entries                                            3
=============== ================= ========================================================================= ======

A leaf gate's enable is the condition that used to select the new value, so every register loads in the same
cycles as before and the pipelines are unchanged cycle for cycle.
Only the free context chosen for the next allocation follows the queue head, so that allocation still only moves
the state, and the other free contexts hold their update without a clock.
Port registers, control state and every register with a reset stay on the level's tree: the port registers keep
their clock at the mean arrival, and a reset always sees edges.
The enable must arrive before the clock reaches the gate, one stage up the tree, so the enables taken from the bank
grant (current address, previous row) have the shortest paths of the new gates.

A register that only copies another register is stored inverted: a context's previous row copies its current row,
the middle entry of a bank's write queue takes the entry behind it and passes to the one in front, the intake's
entries and the top's result queue entries copy their input flops, and the ring node's snapshot copies the counters.
The copy then reads the source flop's inverted output directly, and the copy's own inverted output is the true
value, so same-polarity mapping puts no inverter on either side.
The values at every module port are unchanged.

Every register on a port path is clocked at the mean clock arrival of its level, because sign-off holds port
registers to 5% of the period around the mean.
The enables of the root gates have the least time in the design, because the gate's clock is near the root while
the launching flop is at the mean, and each gate drives its level's whole tree.
Their logic is kept to a few levels, and every term is a register: the partition registers ``disp_wake`` as
``wake_q``, and the top registers each partition's ``res_wake`` (``res_wake_held``) on its free-running branch.
At 1.0 ns, on the sign-off's extraction, the partition's gate ``u_clock_reset.u_root_gate.u_icg`` meets its enable
check with 173.6 ps to spare from ``wake_q`` and 100.3 ps on its worst path (from the ring request's synchroniser),
ahead of 9,001 registers and the five SRAMs, and the engine's gate with 182.2 ps (from the core reset
synchroniser).

The partition's tree is built below its root gate, which stays a single cell at the clock pin.
Up to release 1.1 the SRAM clock pins were taken off the gated net before the tree was built and hung on a copy of
the nearest leaf buffer afterwards.
With the leaf gates of release 1.2 the nearest leaf buffer is almost always behind a leaf gate, which would clock
the SRAM only in the cycles that open that gate, and the nearest buffer behind the root gate alone lay 97 to 134 um
from the banks, which clocked them about 100 ps after the registers.
The SRAM clock pins therefore stay sinks of the tree, which the tree builder balances with the registers, and the
clock tree stage fails if any SRAM clock pin is behind a gate other than the root gate.
The engine's tree keeps the partitions' clock pins as sinks and balances them with the partitions' insertion delay,
which their timing views carry.
The top-of-book SRAMs stay sinks of the engine's tree, as in the partition.
On the layouts routed at 1.0 ns the clock arrives at SS, on the sign-off's extraction and counted from the clock
port with its driver, as follows:

=============== ================================= ================================================
Level           Registers (first, mean, last)     SRAM and block clock pins
=============== ================================= ================================================
partition       355.3, 367.7, 391.1 ps (9,001)    banks 354.2 to 365.3 ps, header SRAM 363.9 ps
engine          218.1, 628.5, 636.3 ps (5,322)    top-of-book SRAMs 617.6 and 626.9 ps, partition
                                                  clock pins 236.7 to 242.2 ps
=============== ================================= ================================================

The engine's first registers are the free-running wake and enable registers near the root.
Every SRAM is clocked within its level's register spread, so no SRAM read loses time to its clock.

Flops that need a reset use a synchronous one, released by a two-flop reset synchroniser of their own domain, one
for each domain at each level.
``reset_active`` is the synchronised reset held for one cycle past its release, and it is ORed into the enable of
every root gate and of the feed stage's gate, so a synchronous reset always sees clock edges.
The leaf gates of release 1.2 have no such term, since no register behind them has a reset, and a core reset leaves
what they hold as it was.
Configuration crosses from the ring to the core by a toggle handshake with a synchronised toggle.
The ring side holds the configuration (the suppression enable at the top) and moves the toggle after each write,
after the ring leaves reset and after the core leaves reset.
At each move it also loads ``suppress_sent``, the value sent, which has no reset, and the core takes that copy when
it sees the toggle move.
A ring reset clears the toggle, which the core can see move, so the core then takes the last value sent, which it
already holds, and keeps its enable until the ring sends again after the release.
A core reset alone clears the core's copy of the toggle and its copy of the configuration, so after the release the
core sees the toggle differ and takes the last value sent, and the send at the core's release takes the ring's
held configuration.
The snapshot and clear handshakes are four-phase, and a ring reset only lowers their requests, which the core never
takes as a command.
A configuration write during a core reset is held on the ring side, answered, and taken by the core after the
release, as *Glaucous-OBE interface* (section Configuration crossing) specifies.
Counters cross from the core to the ring by a request and acknowledge handshake with a held snapshot, only on a
write to the snapshot register.

The synchronised reset asserts as soon as ``rst_n`` falls, but the registers take it at the next edge, so
``feed_tready`` and ``tob_tvalid`` are each gated by it after their register, and no transfer is offered from the
fall of ``rst_n`` on.
The dispatch's own capture enable uses the ungated ready, since the feed stage gives the reset priority.
In each ring node the decode of a request for the node leaves the ring reset out.
The 48 frame flops have no reset and select between the response and the passed frame by the frame alone, and only
``ring_out_valid`` takes the reset, so a reset that meets a ring edge drops the frame or lets it leave whole, never
mixed.
Every state register of the node gives the reset priority of its own.
``make ring-reset-frames`` proves on the engine's RTL, the four partitions included, that the next value of every
node's frame register and of the top's engine field and mark beside them is the same with ``ring_rst_n`` high and
low, for every input and present state.

Scan
----

Scan is full scan with separate chains for each clock domain, stitched by placement after the first global
placement.
ASAP7 scan flops have only an inverted output and no asynchronous reset, which the synchronous resets allow for.
No chain starts or ends on a synchroniser's first stage.
Partition chains are stitched inside the partition, and the top wires each of them to its own engine scan ports.
In ``shift`` both clocks run at 10 ns and the constraints hold ``scan_en`` and ``test_mode`` at 1.
``test_mode`` holds the synchronised resets inactive, and every clock gate's test enable is ``scan_en``.
Each chain stays on one clock, so no chain needs a lockup latch between clocks.
A ``clk`` chain does pass between the free-running branch and the gated ones, which the tree balances, and
sign-off's hold check in ``shift`` covers those steps (+13.3 ps at FF in the engine, +12.7 ps in the partition, run
30).
The stitch gives the partition's chains 4,500, 4,499 and 92 flops and the top's 5,312 and 96, and
``make scan-shift`` shifts every chain of the final netlists.
Release 1.1 splices its 25 side registers into chain 13, which then holds 121 flops.
Each scan flop has only an inverted output, so a chain whose flops and inverters add up to an odd number inverts;
the partition's second ``clk`` chain does, and so does chain 13 from release 1.1 on, and a test program expects the
complement at their outputs.

Floorplan
---------

.. code-block:: text

                west                spine                east
      +--------------------+  +------------+  +--------------------+
      | u_partition_0  R0  |  |  ring/cfg  |  | u_partition_1  MY  |
      | banks far side     |  |  TOB SRAM 0|  | banks far side     |
      |      ports near -> |  |  merge     |  | <- ports near      |
      +--------------------+  |  dispatch  |  +--------------------+
    feed  ==== channel ======>|  tob_store |====== channel ====>  tob
      +--------------------+  |  TOB SRAM 1|  +--------------------+
      |      ports near -> |  |            |  | <- ports near      |
      | u_partition_2  MX  |  |            |  | u_partition_3  R180|
      +--------------------+  +------------+  +--------------------+
                    south edge: clk, resets, ring, scan

The partitions are 1.5:1 rectangles at 54% utilisation, mirrored 2x2 around the spine.
A partition's long east edge faces the spine, and all its ports sit on that edge in the 70 um nearest the engine's
centre line.
The four banks form a row along the far end: two in MY with pins facing east, a walk region of about 40 um, and two
in R0 with pins facing west.
The forwarding mux, the walk registers and the bank address muxes sit in the walk region, where the four banks'
128-bit buses meet.
The header SRAM, intake, context table and result queue sit between the banks and the ports, and the root gate and
clock pin beside the ports.

The partition outline follows from its cell area.
With the first estimate of 3,850 um2 of cells (about 6,800 scan flops at 0.36 um2 and 17,000 other cells) and
6,320 um2 of macros (four banks of 16.72 x 84 um and a header SRAM of 16.72 x 42 um), 54% utilisation gives about
18,800 um2, a 1.5:1 outline of about 112 x 168 um, or 622 rows of 0.27 um.
The row count is kept even, so that mirrored copies keep their rails.
That estimate was outgrown by the trial synthesis, and the corrected outline is given in the section Sizing.

The engine is about 260 x 346 um: two partition widths and a 36 um spine across, and two partition heights and a
10 um channel down.
The spine holds the top logic and both TOB SRAMs upright with pins facing its centre.
The feed bus enters at the west end of the channel between ``u_partition_0`` and ``u_partition_2``, and the
top-of-book bus leaves at the east end of the channel between ``u_partition_1`` and ``u_partition_3``.
Each bus of about 130 pins fits its 10 um mouth only when spread over M2, M4 and M6.
No channel is wider than 12 um.
The clock, resets, ring and scan pins sit on the south edge at the spine.

The flow builds the partition of release 1.2 with a core of 680 rows of 2,267 sites, 122.42 x 183.60 um, in a die of
122.85 x 184.68 um (684 rows), derived from the restructured RTL's 5,207 um2 of cells, 5,870 um2 with the scan twins,
and the macros' 6,320 um2: 54% of that area at 1.5:1 gives 681.5 rows, and the nearest core whose die has 4 modulo 8
rows, with the width at 1.5:1, leaves 54.2% at the floorplan.
A die of 4 modulo 8 rows is an odd number of 24 nm half-pitches high, so the M4 pins of the mirrored copies land on
the engine's M4 tracks.
Releases 1.0 and 1.1 were built at 128.79 x 193.32 um.
The four banks stand flush with the far end, the outer two flush with the side edges so that no row narrower than a
tap pitch is left beside them.
The two banks of a pair are 4.32 um apart, exactly two halos, so the gap holds no rows and stays free for the outer
bank's pins, which escape on M4 and climb to M6 over the inner bank.
The walk region between the pairs was 52.8 um wide in releases 1.0 and 1.1, and with the narrower partition of
release 1.2 it is 46.9 um, a little wider than the first plan's 40 um.
The header SRAM is MY, its pins facing the ports, under the walk region and 8.64 um below the banks.
The two top corners of the walk region, above the last M6 strap pair and 7.56 um in from each bank's pin edge, take
no cells.
The rows there end at a halo and are fed through the thin rails from one side, and the tree put the banks' clock
buffers there, beside the clock pins, where two BUFx24 drew a drop of 1.06% on VSS against the partition's 0.4%.
The clock tree stage also moves every tree buffer within an M5 pitch of a macro's halo along its row, to 6.4 um from
the halo, where straps feed it from both sides, because the rows beside the header SRAM and the banks end there too.
With both, the partition's drop is 0.223% on VDD and 0.278% on VSS (run 54).
All 345 partition ports sit on M4 on the east edge, between 2 and 68 um from the end nearest the engine's centre
line, four M4 tracks apart, grouped from the centre line: dispatch link, clocks, resets and test, result link and
ring.
M4 alone keeps every pin on the top's tracks in all four orientations, and the row count is chosen so that the
mirrored copies' pins land on those tracks.
The root gate is placed beside the ``clk`` pin.

The engine follows from two partition widths and the spine across and two partition heights and the channel down.
With the partition of release 1.2 it is 282.15 x 383.40 um (releases 1.0 and 1.1: 294.03 x 400.68 um), with a
36 um spine and a 9.72 um channel.
``u_tob_sram_0`` (MY) stands in the upper spine and ``u_tob_sram_1`` (R0) in the lower, both upright with their pins
facing the spine's centre, above and below the partitions' port spans so that they do not shadow them.
The feed pins enter on M4 and M6 at the west end of the channel and the top-of-book pins leave at its east end.
M2 was tried for the channel pins, and the pin placer found no free track near the rails.

The south edge carries 132 pins of release 1.0, in releases 1.0 and 1.1 between 130.0 and 164.0 um, under the spine
(the pin script takes the span from the spine's position), spread over M3, M5 and
M7, so that pins of one layer stand about 0.77 um apart.
Release 1.1 adds 12 (``ring_in_engine_number``, ``ring_in_data[51:48]`` and ``ring_out_data[51:48]``).
They take free tracks between the existing pins of the same span, the inputs among the ring inputs and the outputs
among the ring outputs, and no existing pin moves.
The span holds about 940 M3, 700 M5 and 530 M7 tracks, so 144 pins use about a fifteenth of them.

Spare cells
-----------

Both levels carry groups of spare cells, so that a logic fix after tapeout can be made in the metal layers alone.
Every group holds the same ten cells in the RVT flavour, and every input of a group is tied low by the group's own
tie cell.
Outputs are left open.

============================== ============ =====================================================================
Instance                       Cell         Use
============================== ============ =====================================================================
``spare_G_nand2_0``, ``_1``    NAND2x1      gate
``spare_G_nor2_0``, ``_1``     NOR2x1       gate
``spare_G_inv``                INVx1        inverter, also the inverted select of the AO22
``spare_G_buf``                BUFx2        buffer
``spare_G_aoi22``              AOI22x1      gate
``spare_G_ao22``               AO22x1       two-input select (the kit has no two-input mux)
``spare_G_flop``               SDFHx1       register, with clock, data, scan input and scan enable tied low
``spare_G_tie``                TIELOx1      drives every input of the group
============================== ============ =====================================================================

The gates and the tie are dont_touch, so repair leaves them alone.
The flop is left free, because the clock tree builder stops on a dont_touch flop.
Its clock pin is tied, so it joins no tree, and it is made after the scan chains are stitched, so it is on no chain.
Each level sets its number of groups in ``flow/config.mk`` (``PART_SPARE_GROUPS`` 64, ``ENGINE_SPARE_GROUPS`` 32),
which keeps the spares between 1% and 2% of the level's placed cells.
The counts of the release 1.2 layouts are in section Sizing.
The stage summaries give the spares on a line of their own and leave them out of the cell and threshold counts.
A spare that drives a logic cell counts as logic.

The spares are made in the global placement stage, after scan stitching and before the timing-driven placement.
The core is divided into a grid of about twice as many bins as groups, and the groups are shared out over the bins
in proportion to the placed cells in each, by largest remainder.
Each group is laid out as one row at the centre of its bin's cells, and the later placement legalises it.

A change is written as a text file with one edit a line, and ``#`` starts a comment:

========================================= ==================================================================
Edit                                      Effect
========================================= ==================================================================
``connect SPARE/PIN SOURCE``              takes a spare's input off its tie onto SOURCE
``reconnect CELL/PIN SOURCE``             moves a logic cell's input onto SOURCE
``add NAME CELL X Y``                     places a new cell at X Y um, which changes the base layers
========================================= ==================================================================

SOURCE is a net name, or CELL/PIN for the net on that pin.
Edits run in order, so you can take a net from a pin before you move that pin.
Name cells by their names in the netlist, which for a register is the synthesised one: a bit of a packed array carries
its flat index, so ``increment[3]`` is bit 0 of ``increment[1]``.
Pick a group near the cells you change, since the group number tells you nothing of its place.

To clock a spare flop, give as the source of its ``CLK`` the clock pin of the register that it feeds or is fed by.
The flop then joins that register's leaf of the tree, behind the same clock gates, which is also the clock that the
RTL gives the new register.
The stage refuses a clock pin on a net that clocks no other cell or on a port's net, a data pin on a net that clocks
cells, and a used spare flop whose ``CLK`` or ``D`` is still on its tie.
It prints the inputs that other used spares keep tied low, since a gate can use its tie as a constant.

The stage ``flow/eco_spare.tcl`` reads ``IN.odb`` and writes ``OUT.odb``, ``.def``, ``.v`` and ``.spef``.
It moves no cell and keeps the fill, unless an ``add`` line needs room, and only the touched nets are routed again.
It times the level at SS (setup) and FF (hold) on its extracted wires before and after the change, and gives the worst
slack of the paths through the changed nets apart.

``make spare-eco-test`` runs one change on each level, on a copy of the routed level in ``build/spare_eco/LEVEL/``:

============= ================================================================ ===================================
Level         Change                                                           Spares
============= ================================================================ ===================================
obe_partition the result event takes one more register stage ahead of its      ``spare_15_flop``,
              counter (``increment[3]``), on the gated clock's leaf            ``spare_15_inv``
obe_engine    the configuration toggle's synchroniser gets a third flop,       ``spare_2_flop``, ``spare_2_inv``
              between its two, on the free-running clock's leaf
============= ================================================================ ===================================

Each change is kept as ``tests/cases/spare_eco_LEVEL.txt`` and, for the RTL, as ``tests/cases/spare_eco_LEVEL.patch``,
which the test applies to a copy of ``rtl/`` in the same folder.
A changed level passes when three checks pass.
Its setup and hold slack must not fall below ``SPARE_ECO_MIN_SLACK`` (0 ps).
Its netlist must be proved equal to the patched copy of the RTL, as ``make equiv-LEVEL`` proves a netlist after scan.
The sign-off's frozen check (``signoff/LEVEL_spare_eco.toml``) must find it equal to the released ``6_final.def`` in
the base layers, the pins and the outline: every cell, fill included, keeps its master and place, so only wires and
vias may differ.
``make spare-eco-test-negative`` runs a change with an added cell on each level, which must fail the frozen check on
the base layers, and two bad flop changes on the engine, which the stage must refuse.
The released layouts carry no such change.

Top-of-book engine tag
----------------------

The chip merges the top-of-book streams of its 16 engines onto one input of the trigger block, so every top-of-book
beat carries the engine's number, ``ring_in_engine_number[3:0]``, in bits [110:107].
Bits [127:111] stay 0, and every other field, port, latency and rate is unchanged by the tag.

The top takes the number into a 4-bit register on ``ring_clk``, ``engine_number_ring``, and ``tob_tx`` holds it in
a second 4-bit register, ``engine_tag``, on the clock of its output register.
Neither has a reset or an enable, and ``tob_tx`` drives ``tob_tdata`` as ``{17'b0, engine_tag, out_data}``.
The first register loads at every ring clock edge, and the second at every edge of the top's root-gated clock.
The number is static while the core clock runs, so the tag never changes once loaded, and ``tob_tdata`` keeps its
value while a beat waits on ``tob_tready``.

The tag's value in the first beat after each kind of start is as follows:

===================== ============================================================================================
Start                 First beat
===================== ============================================================================================
core reset alone      the ring register is untouched, and ``reset_active`` keeps the root gate open during the
                      reset and one cycle past it, so the tag register holds the number before the release and the
                      first beat carries it
ring reset alone      the ring register keeps reloading the tied number and the core side is untouched, so every
                      beat carries the number
power-up, gate closed both registers are unknown until their clocks run; the chip applies ``rst_n`` after power-up,
                      which opens the root gate, and the top clears its 512 rows before it takes a beat, so the ring
                      register has seen many ring edges and the tag register many core edges before the first beat
===================== ============================================================================================

The number crosses into the core clock domain from the ring register, with no synchroniser.
This is a static crossing: the chip ties the number and may change it only while both ``rst_n`` and
``ring_rst_n`` are asserted.
A change while the core runs would reach the four tag flops at different edges and could change a beat that waits
on ``tob_tready``, and a change during a core reset alone would break the ring's compare, so both resets are needed.
The crossing runs from a ring-clock register, so the ring-to-core maximum delay of 1 ns bounds it.
Taking the port straight into the core flops would need a false path, because a 1 ns bound cannot be met after the
ring inputs' 5 ns budget, and the sign-off wants every crossing bounded.
The bench asserts that the number never changes while either reset is released, and the sign-off's crossing check
takes ``engine_number_ring`` under the ``static`` scheme with that reason.

The tag registers drive ports, so they are clocked at the level's mean arrival like every port register, and they
are scan flops on the top's chains like the rest of the top's registers.

Power grid and IR
-----------------

Partitions route signals on M1 to M6 and take their supply on M6 straps.
A partition has M1 and M2 rails on every row, M5 and M6 straps at a 5.4 um pitch with its supply pins on the M6
straps, and a macro grid that joins each SRAM's M4 supply pins to the M5 straps.
The engine adds M7 straps of 0.544 um (the widest that M7 allows) at a 5.4 um pitch for each net across the die,
which join the partitions' M6 pins, and M8 and M9 straps for the bumps: one 2 um M8 strap for each net every 12.5 um,
and under each bump column a bundle of three 4 um M9 straps 2.4 um apart, every 50 um for each net, the two nets'
bundles 25 um apart.
M8 allows no strap wider than 2 um, and the M8 straps stand close, so that the M7 runs between them are short.
The sign-off's drop analysis takes each partition's current at the partition's middle column, so most of it
flows along the nearest M7 straps to the next M8 strap.
With M7 straps every 10.8 um and M8 bundles every 25 um the command measured 3.43% on VDD at the workload; with the
grid above it measures 1.15% (VDD) and 1.33% (VSS) at the power averaged over the whole workload run (run 25),
and 1.29% and 1.50% over the workload's full-rate window, which the sign-off now takes (run 30).
With a single 1.6 um strap a net on each of M8 and M9 the project's own check had measured 2.6%.
With the straps of a bundle 1.2 um apart the grid generator dropped the second strap of each bundle without a
message, so the layouts up to run 20 had fewer straps than their configuration asked for.
The top routes signals up to M7, and M8 and M9 carry supply only.
M9 takes the bumps, whose arrays for VDD and VSS each have a 50 um pitch, offset by half a pitch.
The top joins the partitions' M6 straps from M7.

IR is judged at the workload's power, so the requirement's factor of 1.25 is folded into the limits.
The drops of the two levels add, so the budget is shared out between them:

============ ================== ==================
Level        Limit at workload  At 1.25 x power
============ ================== ==================
partition    0.4%               0.5%
top          2.0%               2.5%
sum          2.4%               3.0%
============ ================== ==================

Each 256x128 macro draws 3.5 mW and each 256x64 macro 2 mW for IR at 900 MHz, and 3.89 mW and 2.23 mW at 1 GHz,
since an SRAM's full-access power scales with the clock.
The standard cells' power rises about as much (1.11 times), so the drop of each level grows by about 11% at 1 GHz.
Release 1.2 measured 0.223% and 0.278% in the partition and 1.37% and 1.18% in the engine, which leaves about 0.31%
against 0.4% and about 1.5% against 2.0% at 1 GHz, and the hierarchy about 2.2% of its 3% at 1.25 times the power.
The grid therefore stays as it is.
These are estimates from release 1.2, and the closing sign-off measures each grade at its own period: the command's
drop of each level from its own configuration, with ``obe_engine_1ghz`` taking the power of ``obe_partition_1ghz``,
and ``make signoff`` runs the project's power, drop and flat timing checks once for each grade
(``GRADE=900mhz`` and ``GRADE=1ghz``).
Leakage does not scale with the clock, so the idle and partial ratios are highest at 900 MHz and the drop at 1 GHz,
and both grades are judged.
At the engine, each partition draws the power of its own sign-off run, and each bump feeds one point on every M9
strap of its bundle at the bump's row.

Power
-----

Standard-cell power is measured at SS on three bench runs: full load (``workload``, which also gives IR), partial
load (``partial``, one partition at its sustained rate and three idle) and idle (``idle``, no updates).
Idle must be at most 15% and partial at most 50% of full load.
Clock power dominates, so the root gates carry these targets, and leakage at 100 C is watched through the Vt mix.
The leaf gates of release 1.2 sit below the root gates, so an idle engine clocks what it clocked before.
Under load they stop the clock to every held word between its loads, which lowers full and partial power and
raises the idle share a little, since idle power does not fall with them.
SLVT is at most 25% of cells at each level.
LVT is the main flavour, and RVT replaces it wherever slack allows.

Constraints
-----------

Constraints are written for each mode and clock.
``func`` sets ``clk`` at the grade's period and ``ring_clk`` at 10 ns, with uncertainty of 33 ps for setup and 8 ps for hold,
5% derates early and late on cells and nets, and 10% on the SRAMs, whose views are typical only.
Port delays count from the mean clock arrival at the registers:

=================== ========== =================================================================
Ports               Outside    Reason
=================== ========== =================================================================
``feed_*``          450 ps     the decoder abuts the west edge
``tob_*``           500 ps     the trigger block sits across a channel
``ring_*``          5 ns       ring clock, half its period
``scan_*``          2.5 ns     shift clock, a quarter of its period
=================== ========== =================================================================

Paths between ``clk`` and ``ring_clk`` and from the asynchronous resets carry a ``set_max_delay
-ignore_clock_latency`` of at most 1.0 ns and no hold check.
The partition's port budgets follow from the flop-to-flop links and are checked by flat timing across the levels.

Speed grades
~~~~~~~~~~~~

One set of layouts signs off at two grades, 900 MHz and 1 GHz.
The constraints take the core period from ``CORE_PERIOD`` (ps), which each sign-off configuration sets for its
grade (``obe_partition`` and ``obe_engine`` at 1111, ``obe_partition_1ghz`` and ``obe_engine_1ghz`` at 1000), and the
flow closes the layouts at 1000 (``flow/config.mk``).
Port budgets that are fixed by the chip stay absolute at both grades: the feed's 450 ps, the top of book's 500 ps and
the ring's 5 ns.
The engine's scan ports take half the core period in ``func``.
A layout that meets 1.0 ns meets 1.111 ns with 111 ps more on every core path, so the 900 MHz grade adds no path of
its own, and hold, which does not depend on the period, is the same at both.

The partition's links are flop-to-flop cycles across the boundary.
At 1.111 ns the plan gave the top's flop, the channel wire and its buffers 600 ps and left the partition 511 ps
(478 ps after the 33 ps uncertainty).
The partition keeps its 511 ps at 1.0 ns, so the outside share becomes 489 ps, because the partition's side holds
the longer logic (the intake's decode and the result queue's select) and a tighter inside budget would have to be
met by the partition alone.
The top's side of a dispatch link is a dispatch register and its wire to the partition's pin, and the result link
ends in the merge, whose arbitration takes the result valid through about 16 gates into its input registers.
On release 1.2's RTL placed and routed at 1.0 ns, with the sign-off's extraction, the partition's link inputs met
their 478 ps with 223 ps to spare and its outputs with 197 ps, and in the engine the dispatch data reached the
partitions' pins with 316 ps to spare and the result valid reached the merge with 102 ps
(*The 1 GHz trial and the flow's view of timing*).
The budgets therefore hold at 1.0 ns on both sides, and flat timing across the levels judges the whole cycle at each
grade.

The flow's view of timing
~~~~~~~~~~~~~~~~~~~~~~~~~

The flow times, repairs and reports in one session with both corners, on a merged mode: ``func`` with ``scan_en``
and ``test_mode`` free, so that shift hops get their hold repair.
Both sign-off modes hold those two ports constant, so no sign-off path starts at them, and the flow leaves paths from
them out as well.
After routing, each stage extracts its wires from the DEF in OpenROAD with the kit's rules and via resistances, as
the sign-off does, because the router's own extractor reads about 9% more capacitance, most of it on M2 and on
short nets (*The 1 GHz trial and the flow's view of timing*).
Flat timing, power and the engine's drop read each level's sign-off netlist and extraction, and the hand-off SPEF is
the sign-off's.

Sizing
------

``WALK_CONTEXTS`` of ``obe_partition`` moves the partition's size most, and the partition's throughput scales with
it.
The first synthesis of the complete RTL (SS, flat, registers kept, same polarity) gave these counts for the
partition, with logic cells counted as the sign-off size check counts them (all cells but buffers, ties and
macros):

=============== =========== ======= ================ ============== ================
Contexts        Logic cells Flops   Cell area (um2)  After scan     Outline (um)
=============== =========== ======= ================ ============== ================
12              44,885      9,062   6,424            7,085          128.6 x 193.0
14              50,597      9,947   7,123            7,848          132.3 x 198.4
16              56,415      10,836  7,809            8,599          135.7 x 203.6
=============== =========== ======= ================ ============== ================

Each context costs about 2,880 logic cells and 444 flops, and the rest of the partition about 10,300 cells.
No value from 12 to 16 comes near the estimate of 24,000 cells, which would take about five contexts.
The nearest is 12, so ``WALK_CONTEXTS`` is 12.
The flops are the main reason: the RTL holds about 9,000 of them at 12 contexts against the 6,800 of the first
estimate, and each ASAP7 flop has only an inverted output, so same-polarity mapping adds one inverter a flop.

At 12 contexts the contexts bound is 0.6 updates a cycle, ahead of the header port (0.67) and the banks (0.73).
The goal scales with the contexts (31.25 updates per 1,000 cycles a context, 375 at 12), so it keeps its margin.
The top synthesised to 20,621 logic cells against its estimate of 16,000.

The outline follows from the cell area after the scan swap and the macros' 6,320 um2 at 54% utilisation and 1.5:1.
At 12 contexts that is about 129 x 193 um for the partition (716 rows) and about 293 x 396 um for the engine,
against the first plan's 112 x 168 um and 260 x 346 um.
The planned size is corrected to these figures.
The flow computed the outline from the netlist up to the RTL freeze, and since then takes the frozen outline (712 rows
of 2,377 sites in the partition's core), so that an RTL change moves the utilisation and not the outline.

Release 1.2 recovers area in the contexts.
In release 1.1 each context held 421 flops, of which 416 were loaded through a select (the update following the
queue head, the header, the current row with its 4:1 bank select, the previous row and the addresses), and same
polarity put an inverter after 420 of them, so a context cost about 2,240 logic cells with its share of the context
table and age order (*Area breakdown of the partition and the top*).
A context must hold its update (122 bits), the header it read (63), the current and previous rows and addresses
(100, 90 and 20) and its node (10), because the commit writes whole rows and the whole header and the result is
sent from them; only 130 of its flops are read by the walk itself.
The restructure keeps every held bit and removes what surrounds it: the held groups load through leaf gates, and the
registers that copy other registers are stored inverted (section Clocks, gating and resets).
The price compare, the tail compare and the 4:1 bank select stay in each context, because a shared compare would
need the target price of each bank's reader on a select of the same size.
The same two measures apply in the top, whose four result queues held 12,312 of its 20,745 cells.

Synthesis of the restructured RTL gives, with the same settings and counting as above:

=============== =========== ======= ================
Contexts        Logic cells Flops   Clock gates
=============== =========== ======= ================
12              31,724      9,095   96
14              34,948      9,982   108
16              38,965      10,873  120
20              44,941      12,687  144
=============== =========== ======= ================

A context now costs about 1,600 logic cells and the rest of the partition about 12,400.
12 remains the value from 12 to 20 nearest the estimate of 24,000, so ``WALK_CONTEXTS`` stays 12, and the partition
has 25.5% fewer logic cells than release 1.1's 42,585.
The top synthesizes to 13,311 logic cells, under its estimate of 16,000.
The rate, the latency and the forwarding stage are those of release 1.1, since every register loads in the same
cycle as before.

At the 1 GHz grade both levels are synthesized against 1.0 ns, with the same script, settings and counting:

=============== =========== ======= ================ ==========================
Contexts        Logic cells Flops   Clock gates      Against 1.111 ns
=============== =========== ======= ================ ==========================
12              32,081      9,095   96               +357
14              35,149      9,982   108              +201
16              38,937      10,873  120              -28
20              45,134      12,687  144              +193
=============== =========== ======= ================ ==========================

The shorter period costs the partition 357 logic cells (1.1%), and the top synthesizes to 13,237 logic cells, 74
fewer than at 1.111 ns.
12 remains the value nearest the estimate of 24,000, so ``WALK_CONTEXTS`` stays 12.
The cells moved by 1.1%, so the partition keeps release 1.2's outline, at 54.3% utilisation at the floorplan, and the
engine keeps its outline, channels, bumps and grid.

With the engine tag and the reset edge mends the partition synthesizes to 31,962 logic cells and the top to 13,254.
The layouts of release 1.5's closing sign-off (run 88) hold these cells, spare cells apart from the logic:

=============== ============ ============ ============ ============================== ==================
Level           Logic cells  Placed cells Spare cells  Outline (die)                  Utilisation
=============== ============ ============ ============ ============================== ==================
partition       31,962       47,784       640 (1.34%)  122.85 x 184.68 um             54.3% at the floorplan,
                                                                                      60.9% routed
engine top      13,254       24,004       320 (1.33%)  282.15 x 383.40 um             \-
=============== ============ ============ ============ ============================== ==================

Logic cells are the synthesis count, and placed cells those of the routed level with the tree, repair and port
buffers, spares and tap cells apart.
Over the engine, the logic cells add up to 141,102 and the placed cells with spares to 215,140, against the
requirements' estimate of about 112,000 placed cells.

Protocol models
---------------

Two Murphi models, run by ``make model`` outside CI, check the protocols before and beside the RTL.
Each holds a constant ``VARIANT``: 0 is the plan as now written, and every other value removes one rule of the plan.
``make model`` runs every variant as well and fails unless each stops on the property named for it, so every check
below has been seen to fail.

The credit link model holds the top and one partition, each with its own reset, initialisation and root clock gate,
joined by the dispatch and result links, with wake, valid and credit as one-cycle flop-to-flop messages.
It checks that no beat reaches an end in reset, in initialisation or with its clock stopped, that no beat or credit
is lost or duplicated outside a reset, that credits never exceed the queue size, and that both links drain once
resets are released.
It runs with queues of two and initialisations of two and three cycles, in 2,522 states.
It leaves out the beats' data, the other three partitions and the ring.

The partition pipeline model holds two contexts, three nodes and two series, cycle by cycle: the context table with
the per-series rule, the single header port, the banks with their write queues, drain flags and forwarding, the walk,
the commit and the free list with its prefetch buffer and refill reads.
A bank serves a read ahead of its queued writes and drains the oldest one in a cycle without a read.
As in the RTL, the flags are registers decided from the queue counts after the edge and the writes of the commit
that waits in the next cycle, with a freed node always counted, and a flagged bank takes no read.
The model checks that every node is in exactly one list or the free list, that each list holds the reference book
in price order, that every node read and refill read returns the youngest write, that no write queue overflows,
that results leave in order and are correct, and that the pipeline drains when the feed stops.
The refill read and the walks' reads take a bank in either order, which covers every grant of the age order, and
the race of design review R4 (a push meeting a refill read in flight) is reached.
It runs with two banks, write queues of two, a prefetch buffer of one and one quantity value, in 2,459,170 states
(86 s).

With two contexts a bank is seldom busy, so the queues never fill far enough to set a flag, and a node read never
meets a queued write of its own series, although a refill read does.
A second run (``CONTENTION`` set to 1) therefore lets walks of other series, whose rows are not modelled, read any
bank in any cycle ahead of the modelled reads, as older contexts would.
To stay within time it holds a single series and grants the refill read ahead of the walks' reads.
It passes in 2,681,156 states (103 s), and in it banks are flagged for a waiting commit and node reads take their rows
from the queue.
Its variants show both.
Without forwarding, the next update of a series reads a new best node whose write the other reads have kept queued,
and gets the bank's stale row (variant 3).
Without forwarding into the refill read, a refill takes a stale free-list link (variant 8).
A commit that does not wait for the flags overflows a queue (variant 7).

The model takes a commit in the cycle after its walk ends, a cycle sooner than the RTL, and writes the header with
the nodes.
Its commit stage goes in each cycle to the oldest context that has ended its walk and holds its free node, where the
RTL keeps a granted commit in the stage until it completes.
To save states, the model drops a node's bank row and any older queued row once a write to the node is queued,
because forwarding hides them from every read.
It leaves out the intake queue, the result link, the second side of a series, the header fields other than the best
pointer, the failures decided before the book is read and initialisation.
A run with two quantity values passes in 462 s (12,730,648 states), too slow to be part of ``make model``.
A livelock after the feed stops would not be caught by its deadlock check.
Neither would a commit starved by reads, which the flags prevent, because the reads of other series in the model can
always stop.

The models led to these rules, which the RTL follows:

* Each end of a link keeps its root gate open while it has credits still to return, including the initial ones, and
  while its credit pulse register is high. Without it the partition's gate closes with ``disp_credit`` high after
  initialisation, and the top counts a credit in every cycle.
* A credit discarded by a sender in reset is safe only because every receiver's initialisation is longer than the
  skew between the two ends' reset releases. Neither end is ever reset alone.
* A push into the prefetch buffer takes its slot before a refill read may be issued in the same cycle, and a refill
  read in flight holds a slot. Without either rule a refill read can return to a full buffer and a node leaks.
* An add that finds the prefetch buffer empty waits while the free list still has nodes, and fails as no free node
  only when the buffer, the head and the refill read are all empty.
* A new best reads the old best node, whose previous link it rewrites as a whole row, and every delete reads the
  successor of the deleted node for the same reason.
* At most one commit is taken a cycle, and a commit waits until every bank that it writes has room for all its writes.
* A context stops holding its series in the cycle its commit completes, when its node writes enter the queues and
  its header write has been issued.
* A bank serves reads ahead of its queued writes, so a refill read meets the write that pushed its node to the
  free-list head, and a walk meets the writes of the previous commit on its series while other reads keep the bank
  busy. Forwarding from the queue is then needed for a correct row (variants 3 and 8).
* A bank whose queue lacks room for the waiting commit takes no read until the commit has room, so reads cannot
  starve the commit.

Verification
------------

A transaction-level reference model (``model/obe_model.py``) follows the interface specification.
The self-checking testbench ``obe_engine_tb`` is written from the specification independently of the RTL, and
tests the partition where it stands in the engine.
Its runs are listed in the design review table (*Glaucous-OBE design review*).
Two Murphi models, run by ``make model``, check the credit links with a reset of either end and the partition
pipeline cycle by cycle.
A second bench, ``obe_gating_tb`` (``make bench-gating``), watches the gated clocks and ``reset_active`` of every
level from inside the design: no gated clock moves while the engine is idle, an update opens only the top's gates
and its own partition's root gate, and each level holds its reset one cycle past release.
The ``races`` run opens with the forwarding cases, in which reads meet queued writes to their nodes while other walks
keep the banks busy, in each partition in turn, and ``make bench-forward`` binds a monitor into every forwarding
stage that works out the youngest row itself and counts the forwarded captures of each case.
Case d meets two writes to one row in a queue and case e a queue full of writes to one row, in banks 1 and 2 of
every partition; no order of the other walks that was tried fills a queue in bank 0 or 3.

Sign-off
--------

Both levels are signed off by the ``signoff`` command, configured in ``signoff/`` for each grade, the partition
first, since the engine is judged on the partition's views, GDS and report of the same grade.
The project's own scripts cover what the command does not measure.
Flat timing counts the top's port budgets from the register that the engine's sign-off takes as the mean clock
arrival, because it reads the engine's constraints with the register list narrowed to the top's own registers, as
the sign-off sees them with the partitions as abstracts.
Port paths then count in its worst slacks and total like every other path, and each port path of the top that stays
clear of the partitions' pins must meet the engine's sign-off within 1 ps.
The partition's SRAMs keep their 10% derate in the flat session, as in the partition's constraints.



======================= ======================= ================================================================
Target                  Command                 What it does
======================= ======================= ================================================================
flat timing             ``make flat-timing``    both levels' sign-off netlists linked flat with their sign-off
                                                extraction in OpenSTA, at SS and FF, each level's worst sign-off
                                                end points and every port path of the top within 1 ps of the
                                                sign-off
power ratios            ``make power``          standard-cell power at SS from gate-level activity of the workload,
                                                partial and idle runs; SRAM enables against accesses; Vt mix,
                                                partition utilisation and channel widths
drop at the bumps       ``make ir-engine``      the engine's supply drop from the bump feed points
scan shift              ``make scan-shift``     a pattern through every chain of the final netlists at both levels
reset in four states    ``make reset-xcheck``   no control output unknown after reset, RTL and final netlists
======================= ======================= ================================================================

``make signoff`` builds both levels to GDS from ``rtl/``, writes the views, patches the benches
(``make bench-sources``), runs the command on the partition's two grades side by side and then on the engine's,
with the figures recorded, and then runs these scripts, flat timing, power and the drop once for each grade.
It ends with the project's own tests: the proof that no frame register of the ring takes its next value from the
ring reset (``make ring-reset-frames``, see section Clocks, gating and resets), the same proof on a planted fault,
which must fail, and the bench with two tag bits swapped, which must fail.
``make handoff`` gathers the GDS, LEF, Liberty for SS, TT and FF, netlist, the sign-off's SPEF and plain SDC for
each speed grade of both levels in ``build/handoff``.

RTL freeze
----------

The RTL was first frozen at commit 5130a57, with outlines of 128.79 x 193.32 um for the partition (1:1.5, 54.0%
utilisation at the floorplan, 24,898 um2) and 294.03 x 400.68 um for the engine (117,812 um2), a 36.02 um spine and
9.72 um channels.
Those outlines stay fixed, and the floorplan takes them as given.

The review of the routed design (F1 in *Glaucous-OBE design review*) showed that the forwarding stage could never
replace bank data, because a bank served a read only with an empty write queue.
The node store was changed at commit 93ef885 to serve reads ahead of queued writes, with the drain flag for a
waiting commit, and the RTL is frozen again at that commit.
The change moved the partition to 42,677 logic cells and 53.92% utilisation at the floorplan.
A later RTL change needs a reason from a report, a review or a failing test.

Release 1.1 changes the top alone, as a functional ECO of release 1.0.
Placing 16 engines on one ring left every engine after the first unreachable, because a request carried no engine
number, and the top's output buffer read its three-entry store through an index that could pass the end (SV-276 in
every synthesis).
The RTL under ``rtl/`` stays that of release 1.0, so that the release-1.0 database is rebuilt from it, and the change
is the patch ``eco/engine_number.patch``, which ``make eco-sources`` applies to a copy of ``rtl/`` and ``tb/``
together with the benches' patch ``eco/engine_number_bench.patch``.
The patched RTL is frozen at commit 406f843, which adds the patch.
The layout of release 1.1's top is the ECO stage ``flow/eco_engine.tcl`` on release 1.0's routed top
(*Engine number ECO of the top*).
From release 1.2 on, ``rtl/`` and ``tb/`` hold release 1.1's design and its bench, and the ECO stage, its patches
and its configuration are no longer at the head; they stay in the history at commit f834309.

Release 1.2 restructures the registers of both levels for area, as section Sizing describes: the partition was
43% larger than its estimate and the top 30%, and every cell of the partition is placed 64 times on the chip.
The RTL is frozen again at commit 45b4230, which adds the leaf gates and the inverted copies, and the outlines are
derived again from its synthesis (section Floorplan).
Every register loads in the same cycles as before and no stall or bypass changed, so the pipeline's Murphi model
stands as it is.

Release 1.3 adds the 1 GHz grade.
The trial at 1.0 ns placed and routed both levels from release 1.2's RTL, and every group of paths met 1.0 ns with
room, the tightest by 36.8 ps in the partition (a context's held price bit through the price compare into its next
state, 24 gates) and by 49.8 ps in the engine (*The 1 GHz trial and the flow's view of timing*).
No path is limited by its logic depth, its distance or the clock tree at 1.0 ns, so the grade needs no RTL change,
and the RTL of release 1.3 is frozen unchanged from commit 45b4230 (freeze commit bda9faa).
The latency table, the partition's rate bound at 12 contexts, the one-cycle forwarding stage, the SRAM enables and
idle power per cycle are therefore those of release 1.2.
The engine's rate (one update a cycle) and the partition's rate per cycle are unchanged, so both grow by 11% in
updates per second at 1 GHz.

Release 1.4 added the engine tag as a metal-only ECO of release 1.3's routed engine, with the RTL as a patch in
``eco/``.
Release 1.5 takes the tag into ``rtl/`` and mends three faults at the edges of the resets (section Clocks, gating
and resets): the core's copy of the suppression enable across a ring reset alone, ``feed_tready`` and
``tob_tvalid`` between the fall of ``rst_n`` and the next edge, and the ring reset in the node's decode.
Both levels are laid out again from ``rtl/`` on release 1.3's outlines.
Release 1.4's change file, stage include, patches and configurations stay in ``eco/`` and run at commit 94a64a9.
