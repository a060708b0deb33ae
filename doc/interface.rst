Glaucous-OBE interface
======================

Glaucous-OBE keeps the price-level books of 512 option series and reports every change of top of book.
This guide gives what you see at the ports of ``obe_engine`` and of the book partition ``obe_partition``, the word
formats on each link, the register ring and its register map, what each reset does, and the outcome wherever two
requests can meet on one resource.
This guide describes release 1.4, whose engine tags every top-of-book beat with its number.
``rtl/`` holds release 1.3's design, and release 1.4 is that design with the patches in ``eco/`` applied
(``make eco-sources`` writes the patched copy to ``build/eco/src``); the hand-off netlist of the engine is the ECO'd
one.
Bit 0 is the least significant bit of every field.
All core-side ports are sampled and driven on the rising edge of ``clk`` and all ring ports on the rising edge of
``ring_clk``.

Engine ports
------------

================================ ====== ======== ==========================================================
Port                             Dir    Clock    Function
================================ ====== ======== ==========================================================
``clk``                          in              core clock, 1.111 ns
``ring_clk``                     in              register ring clock, 10 ns, asynchronous to ``clk``
``rst_n``                        in     async    core reset, active low
``ring_rst_n``                   in     async    ring reset, active low
``feed_tdata[127:0]``            in     clk      update beat
``feed_tvalid``                  in     clk      update beat valid
``feed_tready``                  out    clk      engine accepts the beat in this cycle
``tob_tdata[127:0]``             out    clk      top-of-book beat
``tob_tvalid``                   out    clk      top-of-book beat valid
``tob_tready``                   in     clk      receiver accepts the beat in this cycle
``ring_in_engine_number[3:0]``   in     ring_clk engine number on the chain, tied by the chip
``ring_in_valid``                in     ring_clk ring frame valid
``ring_in_data[51:0]``           in     ring_clk ring frame
``ring_out_valid``               out    ring_clk ring frame valid
``ring_out_data[51:0]``          out    ring_clk ring frame
``scan_en``                      in              scan shift enable
``test_mode``                    in              test mode, held at 1 in every test mode
``scan_in[13:0]``                in              scan chain inputs
``scan_out[13:0]``               out             scan chain outputs
================================ ====== ======== ==========================================================

Both streams follow AXI4-Stream: a beat is transferred on a rising edge of ``clk`` at which ``tvalid`` and
``tready`` are both high.
``feed_tready`` and ``tob_tvalid`` are driven from registers, each gated by the synchronised reset, so that they
also fall with an assertion of ``rst_n`` (section Resets).
Outside a reset the engine never withdraws ``tob_tvalid`` or changes ``tob_tdata`` while a beat waits for
``tob_tready``.

Scan chains are assigned as follows.

============== ============================================= ======= ==========
Chain          Registers                                     Flops   Output
============== ============================================= ======= ==========
3p             ``u_partition_p`` on ``clk`` (p = 0 to 3)     4,500   true
3p+1           ``u_partition_p`` on ``clk``                  4,499   inverted
3p+2           ``u_partition_p`` on ``ring_clk``             92      true
12             top on ``clk``                                5,312   true
13             top on ``ring_clk``                           121     inverted
============== ============================================= ======= ==========

An inverted chain delivers the complement of what was shifted in.

Update beat
-----------

============= ========= ===========================================================
Bits          Field     Meaning
============= ========= ===========================================================
[1:0]         opcode    0 add, 1 modify, 2 delete, 3 reserved
[2]           side      0 bid, 1 ask
[11:3]        series    series index, 0 to 511
[43:12]       price     unsigned price in ticks
[75:44]       quantity  aggregate quantity of the level
[91:76]       orders    order count of the level
[123:92]      sequence  sequence number, returned with every result of this update
[127:124]     unused    ignored
============= ========= ===========================================================

Series bits [8:7] give the number p of the partition that owns the series (``u_partition_p``, ring node p), and
bits [6:0] are the local series inside it.
On the bid side the best level is the highest price, and on the ask side the lowest.
Prices compare as unsigned numbers.

An add creates a level at its price, a modify replaces the quantity and order count of an existing level, and a
delete removes an existing level.
A delete ignores its quantity and order count fields.
An update fails, changes nothing in the book and increments one error counter of its partition when:

========================= ==========================================================================
Error class               Condition
========================= ==========================================================================
absent level              a modify or delete names a price that has no level on that side
duplicate level           an add names a price that already has a level on that side
no free node              an add finds no free node (see `Free nodes across series`_)
reserved opcode           the opcode is 3
zero quantity             an add or a modify carries quantity 0
========================= ==========================================================================

When several classes apply, the first row of the table that applies is counted, except that reserved opcode and
zero quantity are decided before the book is read and take precedence.

Top-of-book beat
----------------

============= ========= ===========================================================
Bits          Field     Meaning
============= ========= ===========================================================
[31:0]        price     price of the new best level, 0 when empty
[63:32]       quantity  aggregate quantity of the new best level, 0 when empty
[95:64]       sequence  sequence number of the update that caused the change
[104:96]      series    series index
[105]         side      0 bid, 1 ask
[106]         empty     1 when the side has no level
[110:107]     engine    the engine's number, ``ring_in_engine_number``
[127:111]     unused    driven 0
============= ========= ===========================================================

The engine field lets the chip merge the streams of several engines onto one receiver.
It holds the number that the engine takes from ``ring_in_engine_number`` at every ``ring_clk`` edge and then at every
edge of its core clock, a reset included.
The first beat after a core reset alone, and every beat across a ring reset alone, carry the tied number.
The number must be static while the core clock runs: change it only while both ``rst_n`` and ``ring_rst_n`` are low
(section Register ring).
``ring_clk`` must run whenever ``clk`` runs, because the field is taken on it.
Release 1.3 drives bits [110:107] as 0.

Results and suppression
-----------------------

A partition produces a result for an update that touched the best level of its side:

* a modify of the best level,
* a delete of the best level (the result carries the next level, or empty),
* an add that becomes the new best level, including an add to an empty side.

No other update produces a result, and a failed update never does.
The top keeps the current best of both sides of every series.
With suppression enabled (the default), a result whose price, quantity and empty flag equal the stored best of its
side produces no beat.
With suppression disabled, every result produces a beat.
Beats of one series leave in the order of their updates on the feed.
Beats of different series may leave in any order.

The latency from the feed handshake edge of an update to the best level to the rising edge at which ``tob_tvalid``
goes high is at most 14 cycles when the engine was idle and gated, and ``tob_tready`` was high.

Partition ports
---------------

All partition ports sit on the edge that faces the spine.
Every link signal is driven from a register and captured in a register on the other side.

========================= ====== ======== ==========================================================
Port                      Dir    Clock    Function
========================= ====== ======== ==========================================================
``clk``, ``ring_clk``     in              clocks
``rst_n``, ``ring_rst_n`` in     async    resets
``part_id[1:0]``          in     static   partition number, tied at the top
``disp_wake``             in     clk      the top holds a beat for this partition, which follows at the earliest in the next cycle (section Credit links)
``disp_valid``            in     clk      dispatch beat valid
``disp_data[121:0]``      in     clk      dispatch beat
``disp_credit``           out    clk      one intake entry freed, one cycle pulse
``res_wake``              out    clk      a result is pending or being sent
``res_valid``             out    clk      result beat valid
``res_data[104:0]``       out    clk      result beat
``res_credit``            in     clk      one merge queue entry freed, one cycle pulse
``ring_in_valid``         in     ring_clk ring frame valid
``ring_in_data[47:0]``    in     ring_clk ring frame
``ring_out_valid``        out    ring_clk ring frame valid
``ring_out_data[47:0]``   out    ring_clk ring frame
``scan_en``               in              scan shift enable
``test_mode``             in              test mode
``scan_in[2:0]``          in              scan chain inputs
``scan_out[2:0]``         out             scan chain outputs
========================= ====== ======== ==========================================================

Dispatch beat
~~~~~~~~~~~~~

``disp_data`` is the update beat without the two series bits that select the partition:
``disp_data[9:0]`` = ``feed_tdata[9:0]`` (opcode, side and local series) and
``disp_data[121:10]`` = ``feed_tdata[123:12]`` (price, quantity, orders and sequence).

Result beat
~~~~~~~~~~~

============= ========= ===========================================================
Bits          Field     Meaning
============= ========= ===========================================================
[6:0]         series    local series
[7]           side      0 bid, 1 ask
[8]           empty     1 when the side has no level
[40:9]        price     price of the new best level, 0 when empty
[72:41]       quantity  quantity of the new best level, 0 when empty
[104:73]      sequence  sequence number of the update
============= ========= ===========================================================

Credit links
~~~~~~~~~~~~

Each link is a credit link.
The sender holds a credit counter that is 0 after its reset, sends a beat only while the counter is above 0, and
decrements it for every beat sent.
The receiver pulses its credit signal once for every entry of its queue that is free and not yet credited, at most
once a cycle, and only after its own reset and initialisation have ended.
The dispatch link has 8 credits (the partition's intake queue) and the result link has 8 (the top's merge queue for
that partition).
Because credits are granted only by a receiver that is out of reset, no beat is ever sent into logic in reset.
The sender raises its wake signal in every cycle in which it holds a beat for the link, and sends the beat only
after the wake has been high for at least one cycle, so the receiver's root clock gate is open when the beat
arrives.
Each end keeps its root gate open while it has credits still to return, including the initial ones, so no credit
pulse is lost or stretched by a stopped clock.
``rst_n`` resets both ends of every link, but each end leaves reset through its own synchroniser and ends its
initialisation at its own time.
A credit pulse that reaches a sender still in reset is discarded.
This is safe because the receiver grants credits only after its own initialisation (256 cycles at the top, about
260 in a partition), which is far longer than the skew between the two levels' reset synchronisers (one cycle at
most), and the sender's counter starts from 0 after its own reset.
Neither end is ever reset alone, because a lone reset of one end would leave the other's credits wrong.

Register ring
-------------

The ring is a daisy chain on ``ring_clk`` that runs through every engine of the chip.
Inside an engine it passes the top's own node, then ``u_partition_2``, ``u_partition_0``, ``u_partition_1``,
``u_partition_3`` and back to the top, which drives ``ring_out_valid`` and ``ring_out_data``.
Each node registers the frame, so a frame takes one ``ring_clk`` cycle a node and exactly 5 cycles from ``ring_in``
to ``ring_out`` of an engine, whether the engine answers it or not.
On a chain of N engines a frame takes 5N cycles from the first engine's ``ring_in`` to the last one's ``ring_out``.
You may send a frame in every cycle, and frames leave every engine in the order and the cycle spacing in which they
entered it.

Each engine takes its number on the chain from ``ring_in_engine_number``, which the chip ties to a constant from 0
to 15.
Give every engine of a chain a number of its own.
The number is compared with each frame in every ring cycle and is not held in a register.
Change it only while both ``ring_rst_n`` and ``rst_n`` are low: a change while the ring runs can make one request
be answered by two engines or by none, and a change while the core runs can change the engine field of a waiting
top-of-book beat.
A number that two engines share, or that no engine has, shows as requests for it that come back unanswered, since
the first engine with the number answers and every later one passes the response.

Frame format
~~~~~~~~~~~~

============= =========== ===========================================================
Bits          Field       Meaning
============= =========== ===========================================================
[31:0]        data        write data, read data or echoed write data
[39:32]       register    register address
[42:40]       node        0 to 3 for ``u_partition_0`` to ``u_partition_3``, 4 for the top
[43]          write       1 write, 0 read
[44]          error       set by the node in a response that failed
[45]          response    0 request, 1 response
[47:46]       unused      0 in a request, passed unchanged
[51:48]       engine      engine number of the request, passed unchanged
============= =========== ===========================================================

Release 1.0 had 48-bit ring ports and no engine field; bits [47:0] keep their meaning.

A request is answered by the engine whose ``ring_in_engine_number`` equals its engine field, and there by the node
that its node field names.
That node turns the frame into a response in the same slot of the chain: ``response`` is set, ``data`` holds the read
value (or the written value for a write), and ``error`` is set when the access failed.
The engine and node fields of the response are those of the request.
Every other engine passes the request unchanged, and every engine passes every response unchanged, so a request is
answered exactly once.
Inside an engine, a request for another engine travels through the nodes with ``response`` set, so that no node
answers it, and the top clears ``response`` again as the frame leaves; at the partitions' ring ports such a frame
therefore shows ``response`` set.
A request for node 5 to 7, or for an engine number that no engine of the chain has, leaves the chain unanswered,
with ``response`` still 0 and every other bit as sent.
An access to an unused register address, and a write to a read-only register, give a response with ``error`` set
and data 0.
Every response with ``error`` set carries data 0.

A chain of 16 engines is shown in *Glaucous-OBE integration notes*, section Register ring.

Registers of a partition
~~~~~~~~~~~~~~~~~~~~~~~~

======= ===================== ====== ========= ===============================================================
Address Register              Access Reset     Meaning
======= ===================== ====== ========= ===============================================================
0x00    identity              R      see text  ``32'h0B10_0000`` + 256 x contexts + ``part_id``
0x01    scratch               RW     0         ring-side storage for software
0x02    counter clear         W      \-        any write clears every core counter of the node; reads give 0 without error, also while the core is in reset
0x03    snapshot              W      \-        any write requests a fresh snapshot of the counters; reads give 0 without error, also while the core is in reset
0x10    updates               R      \-        updates taken from the dispatch link
0x11    results               R      \-        results sent on the result link
0x12    absent level          R      \-        failed updates of that class
0x13    duplicate level       R      \-        failed updates of that class
0x14    no free node          R      \-        failed updates of that class
0x15    reserved opcode       R      \-        failed updates of that class
0x16    zero quantity         R      \-        failed updates of that class
0x17    free nodes            R      \-        nodes in the free list, 0 to 1024
0x18    context-full stalls   R      \-        cycles in which the intake queue head waited for a free context
0x19    header accesses       R      \-        cycles in which the header SRAM was enabled
0x1A    bank accesses         R      \-        sum over the four banks of cycles in which the bank was enabled
======= ===================== ====== ========= ===============================================================

In the identity register, contexts is the partition's number of walk contexts (``WALK_CONTEXTS``).

Registers of the top
~~~~~~~~~~~~~~~~~~~~

======= ===================== ====== ========= ===============================================================
Address Register              Access Reset     Meaning
======= ===================== ====== ========= ===============================================================
0x00    identity              R      see text  ``32'h0B20_0000``
0x01    scratch               RW     0         ring-side storage for software
0x02    counter clear         W      \-        as in a partition
0x03    snapshot              W      \-        as in a partition
0x04    suppression enable    RW     1         bit 0: suppress results that leave the stored best unchanged; bits [31:1] read 0
0x10    updates               R      \-        updates sent to the partitions
0x11    results               R      \-        partition results merged
0x12    messages sent         R      \-        top-of-book beats sent
0x13    messages suppressed   R      \-        results that produced no beat
======= ===================== ====== ========= ===============================================================

Counters are 32 bits wide, count up from 0 and wrap.
Free nodes is a level, not a count, so a counter clear leaves it alone.
A counter clear and a snapshot act in the core domain some ``ring_clk`` cycles after the write's response leaves
the node; the order of a clear and of updates in flight at that time is free.
A snapshot written 30 or more ``ring_clk`` cycles after a counter clear of the node copies the cleared counters; one
written sooner may be taken before the clear.

Counter reads
~~~~~~~~~~~~~

Counter values cross from the core to the ring only on request.
A write to the snapshot register sends one request to the core, which copies every counter at once into a held
snapshot and acknowledges.
From the write until the acknowledge has arrived, a read of any counter gives a response with ``error`` set, so a
read sent in the ring cycle right after the snapshot write always does.
After it, reads give that snapshot until the next write to the snapshot register.
The node makes no request of its own, so an idle engine's clocks stay gated.
A snapshot request that is open when the core enters reset is cancelled, and a new write to the snapshot register
is needed once the core is back.
To read counters, write the snapshot register, then read the counters until a response without ``error`` arrives.
Fewer than 30 ``ring_clk`` cycles separate the snapshot write from valid reads when the core is out of reset.

A read of a counter also gives ``error`` while the node's core is in reset, while the ring has not yet received a
snapshot since the last reset of either domain, and from a snapshot write made while the core was in reset until a
later snapshot arrives.
A write to the snapshot or counter clear register while the core is in reset gives a response with ``error`` set and
has no effect.
Identity, scratch and suppression enable are held on the ring side and are always answered.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

The node keeps its configuration (suppression enable at the top) on the ring side and sends the whole of it to the
core after each write, after the ring leaves reset, and after the core leaves reset.
The core keeps using its previous copy until the new one arrives; after a core reset that copy is the register's
reset value.
The core uses the new copy within 30 ``ring_clk`` cycles of the write or of either release.

Resets
------

Both resets are asserted asynchronously and released through a two-flop synchroniser of their own domain.
Every root clock gate, and the feed stage's gate, is enabled while the synchronised reset is active and for one
more cycle past its release, so every synchronous reset sees clock edges.
Registers behind leaf gates have no reset and keep their contents.
That extra cycle holds only the gate enables, not the registers' resets.
While ``test_mode`` is 1 the synchronised resets are held inactive, so scan shift and capture are not disturbed by
the reset pins.

``rst_n`` alone resets the core of every level: books, queues, contexts, credits, counters and the core copy of
the configuration.
The ring keeps running and its registers keep their values.
After the release each partition clears its 256 headers and threads its 1,024 nodes onto the free list, which takes
about 260 cycles, and only then grants its 8 dispatch credits.
The top clears its 512 stored rows, which takes 256 cycles, and only then raises ``feed_tready`` and grants result
credits.
Until then ``feed_tready`` is low, so no beat is accepted while the logic behind the port is in reset.
``feed_tready`` and ``tob_tvalid`` fall with the synchronised reset, which asserts without a clock edge, at most
1 ns after ``rst_n`` falls (the reset ports' maximum delay).
A transfer can still be made at a ``clk`` edge that comes less than that delay and the receiver's setup time after
the fall of ``rst_n``.
A feed beat transferred there can be lost, and a top-of-book beat transferred there leaves whole.
The first feed beat may arrive in the first cycle in which ``feed_tready`` is high.

``ring_rst_n`` alone resets every ring node and its configuration to the reset values above, ignores
``ring_in_valid`` until its synchroniser releases, and drops any frame in flight.
On a chain, a ring reset of one engine drops the frames inside that engine and every frame that reaches it while
its reset is active, whichever engine the frame is for.
The nodes clear their valid registers at the first ``ring_clk`` edge after ``ring_rst_n`` falls, so the frame that
stands on ``ring_out`` when ``ring_rst_n`` falls still reaches the next engine, unchanged.
When ``ring_rst_n`` falls less than 1 ns before an edge (the reset ports' maximum delay), the frames taken at that
edge can leave too, each passed unchanged or answered whole by its node as without the reset.
A write answered there can be lost to the reset.
No frame leaves a resetting engine with a response mixed from its request, because the node's frame registers
select by the frame alone and only its valid register takes the reset.
``ring_out_valid`` of that engine then stays low until the frames sent after the release arrive.
The other engines of the chain are not disturbed: they answer and pass frames as before, and a frame that has
already passed the reset engine reaches the end of the chain.
A ring reset alone never clears or snapshots the core's counters.
Whether a counter clear whose request is still crossing to the core when ``ring_rst_n`` falls takes effect is free,
and a snapshot acknowledge for a request made before the reset is discarded, so counter reads give ``error`` until a
snapshot is written after the release.
When ``ring_rst_n`` rises at least a setup time before a ``ring_clk`` edge, a request sampled at the third rising
edge from that one, the first edge after the synchroniser releases, is answered if it is for this engine and passed
unchanged if it is for another; when it rises later, the first request taken is one edge later.

Outcomes where requests meet
----------------------------

One series
~~~~~~~~~~

Updates of one series, on either side, take effect in their feed order and their beats leave in that order.
A partition starts the walk of an update only when no older update of the same series is still in its pipeline.

One node
~~~~~~~~

A node belongs to exactly one list at any time: the list of one side of one series, or the free list.
When a delete frees a node and an add of another series is given that node, the add's writes follow the delete's
writes to that bank, so the node holds the add's level.
A read of a node returns the youngest write to it, whether still queued or written.

One header row
~~~~~~~~~~~~~~

A header row is read and written only by the update of its series that is in the pipeline, so two updates never
meet on one header row.
The single header port serves a write before a read in the same cycle.

One bank
~~~~~~~~

Each bank serves one access a cycle.
A read goes ahead of the bank's queued writes, except while a waiting commit needs room in that bank.
Queued writes drain in their order, and every read returns the youngest write to its node.

Free nodes across series
~~~~~~~~~~~~~~~~~~~~~~~~

The free list is shared by the 256 sides of a partition.
Updates of different series complete out of arrival order, so when the free list is empty or nearly so, whether an
add finds a free node that a delete of another series, earlier on the feed, is about to return is free.
The add either succeeds or fails as no free node, and the book stays consistent in both cases.

Top-of-book row
~~~~~~~~~~~~~~~

Each row holds both sides of one series.
Results of one series arrive from one partition in order, and the merge serves each top-of-book SRAM at most every
other cycle, so every result reads a row that holds every earlier write.
The merge keeps one round-robin pointer for each top-of-book SRAM, which moves only when that SRAM is granted, so no
partition's queue waits for more than four grants of its SRAM.

Requests for different engines
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Frames for different engines never wait for each other and never change order, because every engine registers each
frame in the same slot whether it answers it or not.
Two requests for the same engine and node are answered in the order they were sent.
A request for one engine can follow a response of another in the next ring cycle, and both pass unchanged through
every engine that they do not address.
While a ring reset of one engine is active, frames for every engine that reach it are lost; a frame sent so that it
reaches that engine after the release is served normally.

Ring access during a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

See `Counter reads`_: counter reads and counter commands give ``error``, and ring-side registers are answered.
