Closure of both levels
======================

Runs 24 to 33.
Run 20 left the engine open on its mutant draw, and on power and IR, which the command refused under the earlier
limits.
Since then the node store serves reads ahead of queued writes (RTL frozen again at 93ef885), the locked limits name
only the top-of-book SRAMs in the engine's power, both outlines are frozen, and the flow gained a hold ECO stage and a
stronger engine grid.
This record follows each miss to its cause and fix, and ends with the closing ``make signoff``.

First sign-off after the RTL change
-----------------------------------

Run 24 laid both levels out from the working files of ae30688 and ran the whole sign-off of each.
The partition passed every check.
The engine failed three checks: ``design``, because the bench listed 13 runs where sign-off allows 12; ``ir``, at
3.43% on VDD against the engine's 2.0%; and ``mutants``, at 25 of 30.
Run 24's build folder is gone, so its report lines are not quoted here.

The forwarding run was a thirteenth bench run, so its four cases now open the ``races`` run (fc27660).
The mutant draw is taken up below.

Engine drop
-----------

The command's IR check, now that it runs on the engine, fed the grid from the bump points of
``signoff/obe_engine.toml`` and measured 3.43% on VDD, against 1.60% from ``make ir-engine`` on the same layout.
The two differ in the model, not the layout.
The command takes each partition's current at the partition's middle column and uses the kit's sheet resistance of
0.401 ohm a square on M7, M8 and M9, while ``make ir-engine`` spreads each partition's current over its M6 pins and
uses the extraction rules' resistance of M8 and M9, which is far lower.
In the command's model the current of each partition ran along one M7 strap for up to 12.5 um to the next M8
bundle, which set the drop.

The grid was strengthened at 6353090: M7 straps of 0.544 um (M7's widest) every 5.4 um for each net, one 2 um M8
strap for each net every 12.5 um, and three 4 um M9 straps under each bump column, 2.4 um apart.
At 1.2 um apart the grid generator had built only one strap of an M8 bundle and two of an M9 bundle, without a
message, so the straps now stand 2.4 um apart and every one is built (ae30688).
The bump feed points were written again for the new M9 straps (bcd67d5).
Run 25 gave 1.15% on VDD and 1.33% on VSS from the command.

=================================== ============= ============= ============
Engine drop at the bumps            VDD           VSS           Run
=================================== ============= ============= ============
command, old grid                   3.43%         \-            24
command, new grid                   1.29%         1.50%         30
``make ir-engine``, old grid        1.603%        1.473%        20
``make ir-engine``, new grid        0.695%        0.622%        30
=================================== ============= ============= ============

The requirement shares 3% a rail at 1.25 times full load between the levels.
Run 30's command figures are higher than run 25's on the same grid because the sign-off now averages power over
the workload's full-rate window (c9ecb79): each partition draws 45.50 mW there, against 40.36 mW over the whole run
with its reset, fill and drain, and the engine 203.0 mW against 180.7 mW.
``make ir-engine`` takes the same 45.50 mW for each partition.

The requirement shares 3% a rail at 1.25 times full load between the levels.
With the partition's own drop (run 30: 0.302% on VDD, 0.316% on VSS) the hierarchy takes
(0.302 + 1.295) x 1.25 = 2.00% on VDD and (0.316 + 1.501) x 1.25 = 2.27% on VSS, within 3% on each rail.

Hold
----

Detailed routing moves the hold slack of the scan hops by a few ps against the estimate that global routing
repairs to, so routing alone left less hold at FF than the +8.6 ps (partition) and +7.3 ps (engine) of run 20.
The new stage ``5_3_eco`` (``flow/eco.tcl``, ae30688) times the routed design on its extracted wires and, where FF
hold is below 10 ps, inserts hold buffers, routes the changed nets again and extracts anew; the views, flat timing,
power and the drop check read its parasitics.
In the layouts of run 30:

=============== ==================== ==================== ============== ==========
Level           Routed, setup / hold After ECO             Hold buffers   Violations
=============== ==================== ==================== ============== ==========
obe_partition   +45.7 / +9.7 ps      +45.6 / +13.1 ps     1,150          0
obe_engine      +75.7 / +7.0 ps      +75.6 / +13.5 ps     1,113          0
=============== ==================== ==================== ============== ==========

These are the flow's own figures (setup at SS, hold at FF); sign-off reads +52.0 / +12.7 ps and +79.6 / +13.3 ps.

What now limits hold at FF is the scan hop between neighbouring flops on one clock leaf: the worst path in both levels
runs from one flop's ``QN`` straight to the next flop's ``SI``, repaired to the stage's 10 ps target, and sign-off
reads it 2 to 3 ps better.

.. code-block:: text

   Startpoint: u_contexts.predecessor_valid[3]$_SDFFE_PP0P_
   Endpoint: u_contexts.g_context[6].u_context.state[3]$_SDFFE_PP0P_
     0.1681 v u_contexts.g_context[6].u_context.state[3]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_L)
                                       0.0128   slack (MET)

Mutants
-------

The engine's draw of run 27 caught 25 of 30.
Four survivors keep a root gate open or drop a cycle of reset hold, which changes only clock power, and no port
shows them: ``u_partition_2``'s ``busy`` terms from ``result_tx`` and from its event counting held at 1, its
``reset_held`` held at 0, and the top's ``res_wake_held[2]`` held at 1.
The fifth held ``!match[later]`` at 1 in the forwarding select of ``u_partition_3``, bank 1.
In the mutated netlist that term is the one that keeps entry 1 from being selected when entry 2 also matches, so it
shows only when the two youngest writes of a full queue go to the row being read.
Case d puts two writes of one row in a queue, mostly in entries 0 and 1, and never filled a queue.

Case e (6f8e35e) modifies a series' best three times and then reads it with the add of a new best, so that the
read meets a queue of three writes to its row; the youngest carries quantity 20, and the two youngest ORed give 30
at the top-of-book port.
A full queue needs the bank read in every cycle from the first write to the read, which the reader walks give only
in some orders: tried with each of the ten reader series first and with other fills, the queue filled in bank 2
only, or in banks 1 and 2 when the walks start from the sixth reader series, which case e now does.
Every partition then has 18 such captures in bank 1 and 7 in bank 2, and none in banks 0 and 3.

.. code-block:: text

   races (+test=races +seed=11):
     all banks: 107646 captures, 1473 forwarded (1.37%), 372 multi-match, 1472 changed the bank data, 0 wrong, port checks pass
     partition 3: 0 18 7 0 tail-pair captures in banks 0 to 3
     case e spacing 0: 12 of 48 pairs met a queued write, 196 forwarded, 76 multi-match, 32 tail-pair, 196 changed, by bank 16 96 72 12

With the select between the two youngest entries dropped in every copy, ``make bench-forward-negative`` fails at the
ports in case e (quantity 30 for 20).
The engine's mutant draw then caught 26 of 30 (run 29), and the pending row was removed.
The four survivors that only touch clock power stay; the design was not changed for them.

Closing sign-off
----------------

Run 30 is ``make signoff`` in a fresh clone of c9ecb79, with an empty build folder and the locked limits beside it,
on eight threads.
It rebuilt both levels from synthesis to GDS, signed each off with ``--record``, ran every check of the project's own
and wrote ``runs/signoff.csv``, which is committed from it.
Both levels give SIGNOFF PASS and every own check passes:

.. code-block:: text

   SIGNOFF PASS obe_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS obe_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: every level and check passed

The lines of the checks that were open in run 20:

.. code-block:: text

   obe_engine  mutants  all      86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
   obe_engine  mutants  control  85 % (at least 70), 17 of 20 caught (0 others proved equivalent, 1 set aside)
   obe_engine  power    total    203 mW on the run test=workload,seed=1, mode func, corner SS
   obe_engine  ir       drop/VDD 1.2946 % (at most 2), 8.16 mV at u_partition_0 (64.611, 302.488)
   obe_engine  ir       drop/VSS 1.5014 % (at most 2), 9.46 mV at u_partition_3 (229.419, 99.44)
   obe_partition ir     drop/VDD 0.3019 % (at most 0.4), 1.9 mV at u_header_sram.u_macro (64.358, 79.296)
   obe_partition ir     drop/VSS 0.31619 % (at most 0.4), 1.99 mV at u_header_sram.u_macro (64.358, 78.912)

The engine's four surviving mutants are the four named above that only touch clock power.
The layouts repeat exactly for the same thread count: the slack, skew, cell and area figures equal those of run 27
on the same design files, and ``make images`` on run 30's build redraws both pictures byte for byte.

.. image:: ../doc/images/obe_engine.png
   :alt: Run 30's routed engine: four mirrored partitions around the spine, M7 and M9 supply straps

.. image:: ../doc/images/obe_partition.png
   :alt: Run 30's routed partition: its five SRAMs, placement density shaded, M6 straps

======================================== ======================== ========================
Figure                                   Run 20 (26ccf64)         Run 30 (c9ecb79)
======================================== ======================== ========================
obe_partition verdict                    SIGNOFF PASS             SIGNOFF PASS
obe_engine verdict                       open                     SIGNOFF PASS
partition logic cells                    43,151                   42,585
partition setup (SS) / hold (FF)         +50.8 / +8.6 ps          +52.0 / +12.7 ps
engine setup (SS) / hold (FF)            +119.0 / +7.3 ps         +79.6 / +13.3 ps
partition rate, per 1,000 cycles         545                      573
engine mutants                           25 of 30                 26 of 30
engine power, sign-off                   refused (``tool:``)      203.0 mW
engine drop, sign-off, VDD / VSS         refused (``tool:``)      1.29% / 1.50%
engine drop, ``make ir-engine``          1.603% / 1.473%          0.695% / 0.622%
partition drop, worst rail               0.294%                   0.316%
forwarded node reads in ``races``        0 (unreachable)          1,473 of 107,646
======================================== ======================== ========================

The engine's setup slack is 39.4 ps below run 20's and still positive at every corner; its cause was not traced,
since the target is met.
Flat timing across both levels (``make flat-timing`` in run 30) gives +45.6 ps inside a partition, +82.7 ps across
its edge and +72.5 ps in the top at SS, and +13.1, +72.6 and +12.7 ps of hold at FF.
The drop of ``make ir-engine`` fell with the stronger grid, though it now takes each partition at its sign-off
power over the workload's window (45.50 mW, against 40.36 mW over the whole run).

Release runs
------------

Run 31 ran each level again with ``--release``, each into a folder of its own, on run 30's build:

.. code-block:: text

   SIGNOFF PASS obe_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS obe_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff`` and ``make handoff-check`` then passed on the same build, and ``make handoff-check-negative``
failed the check on each of its four planted views (a LEF without ``ring_in_valid``, a missing FF corner, a Liberty
without the arcs of ``tob_tvalid``, a truncated Liberty).
The views, from the ``MANIFEST`` that ``make handoff`` writes (bytes and SHA-256):

.. code-block:: text

   # file                                 view      level         corner      bytes sha256
   obe_partition/obe_partition.gds        gds       obe_partition all      98205502 a5c046798cb2a5cea4bd65f9a524dc6efb77242715da9109d18a83bf9ac56de2
   obe_partition/obe_partition.lef        lef       obe_partition all         58952 008136b96f08905a4eeb2022d936f642346fe0110153192b5d50e7db4a7dd968
   obe_partition/obe_partition.v          netlist   obe_partition all       7138903 5663896670986594b0720c49a1c0f514ecf882e7c877e112209750202d663411
   obe_partition/obe_partition.spef       spef      obe_partition all      78797216 7ecda566fc0b387fde1790d157d5af41cd5c7529a1408b1bc09f4b301909f24f
   obe_partition/obe_partition.func.sdc   sdc-func  obe_partition all          4793 cc449a64af435b6e0e01c15a9da50b8bdd1da5b8fb3572e3664421cbc5a59fa6
   obe_partition/obe_partition.shift.sdc  sdc-shift obe_partition all          4240 496289e4165f1ffed0655a3edf1d9e14fa921867871217227eeb84a68ad5efc4
   obe_partition/obe_partition_SS.lib     liberty   obe_partition SS        1010940 e706a11794475fc453baf1f34df7766218eb13d570d2ff824dcadc2689dedabd
   obe_partition/obe_partition_TT.lib     liberty   obe_partition TT         975606 c0d09bdfcccbc41b21beed3038d76c70ff881878aedfb55ccf793764902aa44b
   obe_partition/obe_partition_FF.lib     liberty   obe_partition FF         991376 3d48a65068616105bdf27a2b653e0fa50156718bed19eb41876eb2087a34eccf
   obe_engine/obe_engine.gds              gds       obe_engine    all     139046554 e7cf42a8213d65c92314457c46e7ab6c5a60377c02fbee49493a9db1ef5cd071
   obe_engine/obe_engine.lef              lef       obe_engine    all         64193 dfc296058ff8371054330042f4029503f0c2cb770cc10bff9eff6778dae41489
   obe_engine/obe_engine.v                netlist   obe_engine    all       3717132 2c4a5619be5c5a02a82328a0c823e1086d143d08816f3fd8d7b82f5bcb53dcf7
   obe_engine/obe_engine.spef             spef      obe_engine    all      39938027 bfd9141631a48186070bd41dfb2fab74a860e78d1c1051807204f605d6c80d27
   obe_engine/obe_engine.func.sdc         sdc-func  obe_engine    all          5130 2441df2921ad4822a6957e72bd75d1a55e6286e99e2f623e1d1468435b3d0a2e
   obe_engine/obe_engine.shift.sdc        sdc-shift obe_engine    all          4425 ce25b4ea3dc9915f0709c5f13ccafbe700b698daedb09296fa2733c49f1329d8
   obe_engine/obe_engine_SS.lib           liberty   obe_engine    SS        1053354 2d54d92e8c69b227eb7e8d1968660ceffcf602d6bef1c26d0d3e3b24e26547ae
   obe_engine/obe_engine_TT.lib           liberty   obe_engine    TT        1048111 bb4cd11fd7a23c4121fbf8dd7cabb515420e9df95fb53b893d15cfbb02562962
   obe_engine/obe_engine_FF.lib           liberty   obe_engine    FF        1040348 e0747a78faaa0e140c8d81e94fd11780b73205e9c76f3f7b003a987c7afc713b

The two GDS checksums above include the time of writing, so no rebuild can match them.
Since 793917c the GDS is written with zeroed dates: run 40 and the closing run of release 1.1 (run 42) rebuilt
these layouts and gave ``b81c192043635cb78810df1a7d230ff2f0edb5d86876de1675d6ea5b58e5da21`` for the partition and
``096f69d1acd1c0883f1546721f052be010ad35a45b3d38182568b7c3432c4704`` for release 1.0's engine, equal to the files
above once their dates are zeroed; the other views above rebuild byte for byte (run 40).

The clock insertion that the check reads from the engine's views, at a rising edge with 0 ps transition, from the
earliest to the latest register: ``clk`` 367.1 to 442.8 ps at SS, 269.0 to 326.6 ps at TT and 211.9 to 259.3 ps at
FF; ``ring_clk`` 229.0 to 249.4, 168.2 to 180.9 and 133.1 to 141.5 ps.

Run 33, a dry run of the test command in a fresh clone of c9ecb79 with an empty HOME on six threads, alongside run
30, passed 13 of 13 steps in 25 minutes, the function sign-off of both levels with coverage and mutants among them.
