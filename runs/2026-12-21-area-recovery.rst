Area recovery of release 1.2
============================

Runs 46 to 52.
Release 1.1's partition synthesized to 42,585 logic cells against the requirements' estimate of 24,000, and its top
to 20,745 against 16,000 (*Area breakdown of the partition and the top*).
The bar for release 1.2 is at most 31,900 logic cells in the partition at 12 contexts, counted as the sizing record
counts them (every cell but buffers, ties and macros, clock gates included).

Cause
-----

Twelve walk contexts, the context table and its age order held 26,190 of the partition's cells.
In a context, 416 of 421 flops were loaded through a select, because an ASAP7 flop has no enable, and same-polarity
mapping put an inverter after 420 of them.
The top's four result queues held 12,312 of its cells, for the same reason.
A context must still hold every bit it holds (the commit writes whole rows and the whole header), so the restructure
keeps the bits and removes the selects and inverters around them.

Restructure
-----------

Each step was synthesized with release 1.1's script and settings (``tools/synth.tcl``, SS, registers kept, same
polarity), the whole partition at once:

=== ============================================================================ =========== ==========
No. Step                                                                         Logic cells Change
=== ============================================================================ =========== ==========
0   release 1.1                                                                  42,585
1   six leaf gates in each walk context                                          36,025      -6,560
2   leaf gates on the intake queue, write-queue entries, result queue, snapshot  34,790      -1,235
3   previous row stored inverted (a copy of the current row)                     33,640      -1,150
4   middle write-queue entry of each bank stored inverted                        32,025      -1,615
5   intake queue entries stored inverted                                         31,902      -123
6   ring node snapshot stored inverted                                           31,600      -302
7   only the chosen free context follows the queue head                          31,724      +124
=== ============================================================================ =========== ==========

Steps 3 to 6 apply one rule: a register that copies another register's value takes the source flop's inverted
output directly and gives the true value on its own inverted output, so neither side needs an inverter.
Two variants that stored every held word inverted, or the current row inverted and the previous row true, gave
19,800 against 18,929 cells for the context table alone and 33,742 against 33,640 for the partition, and were
dropped.
Step 7 costs 124 cells and keeps eleven free contexts from clocking their update registers in every busy cycle.
The top with its result queues, output store and snapshot gated and its result queue entries stored inverted
synthesized to 13,311 logic cells (20,745 in release 1.1).
Synthesis at 8 threads gives the same 31,724 cells as at 2.

The restructured RTL at 12, 14, 16 and 20 contexts (``make synth-walk-contexts``, run 48):

=============== =========== ======= ================ =================
Contexts        Logic cells Flops   Clock gates      Report WNS (ps)
=============== =========== ======= ================ =================
12              31,724      9,095   96               -42.2
14              34,948      9,982   108              -26.0
16              38,965      10,873  120              -6.7
20              44,941      12,687  144              -13.4
=============== =========== ======= ================ =================

12 stays the value nearest the estimate, and the partition has 25.5% fewer logic cells than release 1.1.

Function
--------

Run 49 ran the command's ``lock``, ``design`` and ``bench`` on both levels, then ``coverage`` and ``mutants``, on
commit 45b4230.
Every locked bench run passes on both levels (partition 573 updates per 1,000 cycles, best-update latency 13, the
same as release 1.1), ``make bench`` passes its twelve runs, and ``make bench-forward`` finds no captured row that
differs from the youngest queued write.

============ ================== ================== ================ ================
Level        Lines              Branches           Mutants, all     Mutants, control
============ ================== ================== ================ ================
partition    99.75%             99.68%             28 of 30         18 of 20
engine       99.61%             99.53%             27 of 30         16 of 20
============ ================== ================== ================ ================

The engine's control draw lost one kill against release 1.1 (17 of 20).
Its four survivors are a high counter bit stuck at 0 (a 32-bit counter whose upper half the runs never reach), a
constant in context 11 of partition 1, which the lowest-free allocation rarely reaches, the commit's failure term of
partition 1 stuck at 0, where a failed update queues no slot anyway, and one set aside by rule.
They stay as listed weaknesses; the locked bench is not edited.

Clock tree
----------

The first layout (run 50) kept the clock tree stage of release 1.1, which takes the SRAM clock pins off the tree and
hangs each on a copy of the nearest leaf buffer.
That buffer was behind a context's leaf gate, so a bank would have been clocked only in the cycles that opened that
gate (review finding J1).
Restricted to leaf buffers behind the root gate alone, the nearest lay 97 to 134 um from the banks:

.. code-block:: text

   sram clock: u_bank_3.u_macro from the input of clkbuf_leaf_59__09673_, 129.9 um from it
   sram clock: u_bank_2.u_macro at 469.9 ps (SS), 305.6 ps (FF)

with the registers' mean at 373 ps.
A clock tree stage that leaves the SRAM pins as sinks gave 397 to 409 ps against a mean of 404 ps, so the stage now
does that, and fails when an SRAM clock pin is behind any gate but the root gate.
Planted on a bank hung on a context's gate, the check fails:

.. code-block:: text

   sram clock: u_bank_2.u_macro is behind {{u_contexts.g_context\[0\].u_context.u_current_address_gate.u_icg}
     u_clock_reset.u_root_gate.u_icg}, not u_clock_reset.u_root_gate.u_icg alone
   check failed as it must: 1 SRAM clock pins are not behind the root gate alone

Layouts
-------

Run 51 laid out both levels on the new outlines without spare cells (commit f100adb), and run 52 with them (commit
def321d).
Slack is the flow's own after the hold ECO, setup at SS and hold at FF.

=============================== ============= ============= ============= =============
Figure                          Partition 51  Partition 52  Engine 51     Engine 52
=============================== ============= ============= ============= =============
Logic cells, placed             47,309        46,482        22,076        23,213
Spare cells                     0             640 (1.38%)   0             320 (1.38%)
Setup at SS (ps)                +32.6         +43.9         +24.6         -28.6
Hold at FF (ps)                 +11.5         +11.3         +12.9         +12.4
=============================== ============= ============= ============= =============

The engine's worst path in run 52 runs from ``test_mode`` through the reset synchroniser's bypass to the ring node's
output registers, under the crossing bound of 1 ns.
It exists only in the flow, which leaves ``test_mode`` free so that shift hold is repaired, and the sign-off holds
``test_mode`` at 0 in ``func``; its slack at sign-off is in run 53.
On run 51's layouts the project's own checks all passed: flat timing (SS setup +32.6 ps inside the partitions,
+104.3 ps across, +34.8 ps in the top; FF hold +11.5, +70.4 and +12.9 ps), power (idle 8.76% and partial 39.85% of
full load, whose standard cells draw 28.59 mW), the Vt mix, the channels (9.72 um), the engine's drop at the bumps
(0.792% on VDD), scan shift, the reset X check and the gating bench.
The command's slack, electrical and clock checks passed on run 51's partition, and its full run failed only
``crossings``, because the snapshot register is now named ``snapshot_inverted``; both configurations now name it.

Supply drop in the partition
----------------------------

The command's full run on run 51's partition also failed ``ir``:

.. code-block:: text

   fail drop/VDD: 0.63968 % (at most 0.4), 4.03 mV at clkbuf_leaf_64__09673_ (41.094, 183.87)
   fail drop/VSS: 1.0551 % (at most 0.4), 6.65 mV at clkbuf_leaf_64__09673_ (41.094, 183.6)

Release 1.1 measured 0.302% and 0.316% on the same grid.
Only 50 instances on VSS and 122 on VDD lay over the limit, all in the top rows at the left end of the walk region,
beside bank 1's halo and above the last M6 strap pair.
With the SRAM clock pins now sinks of the tree, the tree put two BUFx24 there beside the banks' clock pins, in rows
that end at the halo and take their supply through 4.3 um of rail from the one M5 strap on their right.
Release 1.1 had hung its SRAM clock copies at leaf buffers inside the logic, away from the halos.

Run 54 first kept cells out of the two top corners of the walk region above the last M6 strap pair (the floorplan
places hard blockages there, inside the row-end caps): the drop fell to 0.484% on VDD, now just below the corner, and
0.543% on VSS at a BUFx24 of the tree at the right-hand row end beside the header SRAM's halo.
The clock tree stage then moves every tree buffer that stands within an M5 pitch of a macro's halo along its row, to
6.4 um from the halo, where straps feed it from both sides (63 buffers in the partition), and legalises them.

Closing sign-off
----------------

Run 55 is ``make signoff`` in a fresh clone of commit 1b64d22 with the locked files beside it.
It rebuilt both levels to GDS, gave SIGNOFF PASS for ``obe_partition`` (28 checks passed) and ``obe_engine`` (29,
``levels`` among them), and every check of the project's own passed:

.. code-block:: text

   SIGNOFF PASS obe_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS obe_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff-checks: every check passed
   signoff: every level and check passed

``runs/signoff.csv`` is written by that run.
The flow's own slack of the engine, -4.1 ps at SS, is the ``test_mode`` path of run 52, which the flow leaves free
and the sign-off holds at 0; the sign-off's worst setup of the engine is +73.2 ps.

================================== ============================= =============================
Figure                             Release 1.1 (run 42)          Release 1.2 (run 55)
================================== ============================= =============================
Partition logic cells              42,585                        31,724
Partition placed cells             52,155                        47,469 (640 spare)
Top logic cells                    20,745                        13,311
Top placed cells                   27,895                        24,315 (320 spare)
Logic cells over all levels        191,085                       140,207
Placed cells over all levels       236,515                       214,191 (2,880 spare)
Cell area, partition and top       7,818 and 4,095 um2           7,269 and 3,797 um2
Partition outline (die)            128.79 x 193.32 um, 24,898    122.85 x 184.68 um, 22,688
Engine outline                     294.03 x 400.68 um, 117,812   282.15 x 383.40 um, 108,176
Partition utilisation              53.92% placed, 57.6% routed   54.24% placed, 60.8% routed
Partition setup (SS), hold (FF)    +52.0 ps, +12.7 ps            +40.0 ps, +11.6 ps
Top setup (SS), hold (FF)          +44.7 ps, +13.4 ps            +73.2 ps, +10.1 ps
Flat setup at SS (in, across, top) +45.6, +82.6, +68.6 ps        +26.6, +112.5, +52.4 ps
Flat hold at FF (in, across, top)  +13.1, +72.6, +13.5 ps        +12.3, +75.8, +10.4 ps
Port registers from the mean       10.8 ps, 14.8 ps              10.5 ps, 5.0 ps
Standard cells at full load        75.13 mW                      28.51 mW
Partial and idle load              34.19% and 3.25%              39.57% and 8.23%
Engine power at the workload       202.98 mW                     158.21 mW
Partition drop (VDD, VSS)          0.302%, 0.316%                0.223%, 0.278%
Engine drop (VDD, VSS)             1.295%, 1.501%                1.366%, 1.177%
Hierarchy at 1.25 times            2.00%, 2.27%                  1.99%, 1.82%
SLVT, partition and top            1.74%, 1.80%                  1.58%, 2.69%
Contexts, partition rate           12, 573 per 1,000 cycles      12, 573 per 1,000 cycles
Best-update latency                13 cycles                     13 cycles
Coverage (lines, branches)         99.75/99.70%, 99.61/99.55%    99.75/99.68%, 99.61/99.53%
Mutants (all, control)             28/30 18/20, 27/30 17/20      28/30 18/20, 27/30 16/20
================================== ============================= =============================

Port register figures are the partition's and the engine's, and the mutant figures those of the partition and the
engine.
The partition's worst setup path runs from a context's held update (``update[11]``, a price bit) through the price
compare into the context's next state, the compare and the state decode in one cycle.
The engine's runs from a dispatch credit count (``u_dispatch.credit[0][3]``) into the dispatch link's data register,
whose load is decided by the credit check.
The flat timing inside a partition (+26.6 ps) is tighter than the partition alone (+40.0 ps) because the flat run
reads each level's flow extraction.

Not done here
-------------

The engine's four surviving control mutants get no new test, since the bench is locked; they stay as listed
weaknesses.
The spare ECO test covers the partition alone.
The SRAMs still have typical views only, so the paths that touch them are estimates.

Release runs
------------

Run 58 ran ``signoff run --release`` on both levels with run 55's build and ``runs/signoff.csv``, and ``make handoff``,
``make handoff-check`` and ``make handoff-check-negative`` on the same build.
Each level gave SIGNOFF PASS with the release bars (29 checks for the partition, ``record`` among them).
The hand-off holds 26 views, and each of its 12 plain SDCs gives the sign-off's worst setup and hold within
0.000 ps.
The flow's extraction, which the hand-off carries as SPEF, gives up to 20.6 ps less setup slack than the sign-off's
(engine, ``func``, SS: +52.7 against +73.2 ps).
Every planted fault of the hand-off check fails (a file sourced, 10 ps more uncertainty, a view missing and others).
``make power-tt`` and ``make power-negative`` ran on the same layouts as run 59.
