Engine tag ECO
==============

Runs 73 to 76 and 81.
Release 1.4 tags every top-of-book beat with the engine's number in bits [110:107], as a metal-only ECO of release
1.3's routed engine on its spare cells (*Glaucous-OBE plan*, section Top-of-book engine tag).
``rtl/`` and the flow stay those of release 1.3, the change is the change file ``eco/obe_engine_tob_tag.txt`` of the
spare ECO stage, and the RTL, bench and reference model changes are the patches in ``eco/``.

Run 73 rebuilt release 1.3 in the working build, after the machine's build cache was lost again, and signed off the
partition at both grades (SIGNOFF PASS, 573 and 563 updates per 1,000 cycles).

Attempts
--------

Run 74 is the ECO stage on run 73's engine, with the tag paths reported by ``make eco-tag-report`` in the flow's
timer at 1.0 ns.
Each attempt routed with 0 violations and moved no cell.

======= ========================================================= ===================================================
Attempt Change                                                    Result
======= ========================================================= ===================================================
1       the port into a spare flop on a root-gated leaf near the   tag paths +75.3 ps, but the inverters drove 150 um
        output, its inverter into the port buffer, for four        wires at 342 to 378 ps of slew (library 320 ps)
        groups in the channel
2       group 22's buffer, AND-OR and NOR as repeaters for the     bit 2 through the AND-OR at -1.9 ps
        three far bits
3       each far group's own buffer after its inverter             tag paths +142.9 ps, hold +86.3 ps, slew at most
                                                                   195 ps; run 75 failed ``constrained``
4       the port first into a ring-clock spare flop near the port  crossing bounded (706.4 ps to spare), but the ports
        buffers, then to the tag flop                              into the ring flops -8.6 and -9.4 ps of hold at FF
5       the port through the ring group's two NORs                 hold +5.9 ps, every tag path met
======= ========================================================= ===================================================

Run 75, the sign-off of attempt 3 at both grades, passed every check but ``constrained``:

.. code-block:: text

   fail crossings/func: ring_clk to clk: no bound on the paths to spare_14_flop/D, spare_16_flop/D and 2 more
   note: bound a crossing with set_max_delay -ignore_clock_latency; false paths and clock groups without -allow_paths override it

The port has the ring inputs' 5 ns budget, so the 1 ns ring-to-core bound cannot be met from it, and attempt 3 had
needed a false path instead.
Attempt 4 takes the number on the ring clock first, so the crossing starts at a register, release 1.3's constraints
bound it, and the ECO needs no constraint of its own.
The ring flops nearest the port then missed hold against the port's 0 ps minimum budget, which the two NORs of each
ring group mend.
Run 76, the sign-off of attempt 5 at 1 GHz in the working build, passed every check but ``design``, which still named
the removed ECO constraint file in the design description, and ``record``, which had no row yet.

Closing run
-----------

Run 81 is ``make signoff`` from a clean checkout of commit 514480c in a folder of its own, with the locked limits
beside it and an empty build folder.
It built release 1.3's partition and engine as run 71 had, ran the ECO stage on the engine, and signed off the
partition's two grades and then the ECO'd engine's:

.. code-block:: text

   SIGNOFF PASS obe_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS obe_partition_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS obe_engine_eco: 31 passed; not applicable: antenna, rebuilt, record
   SIGNOFF PASS obe_engine_eco_1ghz: 30 passed; not applicable: antenna, rebuilt, faults, record
   signoff-checks: every check passed
   eco-checks: every check passed
   signoff: every level and check passed

``runs/signoff.csv`` is committed from it.
The ``faults`` check of ``obe_engine_eco`` planted two swapped tag bits in a copy of the project, and the bench
caught them (``partition_rate`` at engine number 10).
The own checks on the ECO'd engine passed at both grades: flat timing, power with its ratios, SRAM enables, Vt mix,
the drop at the bumps, scan shift of the 14 chains, the four-state reset check and the gating bench.
``make eco-checks`` passed: the tag report at both grades, the ECO's final netlist NOT-EQUIVALENT to release 1.3's
RTL on ``tob_tdata[107]``, and ``make eco-bench-negative``, where the swapped bits failed the workload at engine 10
and the ring run's second number with 25 tag errors each, while the ring run passed at 15 first.
The sign-off's ``equiv`` and ``rtl`` checks proved the ECO's final netlist equal to the resynthesised patched RTL and
to the patched RTL.

The worst setup paths are those of release 1.3: at 1 GHz ``scan_in[0]`` into partition 0's scan input (+50.0 ps),
and the worst functional path ``tob_tready`` into the top-of-book output register (+54.1 ps; +165.1 ps at 900 MHz).
The worst hold path is new: ``ring_in_engine_number[2]`` through group 1's two NORs into its ring flop, +6.3 ps at
FF, where release 1.3's worst was +13.0 ps.

Before and after
----------------

============================================== ========================== ==========================
Figure                                         Release 1.3 (runs 65, 68)  Release 1.4 (run 81)
============================================== ========================== ==========================
frozen check: cells added, removed, resized,   \-                         0, 0, 0, 0
moved
frozen check: nets routed again                \-                         54
spares used, left (engine)                     0, 320                     27, 293
new nets                                       \-                         ring groups' buffers 100 to
                                                                          166 um, far tag buffers 153
                                                                          to 162 um, group 22's
                                                                          inverter 81 um, on M1 to M7
tag paths at SS, 900 MHz and 1 GHz             \-                         +282.0 and +171.0 ps
tag paths, hold at FF                          \-                         +100.6 ps
ring-to-core crossing into the tag flops       \-                         +706.6 ps (1 ns bound)
port into the ring flops, hold at FF           \-                         +6.3 ps
partition setup, 900 MHz and 1 GHz             +148.2, +37.2 ps           +148.2, +37.2 ps
partition hold                                 +12.2 ps                   +12.2 ps
engine setup, 900 MHz and 1 GHz                +105.8, +49.8 ps           +106.0, +50.0 ps
engine hold                                    +13.0 ps                   +6.3 ps
port-register skew, engine                     9.5 ps                     9.4 ps
standard cells, full load, 900 MHz and 1 GHz   28.07, 31.00 mW            28.07, 31.01 mW
partial load                                   39.96%, 39.48%             39.98%, 39.49%
idle                                           8.91%, 8.19%               8.91%, 8.19%
engine power (sign-off)                        158.17, 175.42 mW          158.18, 175.43 mW
engine drop at the bumps, VDD                  1.368%, 1.517%             1.368%, 1.517%
hierarchy drop at 1.25 times, VDD              2.10%, 2.33%               2.10%, 2.33%
============================================== ========================== ==========================

The tag paths' figures are the sign-off's; the flow's timer reads them about 28 ps lower (section Attempts).
The partition's figures did not change, since its layout is release 1.3's.

Not run or not checked
----------------------

* The eight tag flops are on no scan chain, and no mutant was drawn in the tag's registers.
* Scan capture was not simulated, as before.
* The hand-off of release 1.4 is not built (run 82).
  ``make handoff`` wrote the partition's twelve SDCs and stopped at the engine's first:

  .. code-block:: text

     Error: write_handoff_sdc.tcl, 30 build/signoff/obe_engine_eco/report.json is of the sign-off run obe_engine_eco, not obe_engine

  The hand-off scripts name each SDC and check each report by the sign-off run named after the level, and release
  1.4's engine is signed off as ``obe_engine_eco``; they need a map from the level to its run.
* Run 82's ``--release`` runs gave SIGNOFF PASS for ``obe_partition``, ``obe_partition_1ghz`` and
  ``obe_engine_eco_1ghz``; the run of ``obe_engine_eco`` had not ended when this record was written.
* Run 83, ``bash .ci/run`` in a fresh clone with an empty HOME, passed 21 of 21 steps in 12 min 25 s.
