The 1 GHz trial and the flow's view of timing
=============================================

Runs 60 to 64.
Release 1.3 adds a 1 GHz grade, which must sign off the layouts that also sign off at 900 MHz.
Release 1.2's sign-off left +40.0 ps in the partition and +73.2 ps in the engine at 1.111 ns (run 55), so at 1.0 ns
the partition needed about 71 ps more and the engine about 38 ps more, and the flow's own timing read both levels
13 to 20 ps worse than the sign-off.
Before any path was judged at 1.0 ns, the flow was made to time what the sign-off times.

The flow's extraction
---------------------

Run 60 compared, net by net, the extraction that the flow wrote after routing with the sign-off's extraction of the
same layout (release 1.2, run 55).

=================================== ============== ==============
Partition, release 1.2              Flow           Sign-off
=================================== ============== ==============
total capacitance                   73.81 pF       67.96 pF
of which coupling                   21.37 pF       37.10 pF
total resistance                    17.66 Mohm     17.98 Mohm
=================================== ============== ==============

The flow read 8.6% more capacitance.
A fit of each net's excess capacitance to its wire length by layer places it on the lower layers:

=========== ================ ================ ===================
Layer       Partition, fF/um Engine, fF/um    Partition, total
=========== ================ ================ ===================
M2          +0.041           +0.027           +2.07 pF
M3          +0.015           +0.018           +1.59 pF
M4          +0.014           +0.009           +1.22 pF
M5          +0.011           +0.010           +1.03 pF
M6          -0.003           0.000            -0.17 pF
M7          \-               -0.010           \-
=========== ================ ================ ===================

By length, nets under 1 um carried 22% more capacitance in the flow, nets of 1 to 5 um 16%, of 5 to 20 um 11%, of
20 to 100 um 7% and longer nets 4% (the engine: 25%, 19%, 11%, 5% and 3%).
The flow extracted in the router's own extractor with the kit's rules.
Its result did not move with the cut layers' resistance, the rules' model index, a coupling threshold of 0.1 fF, a
context of 5 or 10 layers, a coupling reach of 12 or 30 tracks, exact pricing of every net, or any of the
extractor's five versions (the older three gave +6.2%).
Run in OpenROAD with the same rules, the layout's DEF and the kit's via resistances, as the sign-off runs it, the
extraction equals the sign-off's in every net's capacitance and resistance.
The flow now extracts each routed stage that way (``flow/extract.tcl``), so the hold ECO and the timing views see the
sign-off's wires.

Two smaller parts of the gap remain in the flow's own session, and both read pessimistic.
The router's timer reads some of the partition's coupled SLVT paths slower than the sign-off's timer on the same
netlist and extraction: alone, the partition's path into ``u_contexts.g_context[8].u_context.state[0]`` took 33.7 ps
in the router and 43.2 ps in the sign-off.
The flow's session also loads both corners, so the port budgets' reference register is chosen over both, and the
engine's ``tob_tready`` paths read 38.8 ps in the flow where the sign-off's worst path is 49.8 ps (run 63).
Flat timing therefore runs in the sign-off's timer (``sta``), one corner a session, on each level's sign-off netlist
and extraction.

Flat timing on the sign-off's extraction
----------------------------------------

Run 61 timed release 1.2 flat with the sign-off's netlists and extraction, and then each level's five worst
sign-off end points again.

================== =========== =========== ===========
Flat, release 1.2  Inside      Across      Top
================== =========== =========== ===========
setup at SS        +40.0 ps    +112.5 ps   +73.2 ps
hold at FF         +11.9 ps    +75.1 ps    +10.1 ps
================== =========== =========== ===========

Before, on the flow's extraction and in the router's timer, flat timing had given +26.6 ps inside a partition and
+52.4 ps in the top (run 55).
Each level's five worst sign-off end points, setup at SS and hold at FF, time flat exactly as in the sign-off
(every difference under 0.05 ps); the partition's port paths are left out of that comparison, since flat timing
gives them the top's real drivers and loads.
In the router's timer, with the same netlists and extraction, the partition's worst end points had read up to
9.5 ps worse.
``make flat-timing`` now fails when any of those end points differs from its sign-off by more than 1 ps, and
``make flat-timing-negative``, which shifts the partition's sign-off slacks by 5 ps, must fail it.

The constraints' merged mode
----------------------------

The flow's functional constraints leave ``scan_en`` and ``test_mode`` free, so that the shift hops get hold repair.
The engine's flow had timed a path from ``test_mode`` through the reset synchroniser's bypass at -4.1 ps (run 55),
which no sign-off mode has, since both hold ``test_mode`` and ``scan_en`` by case analysis.
The merged mode now leaves paths from those two ports out, with that reason written beside the exception, and the
flow's worst path of each level at 1.0 ns is a functional one of the sign-off's classes.

Trial at 1.0 ns
---------------

Run 62 synthesized release 1.2's RTL against 1.0 ns and placed and globally routed both levels with the whole flow:
scan flops, clock gates, spare cells, OCV derates and uncertainty in.
Synthesis gave 32,081 logic cells in the partition (31,724 at 1.111 ns) and 13,237 in the top (13,311).
``make path-groups`` sorts every end point's worst setup path at SS into groups and gives the worst of each.

========= ==== ===== ===== ===== ===== ===== ===== ====== ====== =====
Level     < 0  < 25  < 50  < 75  < 100 < 150 < 200 < 300  >= 300 Worst
========= ==== ===== ===== ===== ===== ===== ===== ====== ====== =====
partition 0    25    74    112   194   1,492 1,577 1,075  14,434 +11.6
engine    0    4     9     41    121   252   400   642    10,642 +12.2
========= ==== ===== ===== ===== ===== ===== ===== ====== ====== =====

End points by setup slack in ps at global route.

=========================== ========= ====== ======= ========== ======== ===================================
Group                       Level     Worst  Stages  Cells, ps  Wire, ps Limited by
=========================== ========= ====== ======= ========== ======== ===================================
price compare, next state   partition +11.6  25      775        7        logic depth
forwarding into walk regs   partition +106.3 11      701        46       logic depth, 97 um
bank and header SRAM reads  partition +23.2  15      627        18       logic depth
SRAM inputs                 partition +17.9  20      768        18       logic depth
links in / out              partition +217.3 5 / 3   175 / 163  1 / 3    \-
root gate enable            partition +53.1  7       386        11       logic depth
clock gate enables          partition +29.3  20      553        18       logic depth
other (counters)            partition +15.9  31      783        9        logic depth
root gate enable            engine    +116.6 9       450        17       \-
feed ports                  engine    +41.4  5       151        20       port budget
top-of-book ports           engine    +19.6  9       306        15       port budget, 104 um
links to / from partitions  engine    +265.9 4 / 16  297 / 646  21 / 13  \-
scan ports                  engine    +12.2  3       84         23       distance, 366 um
top-of-book SRAM reads      engine    +166.6 14      456        46       \-
other (counters)            engine    +57.9  26      796        4        logic depth
=========================== ========= ====== ======= ========== ======== ===================================

No group fails at 1.0 ns, so none is classed by a failing cause.
Every tight group spends its time in gates rather than wire, and none is limited by its clock: the price compare of
the walk contexts, 25 gates from a held price bit into the next state, is the partition's tightest, and the engine's
tightest are the scan ports across the spine and the ``tob_tready`` paths.
The root gates' enables, which have the least time and the largest load, met 1.0 ns with 53.1 ps in the partition and
116.6 ps in the engine.

Routed at 1.0 ns
----------------

Run 63 routed both levels at 1.0 ns with the extraction of run 60's fix and signed off their timing with the 1 GHz
configurations (``--only timing``).

================== ================== ================== ====================
Level              Flow, SS setup     Sign-off setup     Sign-off hold (FF)
================== ================== ================== ====================
partition          +36.8 ps           +37.2 ps           +12.2 ps
engine             +38.8 ps           +49.8 ps           +13.0 ps
================== ================== ================== ====================

On the sign-off's extraction the partition's groups met 1.0 ns with these margins: price compare +36.8 ps, header
SRAM read +48.1 ps, SRAM inputs +65.2 ps, forwarding +124.6 ps, links in +223.2 ps and out +197.4 ps, root gate
enable +100.3 ps (+173.6 ps from ``wake_q``).
In the engine: ``tob_tready`` +38.8 ps, scan ports +46.2 ps, result links into the merge +102.2 ps, dispatch links
+316.0 ps, root gate enable +182.2 ps.
The partition's sign-off at 1 GHz first failed ``sdc`` on its core scan ports, whose configuration still asked
600 ps; the 1 GHz configuration now asks 489 ps of them, like the links.

Run 64 synthesized the partition at 12, 14, 16 and 20 contexts against 1.0 ns: 32,081, 35,149, 38,937 and 45,134
logic cells, so ``WALK_CONTEXTS`` stays 12 by the sizing rule.

Result
------

The grade needs no RTL change: every group meets 1.0 ns with the whole flow, and the tightest paths are limited by
logic depth with margin.
The RTL stays that of release 1.2, and the closing layouts are built by the flow at 1.0 ns.
