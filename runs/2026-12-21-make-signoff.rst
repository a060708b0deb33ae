Whole sign-off from a clean checkout
====================================

``make signoff`` ran in a fresh clone of commit 26ccf64 with an empty build folder: both levels were synthesised,
laid out to GDS and given their views, the partition and then the engine went through ``signoff run`` with
``--record``, and the project's own checks followed.
The run took about 75 minutes on eight threads, most of it in the two sign-off runs (24 and 40 minutes).
Both levels' layouts came out identical to those of runs 12 and 16 in the working build (same DEF checksums), so
every figure of the own checks taken there stands for this run too.
The clone lay outside the project's usual folder, so the ``lock`` check found no locked limits to compare and gave
N/A; it passes in CI.

The partition gives SIGNOFF PASS.
The engine fails only on three open items and on a ``pending`` row for ``record`` that this run itself made stale
(it wrote the engine's figures into ``runs/signoff.csv``); the row has since been removed.

Results
-------

========================= ============================ ============================
Figure                    obe_partition                obe_engine
========================= ============================ ============================
verdict                   SIGNOFF PASS                 open: mutants, power, ir
setup, func, SS           +50.8 ps                     +119.0 ps
hold, func, FF            +8.6 ps                      +7.3 ps
setup, shift, SS          +630.7 ps                    +632.3 ps
port skew                 22.2 ps                      15.4 ps
clock slew                27.7 ps                      28.9 ps
mean clock arrival, SS    276 ps                       423 ps
logic cells               43,151                       20,504 (193,108 over all levels)
die                       24,898 um2                   117,812 um2
power at the workload     41.1 mW                      refused
IR drop                   0.294%                       refused
DRC, LVS                  clean                        clean
coverage                  99.7% lines, 99.7% branches  99.8% lines, 99.8% branches
mutants                   27 of 30, 18 of 20           25 of 30, 17 of 20
========================= ============================ ============================

The engine's five surviving mutants are two terms of a partition's ``busy`` and the top's ``res_wake_held`` held at
1 (each only keeps a root gate open), a partition's ``reset_held`` held at 0, and one select in the forwarding stage.

=================== =============================================================================================
Own check           Result
=================== =============================================================================================
``flat-timing``     SS setup +38.6 ps inside a partition, +144.0 ps across its edge, +114.5 ps in the top; FF hold
                    +8.2, +66.7 and +7.7 ps; no negative slack
``power``           standard cells 73.98 mW at full load, 25.59 mW partial (34.59%), 2.53 mW idle (3.42%); no SRAM
                    enabled without an access; SLVT 2.80% and 2.15%; utilisation 57.0%; channels 9.72 um
``ir-engine``       1.603% on VDD and 1.473% on VSS at the bumps (limit 2.0%)
``scan-shift``      2 passed, 0 failed: all 14 chains of both levels
``reset-xcheck``    4 passed, 0 failed: RTL and final netlist of both levels
``bench-gating``    BENCH PASS
=================== =============================================================================================

Sign-off lines
--------------

The engine's run, as printed, less the lock line: the clean checkout had no locked limits beside it, so the
lock check compared nothing and reported N/A.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 44 s
   PASS  structure    7 of 7 items passed, 46 s
   PASS  design       14 of 14 items passed, 55 s
   PASS  placement    4 of 4 items passed, 89 s
   PASS  equiv        6 of 6 items passed, 132 s
   PASS  parasitics   3 of 3 items passed, 163 s
   PASS  grid         7 of 7 items passed, 167 s
   PASS  electrical   13 of 13 items passed, 167 s
   PASS  slack        42 of 42 items passed, 169 s
   PASS  corners      11 of 11 items passed, 169 s
   PASS  rtl          6 of 6 items passed, 198 s
   PASS  crossings    6 of 6 items passed, 204 s
   PASS  macros       11 of 11 items passed, 346 s
   PASS  bench        16 of 16 items passed, 390 s
   PASS  coverage     3 of 3 items passed, 560 s
   PASS  routing      6 of 6 items passed, 650 s
   PASS  gatesim      24 of 24 items passed, 666 s
   OPEN  power        0 of 1 items passed, 698 s
   OPEN  ir           0 of 1 items passed, 698 s
   PASS  clocks       16 of 16 items passed, 700 s
   PASS  constrained  19 of 19 items passed, 700 s
   PASS  exceptions   3 of 3 items passed, 701 s
   PASS  sdc          23 of 23 items passed, 703 s
   PASS  lvs          7 of 7 items passed, 788 s
   OPEN  mutants      1 of 2 items passed, 1819 s
   PASS  drc          3 of 3 items passed, 2374 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL obe_engine (not signed off): 25 passed; failed: record; open: mutants, power, ir; not applicable: lock

The partition's run ended with::

   SIGNOFF PASS obe_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The engine's power and IR lines::

   OPEN  power        0 of 1 items passed, 698 s
           error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero
   OPEN  ir           0 of 1 items passed, 698 s
           error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero

Not run here: ``make model`` and CI, which have runs of their own.
