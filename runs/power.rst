Power, SRAM enables and Vt mix of the final engine
==================================================

At SS (0.63 V, 100 C) release 1.1's engine draws 131.4 mW at full load, 45.6 mW with one partition busy and 5.3 mW
idle, standard cells and SRAMs together.
In the standard cells idle is 3.25% and partial load 34.19% of full load, against limits of 15% and 50%.
The figures are from ``make power`` in the closing ``make signoff`` of release 1.1 (run 42), on the final netlists of
the partition and of release 1.1's top with their extracted wires, and the TT figures from ``make power-tt`` on the
same layout (run 45).
``make power-negative`` runs the planted faults (run 45).
Release 1.0's figures (runs 30 and 32) are given beside them where they differ; the ECO added 372 cells to the top
and 0.03 mW at full load.

Activity
--------

Each of the three bench runs is simulated on the gate-level netlists of the engine and the partition, with the
kit's cell models copied under ``build/power/cells/`` for the LVT and SLVT names.
The bench passes on the netlists in all three runs, with the same windows as on the RTL:

========= ========================== ============= ==============================================
Run       Bench arguments            Window (ns)   Root and feed gates toggling, edges a cycle
========= ========================== ============= ==============================================
full      ``+test=workload +seed=1`` 4428 to 8877  all six at 1.996 to 1.998
partial   ``+test=partial +seed=3``  1902 to 6350  top and ``u_partition_2`` at 1.997, feed at 1.499
idle      ``+test=idle``             924 to 5372   none
========= ========================== ============= ==============================================

A second run of each test writes the activity of the DUT over the window.
The script gives each net's toggles and duty to every pin on the net, and all 240,717 nets of each file are found
in the design.
Clock pins take the simulated activity too, so a stopped gate counts as stopped.
The SRAMs' power is their Liberty power at the simulated accesses.

Power by level
--------------

Each leaf cell's power is summed by its level; the levels add up to the run's total.
A partition's figure is that of one copy (the four copies differ by under 0.1 mW at full load).

============================== ============ ============ ============ ============ ============ ============
Level                          Full, SS     Partial, SS  Idle, SS     Full, TT     Partial, TT  Idle, TT
============================== ============ ============ ============ ============ ============ ============
partition, standard cells      16.53-16.59  0.55 (15.89) 0.47-0.48    19.98-20.07  0.20 (19.25) 0.11
partition, SRAMs               12.80        0.64 (12.86) 0.64         12.80        0.64 (12.86) 0.64
top, standard cells            8.88         8.16         0.54         10.75        9.81         0.40
top, SRAMs                     5.11         5.10         0.26         5.11         5.10         0.26
engine, standard cells         75.13        25.69        2.44         90.85        29.66        0.84
engine, SRAMs                  56.31        19.89        2.84         56.31        19.89        2.84
engine, total                  131.44       45.58        5.28         147.17       49.55        3.68
release 1.0, engine total      131.41       45.57        5.27         147.14       49.54        3.67
============================== ============ ============ ============ ============ ============ ============

All figures are in mW.
In the partial run only ``u_partition_2`` is busy, and its figure is given in parentheses beside the idle copies'.
At TT the standard cells take more at load than at SS, because switching power grows with the supply (0.70 V
against 0.63 V), and less at idle, where leakage dominates and falls with temperature.
Idle power is mostly leakage.
In the partial run the top's own root gate stays open for the whole window, because the feed keeps arriving at 375
updates per 1,000 cycles.
The SRAM power rests on the typical-only views of the macros, is the same at both corners and is not part of either
ratio.

Sign-off's power beside the project's
-------------------------------------

============================================= ============== ==============================================
Full load at SS                               Engine         Partition
============================================= ============== ==============================================
sign-off (run 30)                             202.96 mW      45.50 mW (16.54 standard cells + 28.96 SRAMs)
``make power`` (run 30)                       131.41 mW      29.36 mW (one copy, 16.56 + 12.80)
============================================= ============== ==============================================

Both take the same window of the workload run (4,428 to 8,877 ns) and the same activity, and the standard cells
agree: 16.54 mW from sign-off against 16.53 to 16.59 mW for each copy from ``make power`` (within 0.3%), and in
the top 8.81 mW (clock, sequential and combinational power of the engine's own cells) against 8.86 mW.
The difference is in the SRAMs.
Their Liberty power differs by 1.2% in the partition (12.96 mW against 12.80 mW), a gap whose cause was not traced,
and sign-off adds to every SRAM's Liberty power the full-access power that the specification gives for the drop
analysis, 3.5 mW for each 256x128 and 2 mW for each 256x64 macro: 16 mW in a partition and 71 mW in the engine.
The project's figure is the Liberty power at the simulated accesses alone.
The engine's sign-off figure counts each partition at its own run's power, so it is the one to budget a supply for,
and the drop of both levels was measured at it.

Up to run 27 the sign-off averaged the workload run from its start to its end (10,134 ns), reset, fill and drain
included, and gave 40.36 mW for the partition and 180.7 mW for the engine.
Both levels now take the bench's window, as ``make power`` does.

SRAM enables
------------

An access is a cycle in which the logic asks an SRAM wrapper for a read or a write.
The requests and the RTL's chip enable (the macro's ``ce_in``) are counted on the RTL workload
(``+test=workload +seed=1``) by a monitor bound to every wrapper, and the enables and writes at the macro pins of
the final netlists in the gate-level workload run by a monitor bound to every macro.
Both count at each edge of the SRAM's own clock from the bench's cycle 8, once the reset synchronisers have cleared
the random power-up state.

=========================== ================ ================ ================ ========================
SRAM                        Enabled cycles   Reads            Writes           Enabled without access
=========================== ================ ================ ================ ========================
``u_tob_sram_0``            4,216            1,950            2,266            0
``u_tob_sram_1``            4,196            1,940            2,256            0
4 header SRAMs              3,337 to 3,379   1,768 each       1,569 to 1,611   0
16 bank SRAMs               2,223 to 2,417   1,153 to 1,262   1,060 to 1,155   0
=========================== ================ ================ ================ ========================

Every SRAM was enabled in the RTL only in cycles with an access, and its enables and writes at the netlist's macro
pins equal its accesses and writes in the RTL, for all 22 (run 42).

Vt mix and floorplan
--------------------

The counts leave out tap, fill and decap cells and take every other cell of each level's final DEF (run 42).

============== ======== =============== =============== ============
Level          Cells    RVT             LVT             SLVT
============== ======== =============== =============== ============
obe_partition  52,155   39,949 (76.6%)  11,297 (21.7%)  909 (1.7%)
obe_engine top 27,895   20,542 (73.6%)  6,850 (24.6%)   503 (1.8%)
============== ======== =============== =============== ============

The partition's utilisation is 57.6% after routing: 7,900.5 um2 of cells (taps included, fill and decap left out)
and 6,320.2 um2 of SRAMs in a core of 24,675.5 um2.
Both channels of the engine are 9.72 um wide, against 12 um, and the spine between the west and east partitions is
36.02 um; the top-of-book SRAMs stand 2.16 and 2.18 um from the nearest partition edge.

Planted faults
--------------

``make power-negative`` plants each fault below, and each check fails on it (run 32 on release 1.0's build, and run 45
on release 1.1's):

==================================================== ==========================================================
Fault                                                Check that fails
==================================================== ==========================================================
idle activity replaced by the workload's             idle at 100% of full load, over 15%
root gate output dropped from the partial activity   the gate takes its activity from propagation, not the
                                                     simulation
partial limit set to 30%                             partial load over 30%
idle run left out                                    no activity of the idle run
header wrapper with ``ce_in`` tied on                header SRAMs enabled without an access
idle run's macro pins given as the workload's        enables and writes at the macro pins differ from the RTL's
SLVT limit of 1%, channel limit of 9 um              SLVT over 1%, both channels over 9 um
==================================================== ==========================================================

The planted SLVT limit was 2% until the layouts of the new bank order came in under it (1.74% and 1.80%), when the
planted fault passed and the limit was lowered to 1%.
The split by level fails unless every cell is read back and the levels add up to the total within 0.1%; both guards
were seen to fail on a cell report cut in half.

Open
----

The gate-level runs have no delays, so glitches are not counted and combinational power is low by their share.
They start from random sequential tables with one seed, and only the three power runs of the bench were run on the
netlists.
The SRAM figures rest on typical-only views.
The SRAM check holds the enables to the logic's read and write requests, and it does not show that the data of
every requested read is used.
It leaves out the power-up edges before the bench's cycle 8.
