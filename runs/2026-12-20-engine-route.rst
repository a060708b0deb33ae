Clock tree, routing, GDS and first sign-off of the engine
=========================================================

The engine was taken from its placed database through the clock tree, global route, detailed route, fill, final
checks and a merged GDS with ``make final-obe_engine``, on the partition's views written from the routed partition
(one corner a session, constraints without port drivers).
The stages time SS for setup and FF for hold in one session, with extracted wires after detailed routing.

=================== ============ ============ ============ ========== ========== ===========================
Stage               Setup SS     Hold FF      Port spread  Overflow   Router     Commit
=================== ============ ============ ============ ========== ========== ===========================
placed, ideal       +71.6 ps     +30.4 ps     \-           0          \-         905ef93 (run 3)
clock tree          +44.0 ps     +9.6 ps      12.8 ps      \-         \-         4c55050 (run 13)
detailed route      +111.0 ps    +7.2 ps      \-           \-         0          4c55050 (run 13)
clock tree          +58.7 ps     +10.0 ps     18.0 ps      \-         \-         ef01434 (run 16)
global route        +14.3 ps     +7.8 ps      \-           0          \-         ef01434 (run 16)
detailed route      +94.7 ps     +7.7 ps      18.0 ps      \-         0          ef01434 (run 16)
=================== ============ ============ ============ ========== ========== ===========================

Each stage takes under a minute on six threads, and the whole engine from floorplan to GDS about five.

Clock tree
----------

The partitions' clock pins stay sinks of the engine's tree, which balances them with the insertion delay that the
partition's views carry (at SS, 246 ps to the first and 295 ps to the last register behind the pin).
The top-of-book SRAMs are taken off their net before the tree is built and hung on the register tree afterwards,
as in the partition.

====================================== ============ ============
Clock arrival (run 13)                 SS           FF
====================================== ============ ============
partition clock pins                   169 to 173   99 to 100
engine registers' mean                 432 ps       241 ps
====================================== ============ ============

Pin plus insertion puts the partitions' registers within about 15 ps of the engine's mean at SS.
At FF the view's insertion (177 to 182 ps) puts them about 40 ps after the engine's mean, which flat timing
confirms costs no hold path across the partition edge (+66.7 ps at FF, run 16).

First sign-off
--------------

The first whole ``signoff run`` of the engine (commit 3b5e21c) passed every timing, clock, constraint, netlist,
placement, grid and routing check: setup +116.4 ps, hold +7.6 ps, port skew 14.2 ps, clock slew 26.1 ps.
It left five items, and each was followed up:

* ``drc`` and ``lvs`` failed on the GDS: three partitions were not at their places, and the spine had 348,244 FEOL
  markers. The GDS merge had handed the layout reader the partition's LEF by a relative path, which it takes from
  the DEF's folder, so it made a dummy outline and mirrored the partitions about the wrong origin, overlapping the
  spine. The merge now gives absolute paths (ce7b6b7), and the partitions land at the database's places.
* ``mutants`` could not build the new clock gating bench, which reaches inside the design by name while the mutant
  run simulates a flattened netlist. The bench runs in CI and under ``make bench-gating`` instead, and the draw stays
  at 25 of 30.
* ``power`` and ``ir`` were refused: "power.macro_mw: fakeram_256x64 must be a macro of the layout". The locked
  limits give that SRAM a power at the engine, where it sits only inside the partitions. They stay open with the
  reason ``tool:``, and ``make power`` and ``make ir-engine`` stand in.
* ``levels`` passed once the partition's own run had passed on the same GDS (run 14).

Drop at the bumps
-----------------

``make ir-engine`` solves both rails of the routed engine from the bump feed points, with the workload's activity
on the top's cells, each partition at the 41.1 mW of its own sign-off run and each top-of-book SRAM at 3.5 mW.
With one 1.6 um strap a net on M8 and on M9, the worst drop was 2.60% on VDD against the top's 2.0%.
Making M8 and M9 ideal in turn showed where it arose:

=================================== =========== ===========
Case (run 13 layout)                VDD drop    VSS drop
=================================== =========== ===========
as routed                           16.4 mV     14.1 mV
M9 without resistance               9.9 mV      8.5 mV
M8 without resistance               9.4 mV      11.1 mV
M8 and M9 without resistance        4.0 mV      6.2 mV
=================================== =========== ===========

M8 allows no strap wider than 2 um, so each bump row now has two 2 um M8 straps a net and each bump column three
2 um M9 straps (ef01434).
The drop fell to 10.1 mV (1.60%) on VDD and 9.3 mV (1.47%) on VSS, with one feed point on each strap under a bump.
A larger feed area under each bump would lower it further, and was not counted.

Not checked here: the partitions' own drop adds to these figures by the plan's split (0.294% in the partition's
sign-off), and the SRAM figures rest on typical-only views.
