Power, SRAM enables and Vt mix of the final engine
==================================================

At SS (0.63 V, 100 C) release 1.2's engine draws 84.9 mW at full load, 31.2 mW with one partition busy and 5.2 mW
idle, standard cells and SRAMs together, against 131.4, 45.6 and 5.3 mW in release 1.1 (run 42).
In the standard cells idle is 8.23% and partial load 39.57% of full load, against limits of 15% and 50%.
The figures are from ``make power`` in the closing ``make signoff`` of release 1.2 (run 55), on the final netlists of
both levels with their extracted wires.
The leaf clock gates stop the clock to every held word between its loads, so the standard cells' power at full load
falls from 75.13 to 28.51 mW, while idle power, mostly leakage, falls only from 2.44 to 2.35 mW and both ratios rise
(*Glaucous-OBE plan*, section Power).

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
The script gives each net's toggles and duty to every pin on the net, and all 216,155 nets of each file are found
in the design.
Clock pins take the simulated activity too, so a stopped gate counts as stopped.
The SRAMs' power is their Liberty power at the simulated accesses.

Power by level
--------------

Each leaf cell's power is summed by its level; the levels add up to the run's total.
A partition's figure is that of one copy (the four copies differ by under 0.1 mW at full load).

============================== ============ ============ ============
Level                          Full         Partial      Idle
============================== ============ ============ ============
partition, standard cells      6.02-6.12    0.53 (6.41)  0.46
partition, SRAMs               12.80-12.81  0.64 (12.88) 0.64
top, standard cells            4.23         3.30         0.52
top, SRAMs                     5.11         5.10         0.26
engine, standard cells         28.51        11.28        2.35
engine, SRAMs                  56.34        19.91        2.84
engine, total                  84.85        31.19        5.18
release 1.1, engine total      131.44       45.58        5.28
============================== ============ ============ ============

All figures are in mW at SS.
In the partial run only ``u_partition_2`` is busy, and its figure is given in parentheses beside the idle copies'.
Idle power is mostly leakage.
A busy partition's standard cells take 6.0 to 6.4 mW against 15.9 to 16.6 mW in release 1.1, and the top's 4.23 mW
against 8.88 mW.
In the partial run the top's own root gate stays open for the whole window, because the feed keeps arriving at 375
updates per 1,000 cycles.
The SRAM power rests on the typical-only views of the macros and is not part of either ratio.

Sign-off's power beside the project's
-------------------------------------

============================================= ============== ==============================================
Full load at SS                               Engine         Partition
============================================= ============== ==============================================
sign-off (run 55)                             158.21 mW      35.45 mW (6.46 standard cells + 29.00 SRAMs)
``make power`` (run 55)                       84.85 mW       18.83 mW (one copy, 6.02 + 12.81)
============================================= ============== ==============================================

Both take the same window of the workload run (4,428 to 8,877 ns) and the same activity.
In the top the standard cells agree, 4.25 mW from sign-off (clock, sequential and combinational power of the
engine's own cells) against 4.23 mW.
In the partition sign-off gives 6.46 mW against 6.02 to 6.12 mW for each copy from ``make power``, 5% to 7% more,
where release 1.1's layouts agreed within 0.3%, and this gap was not traced.
Most of the difference is in the SRAMs.
Their Liberty power differs by 1.5% in the partition (13.00 mW against 12.80 to 12.81 mW), a gap whose cause was not
traced either, and sign-off adds to every SRAM's Liberty power the full-access power that the specification gives
for the drop analysis, 3.5 mW for each 256x128 and 2 mW for each 256x64 macro: 16 mW in a partition and 71 mW in
the engine.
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
pins equal its accesses and writes in the RTL, for all 22 (run 55).
The counts are those of release 1.1, because every register loads in the same cycles as before.

Vt mix and floorplan
--------------------

The counts leave out tap, fill and decap cells and take every other cell of each level's final DEF (run 55), the
spare cells included (640 in the partition and 320 in the top, all RVT).

============== ======== =============== =============== ============
Level          Cells    RVT             LVT             SLVT
============== ======== =============== =============== ============
obe_partition  47,469   36,388 (76.7%)  10,330 (21.8%)  751 (1.6%)
obe_engine top 24,315   17,229 (70.9%)  6,431 (26.4%)   655 (2.7%)
============== ======== =============== =============== ============

The partition's utilisation is 60.8% after routing: 7,344.2 um2 of cells (taps included, fill and decap left out)
and 6,320.2 um2 of SRAMs in a core of 22,475.9 um2, against 57.6% in release 1.1's core of 24,675.5 um2.
Both channels of the engine are 9.72 um wide, against 12 um, and the spine between the west and east partitions is
36.02 um; the top-of-book SRAMs stand 2.16 and 2.18 um from the nearest partition edge.

Planted faults
--------------

``make power-negative`` plants each fault below, and each check fails on it (run 32 on release 1.0's build, run 45 on
release 1.1's and run 59 on release 1.2's).
It is not part of ``make signoff``:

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

Release 1.3
-----------

Release 1.3 signs off the same 1.0 ns layouts at 900 MHz and at 1 GHz, and ``make power`` runs once for each grade
on the sign-off's extraction (run 68), at SS:

=============================== =============== =============== ===============
Figure                          Release 1.2     1.3, 900 MHz    1.3, 1 GHz
=============================== =============== =============== ===============
standard cells at full load     28.51 mW        28.07 mW        31.00 mW
partial load                    39.57%          39.96%          39.48%
idle                            8.23%           8.91%           8.19%
SRAMs at full load              \-              56.32 mW        62.31 mW
partition (sign-off)            35.45 mW        35.49 mW        39.37 mW
engine (sign-off)               158.21 mW       158.17 mW       175.42 mW
SLVT, partition and top         1.58%, 2.69%    2.71%, 2.81%    same layouts
=============================== =============== =============== ===============

Release 1.2's standard-cell figures read the flow's extraction, and release 1.3's the sign-off's.
Leakage does not scale with the clock, so the idle share is highest at 900 MHz.
No SRAM is enabled without an access at either grade, the partition's routed utilisation is 60.6% and both channels
are 9.72 um.
``make power-tt`` and ``make power-negative`` were not run on release 1.3's layouts.

Unannotated drivers
-------------------

The power script reads each level's extraction and prints the timer's count of drivers whose net has no extracted
wire.
On release 1.2's layouts it counted 3,069 of them (run 59, sorted by kind in run 60), against 479 on release 1.1's,
which had no spare cells:

=============================================== ========= =======================================================
Drivers                                         Count     Why they have no wire
=============================================== ========= =======================================================
outputs of the partitions' spare cells          2,304     576 a partition, each output drives nothing
outputs of the top's spare cells                288       each output drives nothing
read-data bits of the banks that no logic reads 448       112 a partition, left unconnected by the macro's width
tie and gate outputs without a load             29        constant outputs that synthesis left unconnected
=============================================== ========= =======================================================

None of these nets exists in the layout, so the extraction has nothing to give them and the timer takes their wire
as zero, which is what the layout holds.
The spare cells' inputs are tied and never switch, and the unread bank bits load only their own output pin, so the
drivers change no power figure and no ratio.
With the sign-off's extraction, which power now reads, the count is 3,073: the same drivers and the four unread
feed input bits (``feed_tdata[127:124]``), which are ports.

Open
----

At TT (``make power-tt`` on run 55's layouts, run 59) the standard cells draw 33.43 mW at full load, 11.98 mW with
one partition busy and 0.83 mW idle, and the SRAMs 56.34, 19.91 and 2.84 mW.
Release 1.1's standard cells drew 90.85, 29.66 and 0.84 mW at TT (run 45).
``make power-negative`` fails on every planted fault (ratios, limits, a missing run, SRAM enables, SRAM pins and the
Vt mix, run 59).
The gate-level runs have no delays, so glitches are not counted and combinational power is low by their share.
They start from random sequential tables with one seed, and only the three power runs of the bench were run on the
netlists.
The SRAM figures rest on typical-only views.
The SRAM check holds the enables to the logic's read and write requests, and it does not show that the data of
every requested read is used.
It leaves out the power-up edges before the bench's cycle 8.
