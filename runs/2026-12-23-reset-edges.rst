Reset edges of the engine's ports and ring
==========================================

Runs 84 to 90.
Release 1.5 mends three faults at the edges of the resets and lays out both levels again from ``rtl/``, which now
holds the engine tag that release 1.4 had added as a metal-only ECO (*Glaucous-OBE plan*, sections Clocks, gating
and resets and Top-of-book engine tag).

Faults and mends
----------------

=== ====================================================== ===================================================
    Fault in release 1.4                                   Mend
=== ====================================================== ===================================================
1   a ring reset alone clears the configuration toggle     the ring loads ``suppress_sent`` at each send, with
    while it sets ``suppress_ring`` to 1, and the core,    no reset, and the core takes that copy when the
    seeing the toggle move, takes 1 during the ring reset  toggle moves
2   ``feed_tready`` and ``tob_tvalid`` are registers with  each is gated by the synchronised reset after its
    a synchronous reset, so they stay high until the       register; the dispatch's capture enable keeps the
    first ``clk`` edge after ``rst_n`` falls               ungated ready
3   ``hit`` holds ``~ring_reset``, so the 48 unreset       the reset is out of ``hit``; only
    frame flops select response or request by the         ``ring_out_valid`` takes it
    asynchronous reset
=== ====================================================== ===================================================

The snapshot and clear handshakes between ring and core are four-phase, and a ring reset only lowers their
requests, which the core never takes as a command, so fault 1 stands at the configuration toggle alone.
The top's side registers of the engine field and mark (``ring_engine``, ``ring_foreign``) take the frame alone and
were never exposed to fault 3.

The bench ``obe_reset_edges_tb`` gives each of faults 1, 2A and 2B a run, and ``make ring-reset-frames`` proves
fault 3's mend.
On release 1.4's RTL (release 1.3's ``rtl/`` with the patches in ``eco/``) each fails:

.. code-block:: text

   BENCH FAIL: same-quantity modify 10 ring cycles into the ring reset: 1 beats missing after 60 cycles
   BENCH FAIL: feed_tready high at a rising edge with rst_n low
   BENCH FAIL: tob_tvalid high at a rising edge with rst_n low, beat transferred: series 40 side 0 empty 0 ...
   ring reset frames: u_ring_node.ring_out_data: NOT-EQUIVALENT (exit 1)
   ring reset frames: u_partition_0.u_ring_node.ring_out_data: NOT-EQUIVALENT (exit 1)
   (and the same for partitions 1 to 3; ring_engine and ring_foreign EQUIVALENT)

On the mended RTL the three runs pass at 1.111 and 1.0 ns over seeds 1 to 13 and 21, and all seven groups of frame
registers are proved EQUIVALENT with ``ring_rst_n`` low and high.
Each fault as it stood is kept as a patch in ``tests/faults/``, and with each planted exactly its own run fails
(``make bench-reset-edges`` on a copy); the engine's sign-off plants them as its ``faults``.
The proof's own negative, ``make ring-reset-frames-negative``, plants the reset back into ``hit`` and finds all five
nodes NOT-EQUIVALENT.

Layouts
-------

Run 84 laid out both levels from the mended RTL in 6 minutes (8 threads).
The engine's timing at 1 GHz met by +31.1 ps, on ``feed_tvalid`` into the 122 capture flops of ``u_feed_rx``,
whose enable now took the reset gating through ``feed_tready``.
The feed stage gives the reset priority anyway, so it now captures on the ungated ready (run 85), which moved that
path to +105.5 ps.

Run 85's engine met 1 GHz by +17.9 ps on ``tob_tready`` into ``u_merge.committed[2]``, a path the change did not
touch: the capture flop's leaf is 80 ps ahead of the register that the port budget counts from, and the same path
had +95.0 ps in run 84's tree.
The partition's sign-off at 900 MHz gave SIGNOFF PASS, and at 1 GHz every check passed but ``ir``:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 1371 s
           fail drop/VSS: 0.4327 % (at most 0.4), 2.73 mV at clkbuf_leaf_19__09673_ (47.358, 180.9)

Two BUFx24 leaf buffers of the bank clocks stood side by side in the partition's top row, where the row-end rule
had moved them out of the gap between banks 0 and 1.
The row lies above the last VSS M6 strap (y = 179.74 um) and is fed only by the M5 straps, and a single leaf buffer
in the same row read 0.356%.
The tree stage now moves every clock buffer within an M6 pitch of the core's top or bottom edge an M6 pitch inwards
(five buffers), in run 86.

Run 86 laid out both levels again with that rule.
The partition's drop at 1 GHz fell to 0.291% (VSS, at the header SRAM) and 0.290% (VDD), and the engine's setup at
1 GHz rose to +33.5 ps on the relaid partition's views.

Closing runs
------------

Run 87 is ``make signoff`` from a clean checkout of commit c17b97a with the locked limits beside it and an empty
build.
Its builds equal the working build of run 86 to the byte (``6_final.def`` of both levels), and all four
configurations gave SIGNOFF PASS, but the own flat timing failed at both grades:

.. code-block:: text

   FAIL: flat SS: setup end u_ring_node.g_config.suppress_core$_SDFFE_PP1P_ of obe_engine is -264.7 ps from its sign-off, more than 1 ps
   FAIL: flat FF: setup end u_ring_node.g_config.suppress_core$_SDFFE_PP1P_ of obe_engine is -80.2 ps from its sign-off, more than 1 ps

The sign-off's report lists ``suppress_core`` once for each group of paths, here by its crossing from
``suppress_sent`` under the 1 ns bound (762.8 ps), and flat timing compared that with the worst path into the same
register from any start, the register's own core-clock path (498.1 ps).
The timing itself agreed; the check compared two different paths.
Flat timing now takes the start of each sign-off path from the report and times the same start and end (commit
d862fec), which gives +0.0 ps for ``suppress_core`` and every other compared end point at both grades on run 87's
build, and ``make flat-timing-negative`` still fails on slacks shifted by 5 ps.

Run 88 is ``make signoff`` from a clean checkout of commit d862fec, again with the locked limits beside it and an
empty build:

.. code-block:: text

   SIGNOFF PASS obe_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS obe_partition_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS obe_engine: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS obe_engine_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   own-tests: every check passed
   signoff: every level and check passed

Its layouts and every sign-off figure equal run 87's, and ``runs/signoff.csv`` is committed from it.
The engine's ``faults`` check planted the swapped tag bits and the three reset edge faults, and each was caught.
Run 89 wrote the hand-off on run 87's build: ``make handoff-check`` PASS in 24 timing sessions, and
``make handoff-check-negative`` failed on every planted fault.

Before and after
----------------

============================================== ========================== ==========================
Figure                                         Release 1.4 (run 81)       Release 1.5 (run 88)
============================================== ========================== ==========================
partition setup, 900 MHz and 1 GHz             +148.2, +37.2 ps           +155.5, +44.5 ps
partition hold                                 +12.2 ps                   +12.2 ps
engine setup, 900 MHz and 1 GHz                +106.0, +50.0 ps           +94.1, +33.5 ps
engine hold                                    +6.3 ps                    +14.0 ps
logic cells, partition and top                 32,081 and 13,378          31,962 and 13,254
partition drop at 1 GHz (worst rail)           0.345%                     0.291%
engine drop at the bumps, VDD, both grades     1.368%, 1.517%             1.376%, 1.526%
engine power (sign-off), both grades           158.18, 175.43 mW          159.13, 176.45 mW
idle, standard cells, 900 MHz                  8.91%                      10.21%
engine control mutants caught                  17 of 20                   16 of 20
============================================== ========================== ==========================

Not run or not checked
----------------------

* The ``--release`` runs of release 1.5 were not made.
* The new surviving control mutant inverts the configuration toggle's compare, so the core takes each new enable a
  few cycles sooner, within the crossing's bound; no test of the specification can see it.
* The reset edge bench samples the ports at clock edges and does not measure how soon they fall after ``rst_n``.
* The rise of idle power is not traced, and scan capture was not simulated.
* CI was not run in a fresh clone for this release.
