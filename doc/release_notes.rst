Glaucous-OBE release notes
==========================

Glaucous-OBE is a full-depth options order book engine in ASAP7 at 900 MHz and 1 GHz.
It is released as two hard blocks, the book partition ``obe_partition`` and the engine ``obe_engine``, which
places four partitions around a spine of top logic.

A release is named by two commits.
The figures' commit holds the design, flow and sign-off files that gave the release's figures, and the release commit
adds its documents.
The commits between the two change only documents, records, ``runs/signoff.csv`` and CI.
The repository holds no tags.

======= =============== ============== ================================================= ========================
Release Figures' commit Release commit Runs                                              State
======= =============== ============== ================================================= ========================
1.0     c9ecb79         aaba54d        30 (``make signoff``), 31 (``--release``,         both levels SIGNOFF PASS
                                       hand-off)
1.1     f834309         8cd2c2e        42 (``make signoff``), 43 (``--release``,         both levels SIGNOFF PASS
                                       hand-off)
1.2     1b64d22         552a140        55 (``make signoff``), 58 (``--release``,         both levels SIGNOFF PASS
                                       hand-off)
1.3     fe49ff7         cb96a74        65 and 68 (``make signoff``), 69 (``--release``,  both levels SIGNOFF PASS
                                       hand-off)                                         at both grades
1.4     514480c         c36aea7        81 (``make signoff``), 82 (``--release``,         both levels SIGNOFF PASS
                                       hand-off)                                         at both grades
1.5     d862fec         6bf57e3        88 (``make signoff``), 89 (hand-off)              both levels SIGNOFF PASS
                                                                                         at both grades
======= =============== ============== ================================================= ========================

Release 1.5
-----------

Release 1.5 mends three faults at the edges of the resets that release 1.4 had, and lays out both levels again from
``rtl/``, which now holds the engine tag.

* A ring reset alone cleared the configuration toggle while it set the ring's suppression enable to 1, so the core,
  seeing the toggle move, took 1 during the ring reset.
  The ring now keeps a copy of the value it last sent (``suppress_sent``), which no reset changes, and the core
  takes that copy.
* ``feed_tready`` and ``tob_tvalid`` stayed high until the first ``clk`` edge after ``rst_n`` fell, so a beat could
  be transferred into or out of a resetting engine.
  Both are now gated by the synchronised reset, which asserts without a clock edge.
* The ring node's decode held the ring reset, so the unreset frame flops could take a frame mixed from a response
  and its request when the reset met a ring edge.
  The decode now selects by the frame alone, and only the valid flop takes the reset.

The interface specification states the edge windows that remain (section Resets), and nine statements of it were
corrected or added (sections Resets, One bank, Partition ports, Registers of the top, Configuration crossing,
Counter reads, Update beat and Top-of-book beat).
A new bench, ``obe_reset_edges_tb``, gives each of the first two faults a run (three runs, the second fault at both
ports), and ``make ring-reset-frames`` proves with the equivalence checker that no frame register of the ring takes
its next value from the ring reset.
Each run and the proof fail on release 1.4's RTL, and each fault is kept in ``tests/faults/`` and planted by the
engine's sign-off.
The tag's registers are now RTL registers on the top's scan chains, which answers the scan gap of release 1.4.
The partition's tree stage keeps clock buffers off the rows at the core's top and bottom edges, which the first
relayout's drop needed (*Reset edges of the engine's ports and ring*).

Release 1.4's change file, stage include, patches, design files and configurations stay in ``eco/`` and
``tools/eco.mk``, outside the build, and run at commit 94a64a9.

Run 88 is ``make signoff`` from a clean checkout of commit d862fec with the locked limits beside it.
It gives SIGNOFF PASS for ``obe_partition``, ``obe_partition_1ghz``, ``obe_engine`` and ``obe_engine_1ghz``, and every
own check passes at both grades, with the ring reset proof and its negative and the swapped tag bits.
The engine has +94.1 ps of setup at 900 MHz and +33.5 ps at 1 GHz and +14.0 ps of hold (release 1.4: +106.0, +50.0 and
+6.3 ps), and the partition +155.5, +44.5 and +12.2 ps.
The engine's sign-off power is 159.1 and 176.5 mW, and the drop of the hierarchy at 1.25 times is 2.05% and 2.27% at
worst.
Run 87, the same from commit c17b97a, had failed only its own flat timing, on a comparison of two different paths
into one register, which commit d862fec mends (*Reset edges of the engine's ports and ring*).
The ``--release`` runs were not made.

Release 1.4
-----------

Release 1.4 tags every top-of-book beat with the engine's number in bits [110:107], so that the chip can merge the
streams of its 16 engines onto one input of the trigger block.
It is a metal-only ECO of release 1.3's routed engine: 27 spare cells in eight groups are wired from a change file,
no cell is added, removed or moved, and only the metal layers of the engine differ.
The engine takes the number on the ring clock and then on its core clock, and the crossing between the two is a
static one that release 1.3's ring-to-core bound times (*Glaucous-OBE plan*, section Top-of-book engine tag).
The partition, its layout and its views are release 1.3's.

``rtl/``, the flow and the constraints are those of release 1.3, so ``make`` rebuilds release 1.3's routed engine.
Release 1.4's RTL, bench and reference model are the patches in ``eco/``, which ``make eco-sources`` applies to a
copy in ``build/eco/src``, and the ECO stage makes ``build/obe_engine_eco`` from release 1.3's engine.
``signoff/obe_engine_eco.toml`` and ``signoff/obe_engine_eco_1ghz.toml`` sign it off with the engine's locked limits
and a frozen table that keeps release 1.3's base layers, pins and outline.
The hand-off's engine views are the ECO'd engine's.

The patched bench checks the tag in every beat of every run, at eight engine numbers, and asserts that the number
changes only while both resets are asserted.
A new bench chains 16 engines numbered 0 to 15 on one ring, each answering only its own requests and checking its
own tag, and the chain bench's three engines check theirs.
Two tag bits swapped in the RTL fail the bench, as a planted fault of the ECO's sign-off and as
``make eco-bench-negative``.
The review of release 1.3 (L1 to L8) and of the tag's plan (M1 to M5) are in *Glaucous-OBE design review*.
Flat timing now times the top's port paths and compares them with the engine's sign-off, the power gap between the
sign-off and ``make power`` is traced to the SRAM models' unknown read data, and CI runs in three lanes.

Run 81 is ``make signoff`` from a clean checkout of commit 514480c with the locked limits beside it.
It gives SIGNOFF PASS for ``obe_partition``, ``obe_partition_1ghz``, ``obe_engine_eco`` and ``obe_engine_eco_1ghz``,
and every own check passes at both grades on the ECO'd engine, with the ECO's own tests.
The frozen check finds no cell added, removed, resized or moved and 54 nets routed again.
The tag paths have +282.0 ps of setup at 900 MHz and +171.0 ps at 1 GHz and +100.6 ps of hold, and the engine's
worst hold fell from +13.0 to +6.3 ps, on the port path into the tag's ring-clock register.
Power, the drop and the partition's figures are those of release 1.3 to 0.01 mW and 0.001% (*Engine tag ECO*).

Run 82 gives SIGNOFF PASS with ``--release`` for ``obe_partition``, ``obe_partition_1ghz`` and
``obe_engine_eco_1ghz``; the run of ``obe_engine_eco`` had not ended when recorded.
Still open: the hand-off of release 1.4 is not built, because the script that resolves the hand-off SDCs wants the
sign-off run named after the level and release 1.4's engine is signed off as ``obe_engine_eco``; and the tag's 27
spare cells are on no scan chain.

Release 1.3
-----------

Release 1.3 adds a 1 GHz speed grade.
The same layouts of both levels sign off at 900 MHz (``obe_partition``, ``obe_engine``) and at 1 GHz
(``obe_partition_1ghz``, ``obe_engine_1ghz``), whose locked limits differ only in the core clock's period and the
SRAMs' full-access power for the drop.
The constraints take the period of each grade from ``CORE_PERIOD``, the flow closes the layouts at 1.0 ns, and
``make signoff`` runs all four configurations and the project's flat timing, power and drop checks at both grades
(*Glaucous-OBE plan*, section Speed grades).

The grade needed no RTL change.
A trial placed and routed release 1.2's RTL at 1.0 ns, and every group of paths met the period with the whole flow,
the tightest by logic depth with room, so the RTL is frozen unchanged (freeze commit bda9faa) and the latency, rates,
forwarding stage and SRAM enables are those of release 1.2 (*The 1 GHz trial and the flow's view of timing*).
The synthesis against 1.0 ns costs the partition 357 logic cells (32,081) and saves the top 74 (13,237), and
``WALK_CONTEXTS`` stays 12.
The outlines, channels, bumps and grid of release 1.2 stay.

The flow now times what the sign-off times.
The routed stages extract in OpenROAD with the kit's rules and via resistances, because the router's own extractor
read 8.6% more capacitance than the sign-off's; flat timing runs in OpenSTA on each level's sign-off netlist and
extraction and must meet each level's worst sign-off end points within 1 ps; the flow's merged mode leaves out paths
from ``scan_en`` and ``test_mode``, which both sign-off modes hold constant; and the hand-off SPEF is the sign-off's.
The spare-cell ECO test covers both levels with a spare flop on each level's clock, and a new bench of the walk
contexts catches one of the engine's surviving control mutants, with reasons given for the other three
(*Glaucous-OBE design review*, K1 to K11).

Run 65 is ``make signoff`` from a clean checkout of commit 8a72ec3 with the locked limits beside it.
It gives SIGNOFF PASS for all four configurations, and it showed two faults of the project's own, both fixed before
the own checks were counted: ``obe_engine`` had taken the 1 GHz partition's run as its partition report (commit
40dbdc9), and flat timing judged the top's port paths against a reference that a flat netlist moves (commit
a5d631f).
Run 68, in the same checkout and build, signs off ``obe_engine`` again and runs the project's checks at both grades,
which pass (the 1 GHz flat timing's summary after commit fe49ff7).
At 1 GHz the partition has +37.2 ps of setup and the engine +49.8 ps, hold is +12.2 and +13.0 ps at both grades,
standard-cell power at full load is 31.00 mW at 1 GHz and 28.07 mW at 900 MHz, idle 8.19% and 8.91% and partial
39.48% and 39.96% of it, and the drop of the hierarchy at 1.25 times is 2.33% and 2.10% at worst
(*Sign-off of release 1.3*).
Nothing stands in ``signoff/pending``.
The partition and all placed cells stay above the requirements' estimates.

Release 1.2
-----------

Release 1.2 folds release 1.1 into one set of sources.
``rtl/`` holds release 1.1's design and ``tb/`` its locked bench.
The ECO stage, its patches and the ``obe_engine_eco`` configuration have left the head, and you will find them in
the history at commit f834309.

The release recovers area in both levels.
Held registers load through leaf clock gates, and registers that copy another register are stored inverted, so
that same-polarity mapping needs no inverter on either side.
At 12 contexts the partition falls from 42,585 to 31,724 logic cells at synthesis, and the top from 20,745 to 13,311
(*Glaucous-OBE plan*, section Sizing).
The record *Area breakdown of the partition and the top* shows where release 1.1's cells were.

Both levels are laid out again on outlines derived from the new synthesis: the partition's core is now
122.42 x 183.60 um and the engine 282.15 x 383.40 um (*Glaucous-OBE plan*, section Floorplan).
Each level carries spare cells, 640 in the partition and 320 in the engine, about 1.4% of the logic, and a
metal-only ECO stage wires them from a change file (*Glaucous-OBE plan*, section Spare cells).
The SRAM clock pins stay sinks of the clock tree, and the tree's buffers are kept off the row ends beside the macros,
which the partition's supply drop needed.
The README is shortened to the design, its targets and its commands, and the history of releases 1.0 and 1.1 moves
to these notes.

Run 55 is ``make signoff`` from a clean checkout of commit 1b64d22 with the locked limits beside it.
It gives SIGNOFF PASS for ``obe_partition`` and ``obe_engine``, and every check of the project's own passes.
Its figures are in the table of targets in the README, and the comparison with release 1.1 in *Area recovery of
release 1.2*.
Nothing stands in ``signoff/pending``.
The partition meets the release's bar of 31,900 logic cells with 31,724, and stays above the requirements' estimate
of 24,000.

Release 1.1
-----------

Release 1.1 gives every engine a number on the register ring, so that one daisy-chained ring reaches all 16 engines
of a chip, and it hands off plain SDC.
Run 42 is ``make signoff`` from a clean checkout of commit f834309 with the locked limits beside it.
It gives SIGNOFF PASS for ``obe_partition`` and for ``obe_engine_eco``, the configuration of release 1.1's top, and
every check of the project's own passes.
Run 43 gives SIGNOFF PASS for both levels with ``--release``, and builds and checks the hand-off views.
The commits after f834309 change only documents, records and ``runs/signoff.csv``, which run 42 wrote.

Changes
~~~~~~~

* Each engine reads its number from ``ring_in_engine_number[3:0]``, which the chip ties.
  The ring frame gains an engine field in bits [51:48], so the ring ports are 52 bits wide.
  The engine of that number answers a request, and every other engine passes it on unchanged
  (*Glaucous-OBE interface*, section Register ring).
  The plan was reviewed again against the requirements alone (*Glaucous-OBE design review*, section Review of the
  engine number, G1 to G7).
* The top-of-book store is no longer read through an index past its end, so synthesis of release 1.1's top prints
  no SV-276.
* Only the top changed.
  At f834309 ``rtl/`` and ``tb/`` were still release 1.0's, and the change was held in the patches in ``eco/``, with
  the RTL frozen at 406f843.
  Release 1.1's top is a functional ECO on release 1.0's routed database (``flow/eco_engine.tcl``).
  It added 352 cells, resized 2, removed or moved none and routed 681 nets again.
  The outline, every released pin, the clock tree and the M8 and M9 straps are unchanged, as the sign-off's
  ``frozen`` check confirms (*Engine number ECO of the top*).
  Equivalence checking and the sign-off's ``equiv`` and ``rtl`` checks prove the final netlist equal to the patched
  RTL.
  The partition's RTL, layout and views are release 1.0's.
* ``make handoff`` writes plain SDC resolved to the sign-off's numbers, and ``make handoff-check`` times the final
  netlists with it against the sign-off.
  The GDS is written without dates, so the GDS, LEF, Liberty, netlist and SPEF rebuild byte for byte
  (*Glaucous-OBE design review*, section Review of release 1.0's hand-off, H1 and H5).
  The resolved SDCs rebuild with the same commands, but the timer may write the SRAM derates in another order.

Figures
~~~~~~~

================================================ ================================== ==========================
Figure                                           Release 1.0 (run 30)               Release 1.1 (run 42)
================================================ ================================== ==========================
Partition logic cells                            42,585                             the same
Partition setup at SS, hold at FF                +52.0 ps, +12.7 ps                 the same
Partition port registers from the mean           10.8 ps                            the same
Top logic cells, placed cells                    20,504, 27,543                     20,745, 27,895
Top setup at SS, hold at FF                      +79.6 ps, +13.3 ps                 +44.7 ps, +13.4 ps
Top port registers from the mean                 14.8 ps                            14.8 ps
Standard-cell power at SS (full, partial, idle)  75.10, 25.67, 2.43 mW              75.13, 25.69, 2.44 mW
Engine power (sign-off)                          203.0 mW                           203.0 mW
Drop at the bumps (sign-off), VDD and VSS        1.295%, 1.501%                     1.295%, 1.501%
================================================ ================================== ==========================

The top's setup slack falls by 34.9 ps because the new select on the top-of-book data registers lies on the
``tob_tready`` cone, which has been the top's worst path since the grid was strengthened (*Engine number ECO of the
top*, section Engine setup slack since run 20).

Targets
~~~~~~~

Every target is at SS (0.63 V, 100 C).

.. list-table::
   :header-rows: 1
   :widths: 16 18 44 8 14

   * - Target
     - Limit
     - Measured
     - Run
     - State
   * - Core clock, partition
     - 1.111 ns
     - setup +52.0 ps, hold +12.7 ps, both modes, all corners, extracted
     - 42
     - met
   * - Core clock, engine
     - 1.111 ns
     - setup +44.7 ps, hold +13.4 ps, both modes, all corners, extracted
     - 42
     - met
   * - Flat timing across the levels
     - no negative slack
     - setup +45.6 ps (inside a partition), +82.6 ps (across its edge), +68.6 ps (top) at SS, and hold +13.1, +72.6,
       +13.5 ps at FF
     - 42
     - met
   * - Ring and scan shift clocks
     - 10 ns
     - shift setup +650.7 ps (partition), +617.4 ps (engine)
     - 42
     - met
   * - Port budgets
     - feed 450 ps, top of book 500 ps, ring 5 ns
     - met in both modes at every corner, the engine number ports on the ring budget
     - 42
     - met
   * - Clock at port registers
     - within 5% of the period (55 ps)
     - partition 10.8 ps, engine 14.8 ps from the mean
     - 42
     - met
   * - Engine rate
     - at least 1,000 updates per 1,000 cycles
     - 1,000
     - 42
     - met
   * - Partition rate
     - at least 31.25 x contexts (375 at 12)
     - 573 (764 scaled to 16 contexts, goal 500)
     - 42
     - met
   * - Best-update latency
     - at most 14 cycles
     - 13 (delete of the best), 10 (add or modify at the best), ``latency`` run
     - 42
     - met
   * - Register ring
     - 16 engines on one daisy-chained ring
     - every engine reached. A chain of three engines with running cores answers each request once, passes every
       other frame unchanged and in order, and leaves requests for missing engines unanswered, through ring resets
       of one engine
     - 38, 42
     - met
   * - Write forwarding
     - one cycle, every node address in flight
     - forwards on the workload (38 of 19,145 node reads, run 26) and in every directed case (1,473 of 107,646 in
       ``races``, run 29), none wrong
     - 26, 29
     - met
   * - Walk contexts
     - 12 to 20
     - 12
     - 2 (sizing)
     - set
   * - Partition cells
     - estimate 24,000
     - 42,585 logic cells (52,155 placed), and the sign-off's size check plans 48,000 and allows 72,000
     - 42
     - over the estimate, within sign-off
   * - Top cells
     - estimate 16,000
     - 20,745 logic cells (27,895 placed), and the sign-off plans 32,000 and allows 48,000
     - 42
     - over the estimate, within sign-off
   * - All placed cells
     - about 112,000
     - 191,085 logic cells over all levels and 236,515 placed cells (four copies of 52,155 and the top's 27,895, taps
       and fill aside)
     - 42
     - over the estimate
   * - Partition outline
     - 1.5:1 at 54%
     - 128.79 x 193.32 um (24,898 um2, goal 25,000), 53.92% at the floorplan, 57.6% routed
     - 42
     - met
   * - Engine outline, channels
     - mirrored 2x2, channels at most 12 um
     - 294.03 x 400.68 um (117,812 um2, goal 118,000), both channels 9.72 um, spine 36.02 um
     - 42
     - met
   * - Layers
     - partition M1 to M6, top up to M7, M8 and M9 supply only
     - partition M2 to M6, top M2 to M7
     - 42
     - met
   * - Vt mix
     - SLVT at most 25% at each level
     - partition 1.74%, top 1.80% of cells
     - 42
     - met
   * - Idle power
     - at most 15% of full load
     - 3.25% (2.44 of 75.13 mW, standard cells)
     - 42
     - met
   * - Partial-load power
     - at most 50% of full load
     - 34.19% (25.69 mW)
     - 42
     - met
   * - SRAM enables
     - only with an access, on the workload
     - 0 of 22 SRAMs enabled without an access, in the RTL and at the macro pins
     - 42
     - met
   * - Power at the workload
     - reported
     - partition 45.50 mW, engine 203.0 mW with its four partitions (sign-off, over the workload's full-rate window)
     - 42
     - reported
   * - Partition IR drop
     - 0.4% at the workload (0.5% at 1.25 times)
     - 0.302% (VDD), 0.316% (VSS)
     - 42
     - met
   * - Engine IR drop at the bumps
     - 2.0% at the workload (2.5% at 1.25 times)
     - 1.295% (VDD), 1.501% (VSS)
     - 42
     - met
   * - IR drop of the hierarchy
     - 3% a rail at 1.25 times full load
     - VDD (0.302 + 1.295) x 1.25 = 2.00%, VSS (0.316 + 1.501) x 1.25 = 2.27%
     - 42
     - met
   * - Scan
     - every chain shifts
     - 14 chains (4,500, 4,499 and 92 flops a partition, 5,312 and 121 in the top), no wrong bit
     - 42
     - met
   * - Reset
     - no control output unknown after reset
     - none, RTL and final netlists of both levels
     - 42
     - met
   * - DRC, LVS
     - no class of error beyond a stock block's
     - clean at both levels
     - 42
     - met
   * - Coverage
     - sign-off's bars
     - partition 99.75% lines and 99.70% branches, engine 99.61% and 99.55%
     - 42
     - met
   * - Mutants
     - 26 of 30 over all modules, 14 of 20 in control
     - partition 28 of 30 and control 18 of 20, engine 27 of 30 and control 17 of 20 (by its own bench alone, as at a
       release)
     - 42
     - met
   * - Partition sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS (28 checks passed), and with ``--release`` (29)
     - 42, 43
     - met
   * - Engine sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS of release 1.1's top (30 checks passed, ``frozen`` and ``levels`` among them), and with
       ``--release``
     - 42, 43
     - met

Closed and open
~~~~~~~~~~~~~~~

Every target in the table is closed, together with the sign-off of both levels and the project's own checks on
release 1.1 (flat timing, power, SRAM enables, Vt mix, drop at the bumps, scan shift, reset and the clock gating
bench).
The hand-off views and their check, the findings G1 to G7 and H1 to H5, and CI are closed as well.
A dry run of the test command from a fresh clone at f834309 passed 18 of 18 steps in 39 minutes (run 44).
Nothing was left in ``signoff/pending``.

These estimates and weaknesses remained in release 1.1:

* The SRAMs have typical-only views, timed with a 10% derate, and no layout, so they are empty cells in DRC and LVS.
* Power comes from zero-delay gate-level runs and holds no glitch power.
* Three of the top's 30 drawn mutants survive, all in a partition's busy and reset hold terms, which change only
  clock power.
* Forwarding is rare at the workload's load (38 of 19,145 node reads), and a full write queue to one row is reached
  only in banks 1 and 2.
* Case c of the forwarding cases meets a queued write in one pair of six at its widest spacing.
* The result path takes one result a cycle.
* A commit starved by reads is not model-checked.
* The main bench runs the engine with the numbers 5 and 10 and the chain bench with three engines, not 16.
  Changing an engine number while the ring runs is not tested.
* The hand-off SPEF is the flow's extraction, up to 6.2 ps more pessimistic in setup than the sign-off's, and the
  hand-off SDCs were read only by OpenROAD.
* Synthesis of release 1.0's top, which ``make`` at f834309 still rebuilds, still prints SV-276.

Cell counts against the estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The requirements estimate 24,000 cells a partition, 16,000 in the top and about 112,000 placed cells in all.
In run 42 the partition has 42,585 logic cells and the top 20,745, with 191,085 over all levels.
The walk contexts' flops cause the excess.
Each context holds its update and two node rows, and every ASAP7 flop has only an inverted output, so mapping with
the same polarity adds an inverter a flop (*Context sizing from the first synthesis*).
The sign-off's size check takes the locked sizes of 48,000 and 32,000 as planned and allows 1.5 times them.
Release 1.2 recovers much of this area (section Release 1.2).

The partition's utilisation at the floorplan is 53.92% on the frozen outline, against the 54% target, because the
RTL change of 93ef885 left 42,677 cells where the outline was sized for 43,151.

Release 1.0
-----------

Release 1.0 is signed off by run 30, ``make signoff`` from a clean checkout of commit c9ecb79, which gives SIGNOFF
PASS for ``obe_partition`` and ``obe_engine``.
Run 31 repeats it with ``--release`` and builds the hand-off views.
Its documents are at aaba54d.
Its figures stand in the release 1.0 column of section Release 1.1 and in *Closure of both levels*.

Building an earlier release
---------------------------

The head builds both levels from ``rtl/`` and ``tb/`` with the whole flow, so its layouts are not release 1.1's,
whose top was an ECO on release 1.0's routed top.
To build an earlier release, check out its figures' commit into a folder of its own, copy the locked limits beside
it as that commit's README says, and run ``make signoff`` there.
``THREADS`` sets the thread count of every tool (8 unless given), and a layout repeats exactly only for the same
count.

======= ======= ================================================================================================
Release Commit  What ``make signoff`` builds
======= ======= ================================================================================================
1.0     c9ecb79 both levels from ``rtl/``, and signs off ``obe_partition`` and ``obe_engine``
1.1     f834309 release 1.0's levels, then release 1.1's top as the ECO stage on release 1.0's routed top, from
                ``rtl/`` and ``tb/`` patched by ``eco/``, and signs off ``obe_partition`` and ``obe_engine_eco``
======= ======= ================================================================================================

Note that the locked files now hold release 1.1's bench.
Beside them the sign-off's ``lock`` check of either commit fails on the file comparison alone, because that
commit's ``tb/`` predates the lock.
Every other check runs as it did at the release.
