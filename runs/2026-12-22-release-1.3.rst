Sign-off of release 1.3
=======================

Runs 65 to 69.
Run 65 is ``make signoff`` from a clean checkout of commit 8a72ec3 in a folder of its own, with the locked limits
beside it and the layouts built by the flow at 1.0 ns (the same DEFs as run 63's).
It signed off the partition's two grades side by side and then the engine's: ``obe_partition``,
``obe_partition_1ghz``, ``obe_engine`` and ``obe_engine_1ghz`` each gave SIGNOFF PASS, with the figures recorded in
``runs/signoff.csv``.
Two faults showed in it, and both were fixed before any own check was counted:

- ``obe_engine`` named no partition report, so the command took the 1 GHz partition's run for the engine's levels
  check and counted each partition at that run's 39.37 mW, where the 900 MHz run gives 35.49 mW.
  The configuration now names ``build/signoff/obe_partition/report.json`` (commit 40dbdc9).
- Flat timing, run ahead for the 1 GHz grade, failed on the top's port paths: flat, with the partitions' registers
  counted in, the mean clock arrival that the port budgets count from moved to a partition register, so
  ``tob_tready`` read -3.5 ps of hold at SS and its setup end points 26.5 ps more than the engine's sign-off.
  Each level's sign-off judges its port paths, and flat timing now leaves the top's out (commit a5d631f).

Run 68 then signed off ``obe_engine`` again in the same checkout and build at a5d631f (SIGNOFF PASS, figures
recorded), and ran the project's own checks at both grades (``make signoff-checks``).
Every check passed but the summary of 1 GHz flat timing, whose shell line read the level's name with the grade's
suffix as one variable and failed after flat timing itself had passed; ``make flat-timing GRADE=1ghz`` passes at
fe49ff7, which mends it.
Flat timing's total negative hold slack at SS (-3.5 ps) still counts the top's port paths, which it leaves out of
every worst slack and comparison.
Run 66 is the spare ECO test and run 67 the walk context bench and its mutant draw (*Glaucous-OBE design review*,
K3 and K4).
Run 69 gives SIGNOFF PASS for all four configurations with ``--release``, and builds and checks the hand-off views.
Once the builds of runs 65 to 70 had been lost with the machine's cache, run 71 ran ``make signoff`` again in a new
clone of commit 44e9805 with an empty build folder.
The flow rebuilt both layouts, all four configurations gave SIGNOFF PASS, every own check passed at both grades, and
every figure in ``runs/signoff.csv`` and in the power, drop, port skew, Vt mix and flat timing reports came out as in
runs 65 and 68.
Run 72 is ``bash .ci/run`` in another clone with an empty HOME (18 passed, 0 failed).
The hand-off was not built again after run 69.

Before and after
----------------

================================== ============================= =============================== ===============================
Figure                             Release 1.2 (run 55)          Release 1.3, 900 MHz            Release 1.3, 1 GHz
================================== ============================= =============================== ===============================
Partition setup (SS), hold (FF)    +40.0 ps, +11.6 ps            +148.2 ps, +12.2 ps             +37.2 ps, +12.2 ps
Top setup (SS), hold (FF)          +73.2 ps, +10.1 ps            +105.8 ps, +13.0 ps             +49.8 ps, +13.0 ps
Flat setup at SS (in, across, top) +26.6, +112.5, +52.4 ps       +148.2, +213.3, +176.0 ps       +37.2, +102.3, +65.0 ps
Flat hold at FF (in, across, top)  +12.3, +75.8, +10.4 ps        +12.3, +73.0, +13.0 ps          same
Port registers from the mean       10.5 ps, 5.0 ps               11.4 ps, 9.5 ps                 same
Partition logic cells              31,724                        32,081                          same layout
Partition placed cells             47,469 (640 spare)            47,316 (640 spare)              same layout
Top logic cells                    13,311                        13,237                          same layout
Top placed cells                   24,315 (320 spare)            23,623 (320 spare)              same layout
Logic cells over all levels        140,207                       141,561                         same layout
Placed cells over all levels       214,191 (2,880 spare)         212,887 (2,880 spare)           same layout
Cell area, partition and top       7,269 and 3,797 um2           7,235 and 3,738 um2             same layout
Partition outline (die)            122.85 x 184.68 um, 22,688    unchanged                       same layout
Engine outline                     282.15 x 383.40 um, 108,176   unchanged                       same layout
Partition utilisation              54.24% placed, 60.8% routed   54.3% placed, 60.6% routed      same layout
Standard cells at full load        28.51 mW                      28.07 mW                        31.00 mW
Partial and idle load              39.57% and 8.23%              39.96% and 8.91%                39.48% and 8.19%
Partition power (sign-off)         35.45 mW                      35.49 mW                        39.37 mW
Engine power at the workload       158.21 mW                     158.17 mW                       175.42 mW
Partition drop (VDD, VSS)          0.223%, 0.278%                0.310%, 0.262%                  0.345%, 0.290%
Engine drop (VDD, VSS)             1.366%, 1.177%                1.368%, 1.178%                  1.517%, 1.307%
Hierarchy at 1.25 times            1.99%, 1.82%                  2.10%, 1.80%                    2.33%, 2.00%
Engine drop, own script            0.617%, 0.584%                0.617%, 0.538%                  0.686%, 0.597%
SLVT, partition and top            1.58%, 2.69%                  2.71%, 2.81%                    same layout
Contexts, partition rate           12, 573 per 1,000 cycles      12, 573 per 1,000 cycles        12, 563 per 1,000 cycles
Best-update latency                13 cycles                     13 cycles                       13 cycles
Coverage (lines, branches)         99.75/99.68%, 99.61/99.53%    99.75/99.68%, 99.61/99.53%      99.75/99.68%, 99.81/99.77%
Mutants (all, control)             28/30 18/20, 27/30 16/20      28/30 18/20, 27/30 17/20        28/30 18/20, 27/30 17/20
================================== ============================= =============================== ===============================

The 1 GHz figures of power and drop are at the 1 GHz workload and the SRAM powers of that grade.
The port register figures are the partition's and the engine's, and the mutant figures those of the partition and the
engine by all benches (at a release the engine's control draw counts 16 of 20, by the main bench alone).

Worst paths at 1.0 ns
---------------------

The partition's worst setup path at 1.0 ns runs from a context's held row bit (``u_contexts.g_context[4].u_context.current_row[3]``,
the node's price) through the price compare into the context's next state (``state[2]``), +37.2 ps.
Logic depth limits it: 24 gates and about 775 ps of cells against 6 ps of wire, as in the trial (run 63).
The engine's worst setup path at 1.0 ns runs from ``scan_in[0]`` to partition 0's scan input in ``func``, +49.8 ps,
where the port's budget is half the period and the wire crosses 366 um from the south edge; the next is
``tob_tready`` into the top-of-book output register, +54.1 ps, limited by the port's 500 ps budget.
The engine's worst path between registers is +65.0 ps in flat timing.
No path is limited by the clock tree, and no useful skew is used.

Not done here
-------------

No layout was built at 900 MHz apart, since the 1.0 ns layouts pass both grades.
``make power-tt`` was not run on release 1.3's layouts.
The SRAMs still have typical views only, so the paths that touch them and their power are estimates.
