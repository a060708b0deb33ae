Full sign-off of the partition
==============================

``signoff run signoff/obe_partition.toml --record -j 8`` ran on commit 60dfe1d, with the routed layout of the
partition route record (``build/obe_partition/6_final.def`` and ``6_final.gds``) and the synthesised netlist of the
same logic, in 26 minutes.
Every check passed but the mutant draw over all modules:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 352 s
   PASS  slack        42 of 42 items passed, 400 s
   PASS  crossings    5 of 5 items passed, 416 s
   PASS  equiv        6 of 6 items passed, 435 s
   PASS  rtl          6 of 6 items passed, 726 s
   PASS  bench        16 of 16 items passed, 915 s
   PASS  coverage     3 of 3 items passed, 1003 s
   PASS  routing      6 of 6 items passed, 1062 s
   PASS  power        4 of 4 items passed, 1227 s
   PASS  clocks       16 of 16 items passed, 1278 s
   PASS  gatesim      24 of 24 items passed, 1371 s
   PASS  drc          3 of 3 items passed, 1449 s
   PASS  ir           2 of 2 items passed, 1450 s
   FAIL  mutants      1 of 2 items passed, 1576 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside)
   SIGNOFF FAIL obe_partition (not signed off): 27 passed; failed: mutants

============================== ============================ ================================
Figure                         Value                        Limit
============================== ============================ ================================
setup slack, func, SS          +50.8 ps                     0
hold slack, FF (both modes)    +8.6 ps                      0
clock latency, mean            276 ps
clock skew                     27.1 ps
port registers from the mean   22.2 ps                      55 ps (5% of the period)
clock slew at TT               27.7 ps                      60 ps
power at the workload          41.1 mW (27.3 mW in SRAMs)
leakage                        1.05 mW
static IR drop                 0.294% (1.85 mV)             0.4%
utilisation                    57.0% of 128.79 x 193.32 um
placed cells                   50,719 (43,151 logic cells)  72,000 synthesised
router violations              0                            0
============================== ============================ ================================

Figures that rest on the SRAMs' typical-only views (paths through them, their power) are estimates.

Before this run
---------------

The run before it, on the same layout, failed three checks besides: ``gatesim``, ``crossings`` and ``record``.

``gatesim`` failed every run on both netlists at the first clock edge.
The bench held ``rst_n`` low from time 0, so the reset synchronisers, whose clear is asynchronous, kept their random
power-up state until the first edge, and the checks inside the RTL read that state.
The bench now drops both resets an eighth of a period after time 0 (commit 60dfe1d), and the one-access check of
each SRAM moved from the wrapper, which has no reset, into the level that holds it, where it runs only out of reset
(commit 5130a57).
All twelve runs then passed from three random starts on the RTL in Verilator, and ``gatesim`` passed here.

``crossings`` found 362 crossings with no entry: the two reset synchronisers, the ring node's request, acknowledge
and reset-report synchronisers, and the 352 bits of the held counter snapshot.
The configuration now lists them (commit 3abf540), and the check passes.

``record`` had no row, and this run wrote ``runs/signoff.csv``.

Mutants
-------

The five survivors of the draw over all modules:

====== ========================================================================================================
No.    Change and why the bench missed it
====== ========================================================================================================
6      a commit's count of writes into bank 2 loses one slot; no run put two writes of one commit into bank 2
       together with a read waiting there
8      bit 31 of a counter stuck at 0; no run counts past 2^31
12     initialisation stops one row early, leaving header row 255 and node row 255 of each bank as they were
17     the partition's root gate clocked on the falling edge, which shifts the partition by half a cycle
22     an add that hits a node at its price saves the target; the following commit writes nothing that differs
====== ========================================================================================================

The bench then gained two checks: ``core_reset`` puts a level on the last header row of every partition before the
reset and expects it gone after, and ``latency`` holds each partition to the plan's 10 and 13 edges exactly.

Second run
----------

The same command ran again on commit f745f99, with the two new bench checks and the same layout, in 35 minutes.
Every check passed, the mutant draws with 27 of 30 over all modules and 18 of 20 in control logic, and the figures
above were unchanged:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2065 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       26 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS obe_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The three survivors left over all modules are mutants 6, 8 and 22 of the table above, and the two in control logic
hold a header verdict term and one age-order term at a constant.
