Design review
=============

The plan of Glaucous-OBE was reviewed before design work by reviewers who had only the requirements and the plan.
Each fault that they could show with a failing case is listed below with its severity, the fix that the
specification now states, and the bench run, model or sign-off step that covers it.
A second set of cases (S1 to S3) came from a later reading of the plan and the requirements.
A review of the routed design against the requirements (F1 to F5) changed the node store's bank order, and that
change was reviewed again, with the requirements and the revised plan only (B1 to B6).
Release 1.1 adds an engine number to the register ring; its revised plan was reviewed with the requirements only
(G1 to G7), and a review of release 1.0's hand-off gave H1 to H5.
A review of release 1.1 gave I1 to I3, and the plan revised for release 1.2's area recovery was reviewed with the
requirements only (J1 to J10).
A review of release 1.2 gave K1 to K5, and the plan revised for the 1 GHz grade was reviewed with the requirements
only (K6 to K11).
A review of release 1.3 gave L1 to L8, and the plan revised for release 1.4's engine tag was reviewed with the
requirements only (M1 to M5).
Bench runs are named by their ``+test`` plusarg.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - The engine is idle and one modify three hops deep goes to partition 0. The top's root gate closes after the
       dispatch, so the credit that the partition returns two cycles later reaches a stopped clock and is lost.
       Eight such updates leave no credit, and ``feed_tready`` stays low for good. The initial credits are lost the
       same way when the top finishes its clear before the partitions.
     - The top's gate enable includes every dispatch credit counter below its maximum, and the top's own
       initialisation.
     - ``latency``: nine isolated non-best updates to one partition, each followed by idle, then one more that must
       be accepted. ``core_reset``: a feed beat in the first cycle after initialisation.
   * - R2
     - high
     - ``rst_n`` falls while partitions 2 and 3 are gated. Their synchronous resets see no edge, so books, ``busy``
       and credits survive the reset, and the first beat for partition 2 blocks the feed. A four-state run shows X
       on the gated clock after power-up.
     - ``reset_active`` (the synchronised reset, held one cycle past its release) is ORed into every gate enable,
       and the initialisation flag resets to 1.
     - ``core_reset``: ``rst_n`` alone while two partitions are idle, then traffic to them. The four-state reset
       simulation.
   * - R3
     - high
     - One beat, then ``feed_tvalid`` low. The leaf gate of ``feed_rx`` gives no edge, so the beat stays valid and
       is dispatched again until the credits run out, and the top never gates.
     - The leaf gate's enable is ``feed_tvalid`` or a held beat.
     - ``latency``: one isolated beat, then idle, and exactly one update enters the book. ``idle`` shows the gates
       closed.
   * - R4
     - high
     - The prefetch buffer holds A and F and the head is H. A refill read of H is in flight when a delete pushes B
       (B.next = H, head = B). The read returns J. Setting head = J leaks B, and keeping head = B hands H out twice.
       Forwarding cannot see it, because the conflict is on the head register.
     - ``free_list`` alone owns the head. A freed node goes into the prefetch buffer while there is room, otherwise
       the push waits for the refill read and links to the head that it returned.
     - The pipeline model with this interleaving. ``races``: the directed free-list race. ``errors`` and ``races``:
       free-node count against the model, and a full fill, drain and refill of one partition.
   * - R5
     - medium
     - A delete of the best of a two-level side on an idle engine. The next node must be read for the result, and
       with a three-cycle hop ``tob_tvalid`` rises at E14, with no margin.
     - The next read is issued from the forwarded best row at E7, giving 13 edges.
     - ``latency``: ``FIGURE best_update_latency_cycles``, the worst of modify, delete and new best at the best
       level.
   * - R6
     - high
     - Every update reads the single-port header and every add and delete writes it. With equal thirds that is
       1.67 accesses an update, a ceiling of 600 updates per 1,000 cycles, so 20 contexts cannot reach their 625.
     - The plan gives three bounds (contexts, header port, banks) for a stated mix of half modifies, a quarter adds
       and a quarter deletes. More than 16 contexts need a relief of the header port, planned and reviewed first.
     - ``partition_rate``: the rate with that mix, and the header and bank utilisation beside it.
   * - R7
     - high
     - ``tob_tready`` is low and ``tob_tx`` (two entries) holds one beat. The merge issues reads in two cycles in a
       row, both rows are written, and the second beat finds the buffer full and is lost. Later equal results are
       suppressed, so the trigger block keeps a stale best.
     - The merge reserves a ``tob_tx`` entry when it issues the TOB read, and ``tob_tx`` has four entries.
     - ``backpressure``: ``tob_tready`` random and held low for long spans, every change checked against the
       model.
   * - R8
     - medium
     - The suppression enable is written 0 twice, so the toggle is back at 0. ``rst_n`` alone resets the core copy
       to 1 and the last-seen toggle to 0. The ring says suppression is off while the core suppresses. A counter
       read after the error flag clears returns the old snapshot.
     - A ring node sends its whole configuration again when its core leaves reset, and answers counter reads with
       the error flag until a fresh snapshot arrives.
     - ``core_reset``: ``rst_n`` alone after configuration writes, then ring reads and traffic that depends on the
       configuration.
   * - R9
     - medium
     - Best bid 100 x 5 at node N, then an add of bid 100 x 3. The walk hits N and inserts a second node at 100,
       and a later delete at 100 reports a level that the feed has deleted. Separately, near an empty free list an
       add can fail or succeed depending on whether a delete of another series, earlier on the feed but completing
       later, has returned its node.
     - An add at a price that has a level fails as a duplicate. The interface specification states that an add's
       outcome near an empty free list follows completion order across series, and the bench accepts either
       outcome there.
     - ``errors``: every failure class, and free-list exhaustion with interleaved deletes.
   * - R10
     - medium
     - About 6,800 flops per partition at 0.36 um2 plus 17,000 other cells take about 3,850 um2, not 3,000, and the
       first outline would be 59% full before the tree and hold buffers.
     - The first outline is 112 x 168 um (622 rows), the engine about 260 x 346 um, both recomputed from the trial
       synthesis. The size ceiling stays at twice each estimate, and the count against the estimate is tracked by
       the sizing step.
     - Trial synthesis counts and the outline derivation in the plan, section Floorplan.
   * - R11
     - medium
     - ``wake_q`` on a short free-running branch sits about 150 ps before the partition's mean arrival, and sign-off
       holds port registers to 5% of the period around the mean, so ``clocks`` fails. ``feed_rx`` on its leaf gate
       risks the same.
     - Every register on a port path is clocked at its level's mean arrival. The root gate enable still has about
       800 ps from a register at the mean.
     - ``signoff run --only clocks`` at both levels after the clock tree.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - Series 5 has a best bid at 100 with quantity 20. The level empties, and the feed decoder sends a delete for
       price 100 with quantity 0 and order count 0. If zero quantity failed every opcode, the level would stay in
       the book, its node would never be freed, and the engine would keep reporting a bid that no longer exists.
     - Zero quantity fails an add or a modify only. A delete ignores its quantity and order count fields.
     - ``errors``: a delete with quantity 0 and order count 0 removes the level and reports the next best.
   * - S2
     - medium
     - Queues 0 and 2 have even series at their heads (TOB SRAM 0), queue 3 odd series (SRAM 1), and queue 1 is
       empty. With one round-robin pointer that skips a queue whose SRAM is busy, queue 0 and queue 3 alternate and
       queue 2 is never served while the burst lasts.
     - The merge keeps one round-robin pointer for each TOB SRAM, moved only by a grant to that SRAM.
     - ``latency``: the merge fairness case, which bounds the wait of partition 2's results.
   * - S3
     - medium
     - Nothing said when counter snapshots are taken. A snapshot taken on a read answers with the old value, and a
       continuous refresh keeps a request crossing into the core, which holds the root gates open and defeats the
       idle power target.
     - A snapshot is taken only on a write to the snapshot register. Until it arrives, counter reads return the
       error flag, and afterwards they return that snapshot. Nodes make no periodic requests.
     - ``ring``: snapshot semantics. ``idle``: gates closed with the ring idle.

Review of the routed design
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F1
     - high
     - A bank served a read only in a cycle with an empty write queue, so a read could never meet a queued write to
       its node, which the pipeline model confirmed. The comparators, priority select and muxes of the forwarding
       stage served no input, and every walk read waited behind the writes of the last commit to its bank, against
       the requirements' race between unlinking, allocation and best-pointer moves.
     - Reads go ahead of queued writes. A queue drains in a cycle without a read of its bank, and a registered flag
       holds reads off a bank in which the waiting commit lacks room. Forwarding compares every read with the queue
       as it stands at capture.
     - The pipeline model's plan run, and its variant without forwarding, which fails. ``races``: the four
       forwarding cases at the ports. ``make bench-forward``: forwarded and multi-match captures per case.
   * - F2
     - medium
     - The command refused the engine's power and IR, so the engine's drop rested on the project's own check with
       one feed point on each strap under a bump.
     - The corrected limits name only the top-of-book SRAMs. The command's power and IR run on the engine with the
       bump feed points of its configuration, and the drops of both levels are added at 1.25 times the full-load
       power against 3% per rail.
     - The closing ``make signoff``, with ``make ir-engine`` beside it.
   * - F3
     - medium
     - The engine's mutant draw caught 25 of 30, one short. The survivors were a forwarding select, three terms
       that hold a root gate open and a partition's extra reset cycle.
     - After F1, a port test for each survivor that a port can show: case d of the forwarding cases puts two
       writes to one node in a queue, so that an older or ORed row gives a wrong top of book, and case e fills a
       queue with three writes to one node, so that the select between the two youngest entries is seen at the
       ports. The other four survivors only keep a root gate open or drop a cycle of reset hold, which no port
       shows, and the design was not changed for them.
     - The closing ``make signoff``'s mutant draw, and ``make bench-forward-negative``.
   * - F4
     - low
     - The README called 48,000 and 32,000 cells the planned sizes. Those are the locked limits' sizes, which the
       sign-off's size check allows 1.5 times over; the requirements estimate 24,000 and 16,000.
     - The README gives the requirements' estimate, the measured size with its run, and the cause of the
       difference from the plan's section Sizing.
     - The README's table of targets.
   * - F5
     - low
     - A run record quoted a sign-off line that named a folder outside the repository.
     - The record says in its own words that the clean checkout had no locked limits beside it.
     - The make-signoff record of run 20.

Review of the bank order
------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - B1
     - medium
     - The forwarding mux carries 100 bits of a 108-bit row. If a new best's write of node 9 (owner 5) is still
       queued when the next new best reads node 9, the owner tag would come from the bank (owner 3) and be written
       back.
     - No change to the RTL: every writer sets the owner tag from its own update and no read uses it, and the upper
       20 bits of the word are always written as zero. The plan now says so.
     - ``races`` (cases c and d rewrite a forwarded row) and every run's top-of-book checks.
   * - B2
     - medium
     - "Stops holding its series when its commit is queued" could be read as when the commit stage takes it, so
       the series' next update would read a header that the waiting commit has not yet written.
     - The plan states that a context releases its series in the cycle its commit completes, when its node writes
       enter the queues and its header write has been issued, as the RTL does.
     - The pipeline model's per-series rule (its variant without it fails). ``races``.
   * - B3
     - low
     - The drain flag, decided from the queue counts before the edge, stays set a cycle after the queue has room,
       so a read waits a cycle longer than it needs to.
     - The flag is decided from the queue counts after the edge, and the plan bounds a read's wait by the writes
       that the commit lacks room for.
     - ``partition_rate``: 573 updates per 1,000 cycles with the flag from the counts after the edge.
   * - B4
     - low
     - The plan did not say whether the write drained in a read's capture cycle is compared. A queue that drops
       the entry it drains from the compare would hand the read a stale row.
     - The plan states that the entry drained in the capture cycle is still compared, because the queue counts it
       until the edge.
     - ``make bench-forward``: no captured row differs from the youngest write, in every run.
   * - B5
     - low
     - A reset in mid-traffic with writes queued and the flag set: if the queue kept its count, a stale write would
       drain after the free list was threaded.
     - The plan states that a reset clears the queue counts and the flags, and that the threading writes the banks
       directly while no read and no queued write exist.
     - ``core_reset``: ``rst_n`` in mid-traffic. ``make reset-xcheck``.
   * - B6
     - low
     - The throughput table gave its bounds at 16 contexts, while the design has 12.
     - The table gives the bounds at 12 contexts (0.60, 0.67, 0.73), with the contexts bound binding.
     - ``partition_rate``.

The same review worked these cases through and found them sound: a write queued before, with or after a read of its
node in adjacent cycles; a full queue with a waiting commit while other contexts keep reading the bank, which cannot
starve or deadlock; a refill read of a head that a delete has just pushed; and the latency table, unchanged at 13 and
10 edges.

Review of the engine number
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - medium
     - Engine 5's ``ring_rst_n`` falls at 3 ns while a frame drives its ``ring_out``. The nodes reset synchronously,
       so the frame is still on ``ring_out`` at the next edge and engine 6 takes it, where the interface said that
       every frame inside the engine is dropped.
     - The interface (Resets) says that the frame on ``ring_out`` when ``ring_rst_n`` falls, and the one behind it
       when the fall is within a setup time of an edge, leave unchanged, and that no frame leaves changed.
     - ``obe_chain_tb`` (``+test=chain``): a ring reset of the middle engine in mid-traffic
   * - G2
     - medium
     - The interface said that the synchronised reset is held one cycle past its release, which read as the nodes
       taking their first request at the fourth edge, not the third, and it gave no setup window.
     - The interface says that the extra cycle holds only the gate enables, and gives the third edge when
       ``ring_rst_n`` rises a setup time before the first, the fourth otherwise.
     - ``ring_reset`` and ``obe_chain_tb``: a request in the first ring cycle after the release
   * - G3
     - medium
     - The 25 side registers join chain 13, so a test program built for 96 flops sees its pattern 25 shifts late,
       and the chain's polarity flips.
     - The plan (Scan) and the interface give chain 13 as 121 flops, inverted; ``make scan-shift`` traces and
       shifts it.
     - ``make scan-shift`` on the ECO's netlist (runs 37, 42)
   * - G4
     - medium
     - A counter clear or snapshot still crossing to the core when the engine's ``ring_rst_n`` falls has no stated
       outcome, and the snapshot rule reads two ways.
     - The interface says that a ring reset alone never clears or snapshots the counters, that a clear caught by it
       may or may not act, and that an acknowledge for a request made before the reset is discarded.
     - ``ring_reset``: counter reads give ``error`` after a ring reset until a new snapshot
   * - G5
     - low
     - The plan said that a frame is judged on either value when the engine number changes while the ring runs.
       One compare feeds two registers, so near an edge a write can be done by two engines or by none.
     - The claim is gone: the number may change only while ``ring_rst_n`` is low (interface, Register ring).
     - No test: a rule for the chip, stated in the interface and the integration notes
   * - G6
     - low
     - Two engines tied to one number: requests for the missing number come back unanswered, and no register shows
       an engine's number.
     - No RTL change: the identity register sits in ``ring_node``, which the partition shares and whose RTL stays
       release 1.0's. The interface and the integration notes say that a shared or missing number shows as
       unanswered requests, which a chip test finds by writing and reading back each engine's scratch register.
     - ``obe_chain_tb``: requests for missing engine numbers come back unanswered
   * - G7
     - low
     - A request for another engine reaches the partitions' ring ports with ``response`` set, which the interface
       did not say.
     - The interface (Register ring) says so.
     - ``ring``: frames for other engines leave unchanged

The same review worked these cases through and found them sound: requests for the first and the last of 16 engines
among responses in flight, a request for node 5 of an engine, back-to-back frames for different engines, the side
registers without a reset, the top's and partitions' ring synchronisers releasing an edge apart, the new ports'
timing, snapshot and clear writes for another engine, and the south edge's pins (144 pins in a 34 um span with
about 944, 708 and 531 tracks on M3, M5 and M7).

Review of release 1.0's hand-off
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - H1
     - medium
     - ``make handoff`` copied the constraints as they are: each sources the sign-off installation's helper, reads
       environment switches and computes its budgets in Tcl procedures, so a chip team's timing tool cannot read
       them.
     - ``make handoff`` writes an SDC of standard commands for each level and mode, with every budget resolved to
       the sign-off's numbers, and ``make handoff-check`` times the final netlist and parasitics with each in a
       fresh session against the sign-off's worst slack; a planted SDC that sources a file fails it.
     - runs 41, 43
   * - H2
     - low
     - The README and the release notes named a tag ``v1.0`` that the repository does not hold.
     - Each release is named by its commits, the figures' and the release's, in the README and in
       ``runs/README.rst``.
     - README, section Releases
   * - H3
     - low
     - The engine lost 39.4 ps of setup slack between runs 20 and 30, with its cause not traced.
     - Traced to the stronger engine grid (M7 straps every 5.4 um, M8 and M9 bundles): it took 15% of M7 in global
       routing, and the repairs settled the ``tob_tready`` cone at slower cells and a hold buffer. The paths and
       the new worst path after the ECO are in the ECO record.
     - run 39 (rebuilds of both commits and of c9ecb79 with the old grid), run 42
   * - H4
     - low
     - ``tob_tx`` read ``store[read_pointer]`` from three entries with a two-bit pointer (SV-276 in every
       synthesis of the top).
     - The store is read through a select that gives entry 2 at pointer 3, with an assertion that neither pointer
       leaves 0 to 2; synthesis of release 1.1's top prints no SV-276. The released netlist's value at pointer 3 was
       none of entry 0, 1, 2 or zero (run 35), so the ECO adds the select in front of each data register.
     - runs 35, 36, 42; every bench run checks the assertion
   * - H5
     - low
     - The GDS header carries the time of writing, so a rebuild never matched the release manifest's checksums.
     - The GDS merge writes zeroed dates. The GDS, LEF, Liberty, netlist and SPEF are then reproducible byte for
       byte (they name the tool's build but no date). The resolved SDCs of H1 hold the same commands from one
       writing to the next, but the timer can list the SRAM derates in another order (runs 41 and 43).
     - run 40

Review of release 1.1
---------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - I1
     - medium
     - ``rtl/`` and ``tb/`` held release 1.0, and release 1.1's design existed only as patches applied inside the
       build folder: ``rtl/obe_engine.sv`` showed 48-bit ring ports where the hand-off netlist had 52, the top was
       judged through a second configuration, and the next change would have stacked a patch on a patch.
     - ``rtl/`` holds the engine number change and ``tb/`` the locked bench with the chain bench (commit 4e6066c).
       The ECO stage, its patches and the ``obe_engine_eco`` configuration left the head, and
       ``signoff/obe_engine.toml`` judges the head's top. The README says how to build releases 1.0 and 1.1 from
       their commits.
     - run 46 (CI at 40ca01e), run 55 (``make signoff`` signs off ``obe_engine`` built from ``rtl/``)
   * - I2
     - medium
     - Neither level had spare cells, so a logic fix after tapeout would need every mask again. Release 1.1's own
       ECO added 352 cells and changed the base layers.
     - Both levels carry groups of ten spare cells (two NAND2, two NOR2, an inverter, a buffer, an AOI22, an AO22 and a
       scan flop on a tie cell of their own), 64 groups in the partition and 32 in the engine, about 1.4% of each
       level's logic, placed by bins of logic and counted apart. ``flow/eco_spare.tcl`` wires named spares from a
       change file and routes only the touched nets; ``make spare-eco-test`` runs a change kept in ``tests/cases/``
       on a copy of the routed partition, and the sign-off's ``frozen`` check with the base layers kept passes it,
       while ``make spare-eco-test-negative`` (a change that adds a cell) fails it.
     - runs 52 and 57 (the spare ECO test passes ``frozen``, its negative fails), run 55
   * - I3
     - low
     - The README was about 17,500 characters, with two releases, a 30-row table and a full list of weaknesses,
       where the requirements ask for a short README.
     - The README keeps the design, the picture, the current release's targets with their figures and runs, a few
       lines on what is closed and open, the test command and the tools. Release history and detail moved to
       *Glaucous-OBE release notes*.
     - the README of release 1.2

Review of the area recovery
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - J1
     - high
     - After the tree was built, each SRAM clock pin was hung on a copy of the nearest leaf buffer. With the leaf
       gates, that buffer is almost always behind a context's or a write queue's gate, so the bank would be clocked
       only in the cycles that open that gate: reads for every other context would return stale data, and queued
       writes would never drain.
     - The SRAM clock pins stay sinks of the tree, which the tree builder balances with the registers, and the
       clock tree stage of both levels fails when an SRAM clock pin is behind any gate but the root gate. A first
       layout with the old hook did hang the banks on gated leaves, and one restricted to leaves behind the root
       gate alone clocked the banks about 100 ps late from 97 to 134 um away (run 50).
     - run 50 (the check fails on a bank hung on a context's gate), run 55 (the clock tree stage's check, the command's ``equiv``, ``rtl`` and ``gatesim``)
   * - J2
     - medium
     - The mirrored copies keep their M4 pins on the engine's tracks only with a die of 4 modulo 8 rows. The revised
       plan applied the rule to the core (684 rows, a die of 688).
     - A core of 680 rows of 2,267 sites (122.42 x 183.60 um) in a die of 684 rows, 54.2% at the floorplan.
     - run 51, run 55 (the engine's routing and LVS)
   * - J3
     - medium
     - The latency table's delete path goes from the result ready at E8 to the result link flop at E9 with no queue
       edge, while the modify path waits one edge in the queue; with that edge the delete would take 14.
     - No change: a result goes straight into the link flop when the queue is empty and ``res_wake`` has been high
       for a cycle. A delete raises it at E5, and a modify's result is due at E4, a cycle before it. The plan now
       says so.
     - ``latency`` measures 13 for a delete of the best (run 49)
   * - J4
     - medium
     - The plan ORed ``reset_active`` into every gate enable, so the snapshot's leaf gate would reload the snapshot
       from clearing counters during a core reset while the ring reads it.
     - The leaf gates have no ``reset_active`` term (only the root gates and the feed stage's gate have it), so the
       snapshot loads only on a synchronised request, as in release 1.1. The plan now says so.
     - ``core_reset`` and ``ring_reset`` (run 49)
   * - J5
     - medium
     - The leaf gates cut full-load power but not idle power, so the idle share rises; the plan gave neither share.
     - Measured on the release 1.2 layouts and given in the plan and the power report.
     - run 51 (idle 8.76%, partial 39.85%), run 55
   * - J6
     - medium
     - The plan had no rule keeping a context live until its result is granted the result queue, so with
       ``tob_tready`` held low a freed context could be reloaded before its result left.
     - The RTL already frees a context only after its commit has completed and its result, if any, has been
       granted. The plan now states the rule.
     - ``backpressure`` (run 49)
   * - J7
     - low
     - The south pin span of 130.0 to 164.0 um would reach under ``u_partition_3`` with the narrower partition.
     - The pin script already takes the span from the spine's position, and the plan now says so.
     - run 55 (the engine's pins and routing)
   * - J8
     - low
     - The plan gave a walk region of 61.8 um; with the new core it is 46.9 um.
     - Figure corrected; the placement and global route of the partition show no overflow in it.
     - run 52 (global route of the partition without overflow)
   * - J9
     - low
     - The middle write-queue entry also loads from the commit's slots, so its inverted storage needs inverters on
       those inputs, and the entry gates take their enables from the read grant and the commit's room check.
     - Kept: the whole partition still lost 1,615 cells with that entry inverted (run 48), and the forwarding stage
       and its monitor take the entries in age order, which a queue written in place would lose. The enable paths
       are timed with the layouts.
     - run 48, run 55
   * - J10
     - low
     - Several figures were stale or differed: release 1.1's cells as 42,585 and 42,677, the top as 20,621 and
       20,745, a context as 2,880 and 2,240 cells, about 112,000 placed cells, and clock and scan figures of the
       release 1.1 layout.
     - Each figure now names its commit or run; the clock, scan and placed-cell figures are those of the release
       1.2 layouts.
     - run 55, *Area recovery of release 1.2*

Review of release 1.2
---------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - K1
     - medium
     - Inside a partition flat timing gave +26.6 ps where the partition's sign-off gave +40.0 ps, and the hand-off
       SPEF gave the engine +52.7 ps against its sign-off's +73.2 ps. Flat timing and the hand-off read the flow's
       extraction, which the flow also closed against.
     - The router's extractor read 8.6% more capacitance than the sign-off's on the same layout, most of it on M2
       and on short nets, whatever its settings. The flow now extracts each routed stage in OpenROAD as the sign-off
       does, flat timing runs in the sign-off's timer on each level's sign-off netlist and extraction, and the
       hand-off SPEF is the sign-off's. Flat timing fails when a level's worst sign-off end points differ from the
       sign-off by more than 1 ps.
     - run 60 (the comparison by layer and length), run 61 (flat timing of release 1.2 on the sign-off's
       extraction), runs 65 and 68 (flat timing at both grades), run 69 (hand-off check with the SPEF)
   * - K2
     - low
     - The flow's functional constraints left ``test_mode`` free, and the engine's flow reported -4.1 ps on a path
       from ``test_mode`` through the reset bypass, which no sign-off mode times.
     - The flow's merged mode leaves paths from ``scan_en`` and ``test_mode`` out, with the reason that both
       sign-off modes hold them constant; shift hops keep their hold repair.
     - runs 62 and 63 (each level's worst flow path is a functional one)
   * - K3
     - low
     - The engine's spare cells had no ECO test, and the partition's test used one inverter, so a spare flop that
       cannot reach a clock net would show only in a real change.
     - Each level has a test change that uses a spare flop on its core clock and a spare inverter: the partition
       gives its result event one more register stage on the event register's gated leaf, and the engine makes
       its configuration synchroniser three flops on the free-running leaf. Each change is a patch to a copy of the
       RTL. The stage now refuses a spare flop whose clock or data is still tied, a clock taken from a net that
       clocks nothing or from a port, and a data pin on a clock net. ``make spare-eco-test`` runs both levels:
       each result is timed at SS and FF, proved equal to its patched RTL and judged by the frozen check with the
       base layers kept.
     - run 66 (both levels pass, 5 nets routed again each, equal to the patched RTL, unequal to the unpatched;
       the negative fails ``base_layers`` on both levels and the stage refuses both planted flop faults)
   * - K4
     - low
     - Four of the engine's control mutants survived with no test.
     - A new bench, ``obe_contexts_tb``, fills every walk context of every partition with walks of 24 levels and
       more, one burst for each failure class of a walk, and compares every event counter over the ring; it runs as
       an extra bench of both engine grades. It catches 105 (a tail miss counted as no free node in partition 1's
       last context), which ``make bench-contexts-negative`` plants. 101 and 108 change nothing at any port: the
       node loaded by 101 is read only behind ``!fail`` or reloaded before its use, and every ``slot_valid`` that
       108's ``enqueue`` is ANDed with already holds ``!fail`` (a one-step proof gives ``|slot_valid -> !fail``
       from any state), and lockstep runs of every bench saw no output differ. 103 needs 2^29 head pops in one
       partition, about 13 hours of simulation, against the bench's 40-second budget.
     - run 67 (the bench passes at both periods and fails on 105, the command's mutant draw counts 105 as caught,
       control 17 of 20); at a release only the main bench counts, so 105 stays a survivor there
   * - K5
     - low
     - The review table said release 1.2's README was under 5,000 characters (it has 8,679), the power report said
       ``make power-negative`` had not been run on release 1.2's build and then that run 59 ran it, and no file
       named the 3,069 unannotated drivers of the power runs.
     - Both statements are corrected, and the power report gives the drivers: the outputs of the spare cells and
       of the SRAM read bits that no logic reads, and a few tie outputs, none of which has a wire, so they change no
       figure.
     - *Power and drop* (section Unannotated drivers)

Review of the 1 GHz grade
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - K6
     - medium
     - The plan gave the root gates' enables about 800 ps from a tree of about 200 ps, which its own insertion
       delays did not support, and it did not say whether the top registers ``res_wake`` before its enable. Taken
       straight from a partition's output, ``res_wake`` would leave about 50 ps at 1.0 ns.
     - The RTL registers each ``res_wake`` in the top (``res_wake_held``), as the partition registers
       ``disp_wake``. The plan now gives the measured checks at 1.0 ns instead of the estimate.
     - run 63 (partition +100.3 ps, +173.6 ps from ``wake_q``; engine +182.2 ps), runs 65 and 68
   * - K7
     - medium
     - The plan's SRAM clock figures (397 to 409 ps at the clock tree stage) and its view insertion delays (246 to
       295 ps) could not both hold, and if the first were true the banks would be clocked 100 ps after the
       registers.
     - The figures came from different stages and references. The plan now gives the routed 1.0 ns arrivals from
       the clock port at SS in one table: the partition's registers at 355.3 to 391.1 ps and its SRAMs at 354.2 to
       365.3 ps. The clock tree stage's check that no SRAM pin is behind a leaf gate stays.
     - runs 63 and 65
   * - K8
     - high
     - No layout built at 1.0 ns had been signed off at either grade, and the trial's slack was the flow's.
     - The closing layouts are built at 1.0 ns and signed off by all four configurations and the project's checks
       at both grades; the 1 GHz grade's misses stand in ``signoff/pending`` until then.
     - run 63 (the 1 GHz configurations' timing on the 1.0 ns layouts), runs 65 and 68
   * - K9
     - medium
     - After an odd number of configuration writes, a core reset alone clears the core's copy of the toggle, so the
       core sees the toggle move after the release and takes a configuration that no frame sent.
     - No change: the ring side sends its held configuration after the core leaves reset, as the interface
       specification states, and taking it at the release is that send. The plan now says so, and that a write
       during a core reset is held and taken after it.
     - ``core_reset`` and ``obe_chain_tb`` at both periods (runs 65 and 68)
   * - K10
     - medium
     - The plan did not say at which period power, the drop and flat timing run, and the engine's 1 GHz drop could
       have taken the 900 MHz partition power.
     - ``make signoff`` runs the power, drop and flat timing checks once for each grade, and ``obe_engine_1ghz``
       takes ``obe_partition_1ghz``'s power. The 900 MHz configuration first took it too, and now names the
       900 MHz partition's run.
     - runs 65 and 68
   * - K11
     - low
     - The plan said the spares stay between 1% and 2% of the logic cells, where they are 2.02% and 2.40% of them.
     - The ratio is of placed cells (1.37% and 1.33%), and the plan now says so.
     - the plan, section Spare cells

Review of release 1.3 and of the engine tag
-------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - L1
     - low
     - Flat timing's total negative hold slack at SS was -3.5 ps from the top's port paths, which its worst slacks
       and comparisons left out, so one report both showed and hid a violation.
     - Flat timing takes the port budgets' reference from the register nearest the mean clock arrival at the top's
       own registers, as the engine's sign-off does, so the top's port paths are timed flat again and compared with
       the engine's sign-off.
     - ``make flat-timing`` at both grades in run 81
   * - L2
     - low
     - The README marked the row for 16 engines on one ring met by a chain of three.
     - A bench of 16 engines numbered 0 to 15 on one ring, each answering only its own requests and checking its own
       top-of-book tag, runs as an extra bench of the ECO'd engine.
     - ``obe_ring16_tb`` in the sign-off of ``obe_engine_eco`` (run 81)
   * - L3
     - low
     - The partition rate was 573 per 1,000 cycles at 1.111 ns and 563 at 1.0 ns on the same RTL and seed.
     - The bench draws stimulus and idle filler from one generator, and the ring waits before the measured phase last
       a fixed time in ns, so each period draws a different update stream. Over seeds 2 to 9 the rate spans 560 to
       574 at either period. The bench is unchanged, and the figure is a single seed's.
     - run 77
   * - L4
     - low
     - A run record and two rows of the table of runs named the equivalence checker by its product name, and a log
       excerpt carried absolute build paths.
     - The documents speak of the equivalence checker, and the excerpt gives paths from the checkout.
     - grep of the repository outside ``tools/`` (run 77)
   * - L5
     - low
     - The sign-off gave the partition's standard cells 7% to 9% more power than ``make power``, untraced, and
       release 1.3 had no TT or planted-fault power run.
     - The gap lies in the read-data cone of the SRAMs: the bench's SRAM models drive their read data unknown in
       every cycle without a chip enable, which ``make power``'s four-state activity counts as no toggle and the
       sign-off's two-state activity as toggles. ``make power-tt`` and ``make power-negative`` were run on release
       1.3's layouts.
     - run 78 (*Power and drop*, section Release 1.3's power runs again)
   * - L6
     - low
     - CI took 39 minutes on a shared machine, against an aim of 20.
     - CI runs its steps in three lanes on 12 threads, and each sign-off run gets its own core count. With release
       1.4's three steps added it took 15 min 5 s on a loaded machine, against 20 min 33 s before for the old steps.
     - runs 79 and 80
   * - L7
     - low
     - The README narrated the faults of the sign-off runs.
     - The README keeps the design, the picture, the targets with their figures and runs, what is open, the commands
       and the tools, and the release notes keep the story.
     - the README of release 1.4
   * - L8
     - low
     - The engine's reported worst setup at 1.0 ns was a scan input path in ``func``, which carries no function
       there.
     - The README and the integration notes give the worst functional path beside it, and say that the partition's
       timing model keeps a core-clock check on its scan inputs in every mode, so the engine's sign-off times them in
       ``func`` too.
     - run 81
   * - M1
     - high
     - The ring section let the chip change the engine number during a ring reset alone, while the tag registers on
       the core clock would then load it at different edges and could change a beat waiting on ``tob_tready``.
     - The number may change only while both ``rst_n`` and ``ring_rst_n`` are asserted; the plan, the interface
       specification and the integration notes say so, and the patched bench asserts it.
     - the patched bench in run 81
   * - M2
     - medium
     - The used spare flops are on no scan chain, so 27 cells of the tag are untested by scan.
     - No change in this release: a splice in metal adds scan hops that no hold repair has seen, with no hold buffer
       left to add, and changes the chains that the scan checks trace. A stuck tag bit shows at the port in every
       beat. Listed as a weakness.
     - ``make scan-shift`` on the ECO's netlist (run 81)
   * - M3
     - medium
     - The plan named no sign-off configuration for the ECO, and ``make signoff`` built only ``rtl/``.
     - ``signoff/obe_engine_eco.toml`` and ``_1ghz.toml`` with a frozen table against release 1.3's engine, and
       ``make signoff`` runs the stage and signs off the ECO'd engine.
     - run 81
   * - M4
     - low
     - The data nets of the tag flops were untimed and their slew not given.
     - The tag report gives the slew at every pin on the new nets; the largest is 215 ps, under 320 ps, and the sign-
       off's electrical check passes.
     - ``make eco-checks`` and the sign-off (run 81)
   * - M5
     - low
     - The change file names synthesised cells, which a rebuild with other names could turn into a silent wrong edit.
     - Before the stage, a script checks in release 1.3's netlist that each named port buffer drives its port from a
       tie-low net; it fails on the ECO'd netlist.
     - ``make eco-start-check-negative`` (run 74), and the stage in run 81

Status
------

The table gives what was run for each case and its result.

====== =========================================================================================================
ID     Run and result
====== =========================================================================================================
R1     ``latency`` and ``core_reset`` pass; the credit link model's variant without the term fails as expected
R2     ``core_reset`` passes; the credit link model's variant without ``reset_active`` fails as expected
R3     ``latency`` passes; ``make bench-gating`` sees every gated clock stop while idle, and ``make power`` gives
       idle at 3.42% of full load on the final netlists
R4     ``races`` and ``errors`` pass; the pipeline model reaches the race and its variants without the fix fail
R5     ``latency`` passes with 13 edges for a delete of the best, 10 for a modify and a new best
R6     ``partition_rate`` passes with 545 updates per 1,000 cycles at 12 contexts, header port 81%, banks 70%
R7     ``backpressure`` passes
R8     ``core_reset`` and ``ring_reset`` pass
R9     ``errors`` passes
R10    trial synthesis gave 44,885 cells at 12 contexts; the outline was recomputed (plan, section Sizing)
R11    both levels' full sign-off runs pass ``clocks`` (port registers within 22 ps of the mean in the partition,
       14 ps in the engine); flat timing has no negative slack across the partitions' edges
S1     ``errors`` passes
S2     ``latency`` passes (at most one beat of partition 0 between two of partition 2)
S3     ``ring`` passes; ``make bench-gating`` sees no gated clock move while the ring is idle
F1     ``make model`` (run 23): the plan's pipeline models pass in 2,459,170 and 2,681,156 states, and the variants
       without forwarding and without forwarding into refills fail on a read that does not return the youngest
       write. ``make bench-forward`` (run 26): 887 of 79,171 node reads forwarded in ``races`` (112 with more than
       one match) and 38 of 19,145 on the workload, none wrong, every case a to d forwarding in each partition;
       ``make bench-forward-negative`` fails at the ports with the match forced off and without the priority select.
       With case e (run 29): 1,473 of 107,646 forwarded in ``races``, 372 with more than one match, none wrong.
       The partition's function sign-off leaves no line or branch of ``forward_unit`` uncovered (runs 27 and 30)
F2     run 30: the sign-off's power and IR checks of the engine pass, 203.0 mW at the workload, drop 1.295% on VDD
       and 1.501% on VSS (limit 2.0%); ``make ir-engine`` gives 0.695% and 0.622% on the same layout, and with the
       partition's 0.302% and 0.316% the hierarchy takes 2.00% on VDD and 2.27% on VSS at 1.25 times, against 3%
F3     run 27: 25 of 30, the forwarding select of partition 3, bank 1 surviving; with case e, run 29's draw catches
       26 of 30, and run 30's 26 of 30 and 17 of 20 control; ``make bench-forward-negative`` fails on the
       planted select in case e
F4     the README's table gives the estimate, the measured size of run 30 and the cause
F5     the make-signoff record of run 20 says that the clean checkout had no locked limits beside it
B1     ``races`` passes with cases c and d rewriting forwarded rows (run 26)
B2     ``make model`` (run 23): the variant without the per-series rule fails; ``races`` passes
B3     ``partition_rate`` passes with 573 updates per 1,000 cycles (run 22)
B4     ``make bench-forward`` (run 26): no captured row differs from the youngest queued write
B5     ``core_reset`` passes with ``rst_n`` in mid-traffic (run 27); ``make reset-xcheck`` passes (run 27)
B6     ``partition_rate`` passes at 12 contexts (run 22)
G1     ``obe_chain_tb`` (run 38): two ring resets of the middle engine in mid-traffic; the frame on its ``ring_out`` as
       the reset falls passes, the one behind it and every frame that reaches it in reset are lost, all others
       arrive correct (2,083 sent, 2,029 out, 54 lost, all at the middle engine)
G2     ``ring_reset`` and ``obe_chain_tb`` (run 38): the request sampled at the third edge after ``ring_rst_n`` rises
       is served, for this engine and for another
G3     ``make scan-shift`` on release 1.1 (runs 37, 42): chain 13 traced at 121 flops, inverted, shifted without a
       wrong bit
G4     ``ring_reset`` (run 38): counter reads give ``error`` after a ring reset until a new snapshot
G5     no test; the rule stands in the interface and the integration notes
G6     ``obe_chain_tb`` (run 38): requests for missing engine numbers and for nodes 5 to 7 leave the chain as sent
G7     ``ring`` (run 38): requests for every other engine number leave unchanged, bit for bit
H1     run 41 on release 1.0's build: each of the 12 hand-off SDCs gives the sign-off's worst setup and hold slack
       within 0.000 ps, and ``make handoff-check-negative`` fails on an SDC that sources a file and on one with
       10 ps more uncertainty; run 43 on release 1.1's build
H2     the README and *Runs* name each release by its figures' commit and its release commit
H3     run 39: rebuilds of 26ccf64 and of c9ecb79 with and without run 20's grid (+114.6, +116.2 and +79.1 ps); the
       worst path after the ECO is in *Engine number ECO of the top* (run 42)
H4     run 35: the released gates' value at pointer 3 is none of the four tried; synthesis of release 1.1's top
       prints no SV-276 (run 42), and the assertion holds in every bench run (run 38)
H5     run 40: two streams of one DEF, and two rebuilds of both levels' views, equal byte for byte
I1     run 55: ``make signoff`` from a fresh clone builds both levels from ``rtl/`` and signs off ``obe_partition`` and
       ``obe_engine``; runs 46, 53 and 56: CI passes at the folded sources
I2     run 57: the spare ECO test routes 3 nets and moves no cell, ``frozen`` passes with the base layers kept, and the
       negative fails ``base_layers``; run 55 signs off both levels with 640 and 320 spare cells
I3     the README of release 1.2 has 8,679 characters, shortened from release 1.1's, and the release history is in
       *Glaucous-OBE release notes*
J1     run 55: no SRAM clock pin behind a leaf gate (the clock tree stage's check), and the command's ``equiv``, ``rtl``
       and ``gatesim`` pass on both levels; run 50: the check fails on a bank hung on a context's gate
J2     run 55: the engine routes and passes LVS with the mirrored copies of the 684-row partition
J3     run 55: ``latency`` measures 13 edges for a delete of the best
J4     run 55: ``core_reset`` and ``ring_reset`` pass, on the RTL and in gate-level simulation
J5     run 55: idle 8.23% and partial 39.57% of full load (release 1.1: 3.25% and 34.19%)
J6     run 55: ``backpressure`` passes
J7     run 55: the engine's south pins lie under the spine, and the engine routes without a violation
J8     run 52: the partition's global route ends without overflow
J9     run 55: partition setup +40.0 ps at SS, the worst path not through a write-queue gate
J10    run 55: the figures of the plan's sections Sizing and Floorplan are those of this run
K1     run 60: the router's extraction 8.6% over the sign-off's, OpenROAD's equal to it; run 61: flat timing of
       release 1.2 on the sign-off's extraction in OpenSTA equals each level's five worst sign-off end points;
       runs 65 and 68: flat timing at both grades passes with every compared end point within 0.05 ps; run 69: the
       hand-off SPEF is the sign-off's, and a SPEF with 10% more capacitance fails the hand-off check
K2     runs 62 and 63: each level's worst flow path at 1.0 ns is a functional one
K3     run 66: both levels' spare ECO changes pass the frozen check, timing and equivalence; the negative fails
K4     run 67: ``obe_contexts_tb`` passes at both periods and fails on mutant 105; runs 65 and 68: the engine's draw
       catches 105 with the extra bench (control 17 of 20)
K5     the review table and the power report corrected; the unannotated drivers sorted by kind (run 60)
K6     run 63 and run 68: the root gates' enables meet 1.0 ns (partition +100.3 ps, engine +182.2 ps)
K7     run 63: every SRAM clock pin within its level's register spread at 1.0 ns
K8     runs 65 and 68: the 1.0 ns layouts give SIGNOFF PASS in all four configurations and pass every own check at
       both grades
K9     runs 65 and 68: ``core_reset`` and the chain bench pass at both periods
K10    run 68: flat timing, power and the drop at both grades; ``obe_engine_1ghz`` counts each partition at the
       1 GHz run's 39.37 mW and ``obe_engine`` at the 900 MHz run's 35.49 mW
K11    the plan gives the spares against placed cells
====== =========================================================================================================
