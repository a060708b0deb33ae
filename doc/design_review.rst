Design review
=============

The plan of Glaucous-OBE was reviewed before design work by reviewers who had only the requirements and the plan.
Each fault that they could show with a failing case is listed below with its severity, the fix that the
specification now states, and the bench run, model or sign-off step that covers it.
A second set of cases (S1 to S3) came from a later reading of the plan and the requirements.
A review of the routed design against the requirements (F1 to F5) changed the node store's bank order, and that
change was reviewed again, with the requirements and the revised plan only (B1 to B6).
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
====== =========================================================================================================
