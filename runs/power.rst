Power, SRAM enables and Vt mix of the final engine
==================================================

Release 1.3 signs off one set of layouts at 900 MHz and at 1 GHz.
At SS its engine draws 84.4 mW at full load, 31.1 mW with one partition busy and 5.3 mW idle at 900 MHz, and
93.3, 34.0 and 5.4 mW at 1 GHz, standard cells and SRAMs together.
In the standard cells idle is 8.91% and partial load 39.96% of full load at 900 MHz, and 8.19% and 39.48% at 1 GHz,
against limits of 15% and 50%.
The figures are from ``make power`` at each grade in run 68, the project's own checks on the build of run 65 (the
closing ``make signoff`` of commit 8a72ec3), on the final netlists of both levels with the sign-off's extraction of
the grade.
Run 71, ``make signoff`` of commit 44e9805 in a new clone and an empty build, gave every figure of this report again.
Release 1.2 drew 84.9, 31.2 and 5.2 mW at 900 MHz (run 55), so the layouts closed at 1.0 ns draw about the same at
900 MHz, and the 1 GHz grade adds about 10% under load and 1% idle.

Release 1.4
-----------

Release 1.4's engine tag changes only the wires of 27 spare cells, so its power is release 1.3's.
In run 81, ``make power`` on the ECO'd engine gives the standard cells 28.07 mW at full load, 11.22 mW partial and
2.50 mW idle at 900 MHz (39.98% and 8.91% of full load), and 31.01, 12.25 and 2.54 mW at 1 GHz (39.49% and 8.19%).
The top's standard cells take 4.00 and 4.39 mW at full load.
The sign-off's power check gives the engine 158.18 mW at 900 MHz and 175.43 mW at 1 GHz, and the partition 35.49 and
39.37 mW, each within 0.01 mW of release 1.3's.
The SRAM enable check passes (none of the 22 SRAMs is enabled without an access), and the Vt mix is 2.7% SLVT in
the partition and 2.8% in the top.
The engine's drop at the bumps is 1.368% (VDD) and 1.178% (VSS) at 900 MHz and 1.517% and 1.307% at 1 GHz, and the
project's own drop script gives 0.617% and 0.686% on VDD.
No TT or planted-fault power run was made on release 1.4's engine; release 1.3's are below (run 78).


Activity
--------

Each of the three bench runs is simulated at the grade's clock on the gate-level netlists of the engine and the
partition, with the kit's cell models copied under ``build/power/cells/`` for the LVT and SLVT names.
The bench passes on the netlists in all six runs, with the same windows as on the RTL:

========= ========================== ============== ============== ==========================================
Run       Bench arguments            Window (ns),   Window (ns),   Root and feed gates toggling, edges a cycle
                                     900 MHz        1 GHz
========= ========================== ============== ============== ==========================================
full      ``+test=workload +seed=1`` 4428 to 8877   3990 to 7991   all six at 1.996 to 2.000
partial   ``+test=partial +seed=3``  1902 to 6350   1762 to 5762   top and ``u_partition_2`` at 1.997 to
                                                                   2.000, feed at 1.499 to 1.500
idle      ``+test=idle``             924 to 5372    883 to 4883    none
========= ========================== ============== ============== ==========================================

A second run of each test writes the activity of the DUT over the window.
The script gives each net's toggles and duty to every pin on the net, and all 214,841 nets of each file are found
in the design (216,155 in release 1.2).
Clock pins take the simulated activity too, so a stopped gate counts as stopped.
The SRAMs' power is their Liberty power at the simulated accesses.

Power by level
--------------

Each leaf cell's power is summed by its level; the levels add up to the run's total.
A partition's figure is that of one copy, and in the partial run only ``u_partition_2`` is busy, so its figure is
given in parentheses beside the idle copies'.
All figures are in mW at SS (run 68):

============================== ============= ============= ============= ============= ======= =======
Level                          Full,         Full,         Partial,      Partial,      Idle,   Idle,
                               900 MHz       1 GHz         900 MHz       1 GHz         900 MHz 1 GHz
============================== ============= ============= ============= ============= ======= =======
partition, standard cells      5.98-6.06     6.62-6.68     0.57 (6.37)   0.58 (7.05)   0.50    0.50
partition, SRAMs               12.80-12.81   14.16-14.17   0.64 (12.86)  0.64 (14.23)  0.64    0.64
top, standard cells            4.00          4.38          3.15          3.46          0.50    0.52
top, SRAMs                     5.11          5.65          5.10          5.64          0.26    0.26
engine, standard cells         28.07         31.00         11.22         12.24         2.50    2.54
engine, SRAMs                  56.32         62.31         19.90         21.81         2.84    2.84
engine, total                  84.39         93.32         31.11         34.05         5.34    5.38
============================== ============= ============= ============= ============= ======= =======

Power under load scales with the clock, about 1.10 times from 900 MHz to 1 GHz, while idle power, mostly leakage,
stays nearly where it is.
In the partial run the top's own root gate stays open for the whole window, because the feed keeps arriving at 375
updates per 1,000 cycles.
The SRAM power rests on the typical-only views of the macros and is not part of either ratio.
The TT figures of release 1.3 are given in *Release 1.3's power runs again*.

Sign-off's power beside the project's
-------------------------------------

================================ ========================= ==================================================
Full load at SS                  Engine                    Partition
================================ ========================= ==================================================
sign-off, 900 MHz                158.17 mW (run 68)        35.49 mW (6.51 standard cells + 28.98 SRAMs, run 65)
``make power``, 900 MHz (run 68) 84.39 mW                  18.78 to 18.87 mW (one copy, 5.98-6.06 + 12.80-12.81)
sign-off, 1 GHz                  175.42 mW (run 65)        39.37 mW (7.22 standard cells + 32.15 SRAMs, run 65)
``make power``, 1 GHz (run 68)   93.32 mW                  20.79 to 20.85 mW (one copy, 6.62-6.68 + 14.16-14.17)
================================ ========================= ==================================================

Both take the same window of the workload run, each from a simulation of its own.
In the top the standard cells nearly agree: the sign-off gives the engine's own cells 4.06 mW at 900 MHz and
4.45 mW at 1 GHz, against 4.00 and 4.38 mW.
In the partition the sign-off gives 7% to 9% more standard-cell power than ``make power`` at both grades, against
5% to 7% in release 1.2.
The gap is traced to the SRAMs' read data in *Release 1.3's power runs again* below.
Most of the difference is in the SRAMs.
Their Liberty power differs by 1.4% in the partition, and the sign-off adds to every SRAM's Liberty power the
full-access power that the specification gives for the drop analysis: 3.5 mW for each 256x128 and 2 mW for each
256x64 macro at 900 MHz, scaled with the clock to 3.89 and 2.23 mW at 1 GHz, which is 16 and 17.8 mW in a partition
and 71 and 78.9 mW in the engine.
The project's figure is the Liberty power at the simulated accesses alone.
The engine's sign-off figure counts each partition at its own grade's run, so it is the one to budget a supply for,
and the drop of both levels was measured at it.

In run 65 the 900 MHz engine configuration named no partition report, took the 1 GHz partition's run and counted
each partition at 39.37 mW, which gave 173.71 mW.
With the 900 MHz partition's report named, run 68 signed it off again at 158.17 mW, and that is the figure above.

SRAM enables
------------

An access is a cycle in which the logic asks an SRAM wrapper for a read or a write.
The requests and the RTL's chip enable (the macro's ``ce_in``) are counted on the RTL workload
(``+test=workload +seed=1``) by a monitor bound to every wrapper, and the enables and writes at the macro pins of
the final netlists in the gate-level workload run by a monitor bound to every macro.
Both count at each edge of the SRAM's own clock from the bench's cycle 8, once the reset synchronisers have cleared
the random power-up state.
The counts at 900 MHz (run 68) are those of release 1.2, because every register loads in the same cycles as before:

=========================== ================ ================ ================ ========================
SRAM                        Enabled cycles   Reads            Writes           Enabled without access
=========================== ================ ================ ================ ========================
``u_tob_sram_0``            4,216            1,950            2,266            0
``u_tob_sram_1``            4,196            1,940            2,256            0
4 header SRAMs              3,337 to 3,379   1,768 each       1,569 to 1,611   0
16 bank SRAMs               2,223 to 2,417   1,153 to 1,262   1,060 to 1,155   0
=========================== ================ ================ ================ ========================

At 1 GHz the counts differ a little (4,214 and 4,130 cycles for the
top-of-book SRAMs, 3,338 to 3,380 for the headers and 2,253 to 2,462 for the banks).
At both grades every SRAM was enabled in the RTL only in cycles with an access, and its enables and writes at the
netlist's macro pins equal its accesses and writes in the RTL, for all 22 (run 68).

Vt mix and floorplan
--------------------

The counts leave out tap, fill and decap cells and take every other cell of each level's final DEF, the spare cells
included (640 in the partition and 320 in the top).
Both grades share the layouts, so the figures hold at both (run 68, against run 55 for release 1.2):

============================ ======== =============== =============== ============
Level                        Cells    RVT             LVT             SLVT
============================ ======== =============== =============== ============
obe_partition                47,316   34,322 (72.5%)  11,712 (24.8%)  1,282 (2.7%)
obe_engine top               23,623   16,553 (70.1%)  6,406 (27.1%)   664 (2.8%)
obe_partition, release 1.2   47,469   36,388 (76.7%)  10,330 (21.8%)  751 (1.6%)
obe_engine top, release 1.2  24,315   17,229 (70.9%)  6,431 (26.4%)   655 (2.7%)
============================ ======== =============== =============== ============

The layouts closed at 1.0 ns carry more LVT and SLVT cells in the partition, well under the limit of 25% SLVT.
The partition's utilisation is 60.6% after routing: 7,309.9 um2 of cells (taps included, fill and decap left out)
and 6,320.2 um2 of SRAMs in a core of 22,475.9 um2, against 60.8% in release 1.2.
Both channels of the engine are 9.72 um wide and the spine between the west and east partitions is 36.02 um, as in
release 1.2, and the top-of-book SRAMs stand 2.16 and 2.18 um from the nearest partition edge.

Against release 1.2
-------------------

At 900 MHz, on the same outlines and RTL:

================================== ================= =================
Figure at SS, 900 MHz              Release 1.2       Release 1.3
                                   (run 55)          (runs 65 and 68)
================================== ================= =================
standard cells, full load          28.51 mW          28.07 mW
standard cells, partial load       11.28 mW          11.22 mW
standard cells, idle               2.35 mW           2.50 mW
idle / full load                   8.23%             8.91%
partial / full load                39.57%            39.96%
SRAMs, full load                   56.34 mW          56.32 mW
engine total, full load            84.85 mW          84.39 mW
sign-off, partition                35.45 mW          35.49 mW
sign-off, engine                   158.21 mW         158.17 mW
SLVT share, partition              1.6%              2.7%
partition utilisation              60.8%             60.6%
================================== ================= =================

Release 1.2's figures read the flow's extraction, which gave the partition 8.6% more capacitance than the
sign-off's (run 60), and release 1.3's read the sign-off's, so the columns differ in extraction as well as layout.
Full and partial load move by under 2%.
Idle power rises by 0.15 mW, about 0.04 mW in each partition, and with it the idle ratio, while the partition's LVT
and SLVT cells rise from 23.4% to 27.5% of its cells.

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

Release 1.3's power runs again
------------------------------

``make power``, ``make power-tt`` and ``make power-negative`` were run at both grades on release 1.3's layouts
(run 78).
The engine's sign-off folders were not yet written, so the engine's SS extraction came from
``signoff run signoff/obe_engine.toml --only parasitics`` and its 1 GHz twin, each into a folder of its own.
``make power`` gives every figure of run 68 again, for example 5.976 to 6.064 mW in the partitions' standard cells
at 900 MHz and 6.620 to 6.684 mW at 1 GHz.

The partition's gap to the sign-off
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Both figures rest on the partition's final netlist, the sign-off's SS extraction, the same standard-cell Liberty at
SS and the same window of the workload run (4428 to 8877 ns at 900 MHz, 3990 to 7991 ns at 1 GHz).
Only the activity differs.
The sign-off simulates the partitions' netlists inside the RTL engine in a two-state simulator, and ``make power``
simulates the final netlists of both levels in the four-state simulator.
Read into the partition alone in the project's timer, the sign-off's activity gives the sign-off's figure within
0.001 mW, and the activity of each copy from ``make power`` gives that copy's ``make power`` figure within 0.004 mW
(run 78).
The timer, the port drivers and loads, the clocks and the extraction therefore add nothing that can be measured.

Compared cell by cell, the gap lies in the cells fed by the SRAMs' 576 read-data nets: 3,643 logic cells,
mostly ``AO221`` and ``AO32`` read selects and their buffers, and the 2,218 flops that they and the nets feed.
The figures are in mW at SS, with the range over the four copies for ``make power`` (run 78).
At 900 MHz:

============================== ======== ============== ================
Cells                          Sign-off ``make power`` Difference
============================== ======== ============== ================
clock tree (806)               1.256    1.258 to 1.266 -0.010 to -0.001
flops fed by read data (2,218) 0.532    0.373 to 0.378 +0.154 to +0.159
other flops (6,941)            2.347    2.349 to 2.369 -0.022 to -0.002
logic fed by read data (3,643) 0.533    0.143 to 0.156 +0.377 to +0.390
other logic (36,291)           1.842    1.849 to 1.895 -0.053 to -0.007
standard cells                 6.510    5.976 to 6.064 +0.446 to +0.534
============================== ======== ============== ================

At 1 GHz:

============================== ======== ============== ================
Cells                          Sign-off ``make power`` Difference
============================== ======== ============== ================
clock tree (806)               1.402    1.402 to 1.406 -0.004 to 0.000
flops fed by read data (2,218) 0.589    0.410 to 0.415 +0.174 to +0.179
other flops (6,941)            2.595    2.593 to 2.607 -0.012 to +0.002
logic fed by read data (3,643) 0.594    0.165 to 0.171 +0.423 to +0.429
other logic (36,291)           2.041    2.044 to 2.089 -0.048 to -0.003
standard cells                 7.221    6.620 to 6.684 +0.538 to +0.602
============================== ======== ============== ================

Elsewhere the two figures agree within 0.09 mW, with the sign-off the lower.
The clock tree and flops take the sign-off's own groups (cells driving a clock, and its registers).
Of the difference at 900 MHz, 0.28 to 0.32 mW is internal and 0.16 to 0.21 mW switching power, and leakage differs by
under 0.003 mW.
In the read selects both kinds rise, by about 0.17 mW internal and 0.22 mW switching power.
In the flops only internal power rises, on the D pins, and 756 of the flops sit on the read-data nets themselves.
In the sign-off's activity 790 of the 2,218 flops have no clock edge in the window while their D pins toggle.

The cause is the SRAM model of the testbench, which drives the read data to X in every cycle without a chip enable.
The four-state run keeps those bits at X, and its activity file books that time as unknown with no toggles (2.5 to
3.1 us of the window, within a clock period of the time ``ce_in`` is low).
The two-state run of the sign-off cannot hold X, so the read data takes values that change from cycle to cycle.
In partition 0 the read-data nets toggle 870 to 1,118 times a bit over the window in the sign-off's activity,
against 124 to 185 times in that of ``make power``, at both grades.

Neither activity is what a real macro does, because the SRAM views do not say what the read data does between
accesses.
If the macro holds its last read, its nets change only when a read returns new data, which is close to the count of
``make power``.
The sign-off's figure stays the one to budget a supply with.
Release 1.2's ``make power`` read the flow's extraction, with 8.6% more capacitance, which raised its switching
power and is the likely reason for its smaller gap of 5% to 7%.
Release 1.2 was not run again to show it.

TT
^^

``make power-tt`` reads the TT libraries of the standard cells with the same activity and SS extraction (run 78):

================================== ============ ============ ============================
Figure at TT                       900 MHz      1 GHz        Release 1.2, 900 MHz (run 59)
================================== ============ ============ ============================
standard cells, full load          32.64 mW     36.28 mW     33.43 mW
standard cells, partial load       11.68 mW     12.95 mW     11.98 mW
standard cells, idle               0.81 mW      0.86 mW      0.83 mW
partition, full load (one copy)    6.93-7.04 mW 7.73-7.81 mW
top, full load                     4.70 mW      5.18 mW
SRAMs, full, partial and idle      56.32, 19.90 62.32, 21.81 56.34, 19.91 and 2.84 mW
                                   and 2.84 mW  and 2.84 mW
idle / full load                   2.48%        2.37%
partial / full load                35.78%       35.69%
================================== ============ ============ ============================

At TT the standard cells draw about 16% more under load than at SS and a third of the idle power, because TT
has the higher supply (0.7 V against 0.63 V) and the lower temperature (25 C against 100 C).

Planted faults on release 1.3
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make power-negative`` failed every check on its planted fault at both grades (run 78), as in the table of
*Planted faults*:

============================================ ================================= =================================
Fault                                        900 MHz                           1 GHz
============================================ ================================= =================================
idle activity replaced by the workload's     idle at 100% of full load         idle at 100% of full load
root gate output dropped from partial        every partition's root gate       every partition's root gate
                                             propagated, 10 pins without       propagated, 10 pins without
                                             activity                          activity
partial limit set to 30%                     39.96% over 30%                   39.48% over 30%
idle run left out                            no activity of the idle run       no activity of the idle run
header wrapper with ``ce_in`` tied on        4,304 to 4,335 enabled cycles     4,309 to 4,321 enabled cycles
                                             without an access                 without an access
idle run's macro pins given as the workload  316 enables at each bank's pins   324 enables at each bank's pins
SLVT limit of 1%, channel limit of 9 um      2.71% and 2.81% SLVT, 9.72 um     2.71% and 2.81% SLVT, 9.72 um
============================================ ================================= =================================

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
On release 1.3's layouts it is 3,072 at both grades (run 68), and that count was not sorted by kind.

Open
----

``make power-tt`` and ``make power-negative`` are not part of ``make signoff``, so they are run by hand on each
release's layouts (run 78 for release 1.3).
In run 78 the engine's extraction came from runs of the sign-off's parasitics check alone, not from the engine's full
sign-off.
The SRAM models leave the read data unknown between accesses, so the power of the read selects and of the flops
behind them depends on how the simulator treats X, and neither count is checked against a real macro.
The gate-level runs have no delays, so glitches are not counted and combinational power is low by their share.
They start from random sequential tables with one seed, and only the three power runs of the bench were run on the
netlists.
The SRAM figures rest on typical-only views.
The SRAM check holds the enables to the logic's read and write requests, and it does not show that the data of
every requested read is used.
It leaves out the power-up edges before the bench's cycle 8.
