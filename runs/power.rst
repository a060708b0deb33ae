Power, SRAM enables and Vt mix of the final engine
==================================================

The engine's standard cells draw 73.9 mW at full load, 25.5 mW with one partition busy and 2.5 mW idle, at SS
(0.63 V, 100 C).
Idle is 3.4% and partial load 34.5% of full load, against limits of 15% and 50%.
The figures are from the final netlists of both levels, written by the flow of commit 4c55050 (partition
``6_final.v`` sha256 ``6962a7f6``, engine ``f0c7cd5d``), with the routed parasitics of each level.
You can repeat every check below with ``make power``, and ``make power-negative`` runs the planted faults.

Activity
--------

Each of the three bench runs is simulated on the gate-level netlists of the engine and the partition, with the
kit's cell models copied under ``build/power/cells/`` for the LVT and SLVT names.
The bench passes on the netlists in all three runs (``BENCH PASS``), with the same windows as on the RTL:

========= ========================== ============= ==============================================
Run       Bench arguments            Window (ns)   Root and feed gates toggling, edges a cycle
========= ========================== ============= ==============================================
full      ``+test=workload +seed=1`` 3781 to 8230  all six at 1.998
partial   ``+test=partial +seed=3``  1935 to 6383  top and ``u_partition_2`` at 1.998, feed at 1.499
idle      ``+test=idle``             924 to 5372   none
========= ========================== ============= ==============================================

A second run of each test writes the SAIF of the DUT from the window's start and stops at its end.
The simulator's SAIF lists nets, not cell pins, and ``read_saif`` annotated only 5,754 of about a million pins
from it (the ports and SRAM pins), so the script reads the file itself and gives each net's toggles and duty to
every pin on the net.
All 232,487 nets of each file are found in the design, and only the 199 output ports are left without an
activity of their own.
Clock pins take the simulated activity too, so a stopped gate counts as stopped, as the table's toggle counts
show.

Power
-----

===================== =========== =========== ===========
At SS                 Full load   Partial     Idle
===================== =========== =========== ===========
standard cells        73.936 mW   25.482 mW   2.545 mW
share of full load    100%        34.46%      3.44%
SRAM macros           56.329 mW   19.877 mW   2.836 mW
===================== =========== =========== ===========

The engine's SPEF and the partition's, read once for each of the four copies, leave 479 drivers without
parasitics: 448 are the bank SRAMs' read bits 100 to 127, which nothing reads, and 31 are cell outputs that were
not looked at one by one.

Idle power is mostly leakage (about 2.1 mW of the standard cells).
In the partial run the top's own root gate stays open for the whole window, because the feed keeps arriving at 375
updates per 1000 cycles.
The SRAM power rests on the typical-only views of the macros and is not part of either ratio.

SRAM enables
------------

An access is a cycle in which the logic asks an SRAM wrapper for a read or a write.
The requests and the RTL's chip enable (the macro's ``ce_in``) are counted on the RTL workload
(``+test=workload +seed=1``) by a monitor bound to every wrapper, because the netlist no longer holds the read and
write requests apart from the chip enable.
The enables and writes at the macro pins of the final netlists are counted in the gate-level workload run by a
monitor bound to every macro.
Both count at each edge of the SRAM's own clock from the bench's cycle 8, once the reset synchronisers have cleared
the random power-up state.
Counted from the first edge, the netlist showed one or two more enables than the RTL, in the power-up edges where
the RTL's pins are still unknown.

=========================== ================ ================ ================ ========================
SRAM                        Enabled cycles   Reads            Writes           Enabled without access
=========================== ================ ================ ================ ========================
``u_tob_sram_0``            4,180            1,932            2,248            0
``u_tob_sram_1``            4,142            1,913            2,229            0
4 header SRAMs              3,314 to 3,363   1,768 each       1,546 to 1,595   0
16 bank SRAMs               2,167 to 2,454   1,096 to 1,300   1,071 to 1,154   0
=========================== ================ ================ ================ ========================

Every SRAM was enabled in the RTL only in cycles with an access, and its enables and writes at the netlist's macro
pins equal its accesses and writes in the RTL, for all 22.

Vt mix and floorplan
--------------------

The counts leave out tap, fill and decap cells and take every other cell of each level's final DEF.

============== ======== =============== =============== ============
Level          Cells    RVT             LVT             SLVT
============== ======== =============== =============== ============
obe_partition  50,719   37,720 (74.4%)  11,578 (22.8%)  1,421 (2.8%)
obe_engine top 25,045   18,146 (72.5%)  6,314 (25.2%)   585 (2.3%)
============== ======== =============== =============== ============

The partition's utilisation is 57.0%: 7,754.0 um2 of cells (taps included, fill and decap left out) and
6,320.2 um2 of SRAMs in a core of 24,675.5 um2.
Both channels of the engine, between ``u_partition_0`` and ``u_partition_2`` and between ``u_partition_1`` and
``u_partition_3``, are 9.72 um wide, against 12 um.
The spine between the west and east partitions is 36.02 um and holds the top logic, and the top-of-book SRAMs
stand 2.16 and 2.18 um from the nearest partition edge.

Planted faults
--------------

Each check was seen to fail:

==================================================== ==========================================================
Fault                                                Result
==================================================== ==========================================================
idle activity replaced by the workload's             ``FAIL: idle is 100.00% of full load, over 15%``
root gate output dropped from the partial activity   ``FAIL: partial: u_partition_0/u_clock_reset.u_root_gate.u_icg/GCLK takes
                                                     its activity from propagated, not the simulation``
partial limit set to 30%                             ``FAIL: partial load is 34.46% of full load, over 30%``
idle run left out                                    ``FAIL: no activity of the idle run``
header wrapper with ``ce_in`` tied on                ``FAIL: u_partition_0.u_header_sram is enabled in 4099 cycles
                                                     without an access``
idle run's macro pins given as the workload's        ``FAIL: u_partition_0.u_bank_0 has 316 enables and 316 writes at the
                                                     macro pins for 2351 accesses and 1128 writes asked for, ...``
SLVT limit of 2%, channel limit of 9 um              ``FAIL: obe_partition: SLVT is 2.80% of cells, over 2.0%``,
                                                     ``FAIL: obe_engine: west channel ... 9.72 um, limit 9.0 um``
==================================================== ==========================================================

The planted header wrapper is ``tests/cases/sram_256x64_always_enabled.sv``.
The dropped root gate output first passed: the pins kept the full-load activity of the run before.
The script now clears every pin's activity before it reads the next run.

Open
----

The gate-level runs have no delays, so glitches are not counted and combinational power is low by their share.
They start from random sequential tables with one seed, and only the three power runs of the bench were run on the
netlists.
The windows are given in whole nanoseconds, so each activity file is up to one clock period shorter than the
window.
The SRAM check holds the enables to the logic's read and write requests, and it does not show that the data of
every requested read is used.
It leaves out the power-up edges before the bench's cycle 8.
The bench was not run in Verilator on the netlists: a build of both netlists with the cell models took 31 minutes
to write 1.1 GB of C++ and had compiled 3 of its 893 files after 13 more minutes on two threads, so it was stopped.
