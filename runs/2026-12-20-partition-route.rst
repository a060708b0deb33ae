Clock tree, routing and GDS of the partition
============================================

The partition was taken from its placed database through the clock tree, global route, detailed route, fill, final
checks and a merged GDS with ``make final-obe_partition`` (scripts of commit a9f9f80), on the netlist synthesised
from the RTL of commit 905ef93, whose logic is unchanged since.
The stages time SS for setup and FF for hold in one session, with extracted wires after detailed routing.

=================== ============ ============ ================= ========== ========== ==========
Stage               Setup SS     Hold FF      Port spread       Overflow   Router     Run time
=================== ============ ============ ================= ========== ========== ==========
placed, ideal       +87.7 ps     +28.6 ps     \-                0          \-         about 90 s
clock tree          +34.6 ps     +10.0 ps     16.5 ps           \-         \-         47 s
global route        +15.1 ps     +9.5 ps      14.8 ps           0          \-         30 s
detailed route      +38.6 ps     +8.2 ps      23.4 ps           \-         0          22 s
=================== ============ ============ ================= ========== ========== ==========

Port spread is the worst distance of a register on a port path from its clock's mean arrival, over both corners,
against the 55 ps that sign-off allows (5% of the period).
The tree has 258 buffers on ``clk`` with 8 ps of skew at build time and 7 on ``ring_clk``.
The root gate stays the only cell between ``clk`` and the gated tree, and the flow stops if any cell lands ahead
of it.

SRAM clocks
-----------

The first tree hung the SRAM clock pins straight on the nearest register-tree leaf.
The bank clock pins sit at the top end of the banks, 22 to 47 um from the nearest leaf driver, beside channels
without rows, so the SRAMs were clocked late and slowly:

============================ ========================= =============================
SRAM clocks at SS            Straight on a leaf        Own copy of the leaf buffer
============================ ========================= =============================
latest SRAM clock arrival    416 ps                    342 ps
register mean                311 ps                    311 ps
SRAM clock slew              159 ps (estimated)        41.5 ps at most (extracted)
hold buffers at the tree     3,365                     2,009
============================ ========================= =============================

Each SRAM now gets a copy of its nearest leaf buffer, driven from that leaf's input.
Placed at the SRAM pins, two copies sat in the rows right of ``u_bank_1``, which the grid feeds from one side only,
and an estimate of the static drop put 0.49% on them against the partition's 0.4% limit.
Placed beside their leaf buffers instead, they drive the wire to the pin themselves, and the estimate fell to 0.38%.
Sign-off's drop at the workload's power went from 0.325% to 0.294%.

Port buffers
------------

A first routed layout failed sign-off's ``electrical`` check with 51 ports that met logic with no buffer between,
because its placement predated the buffer on every port, and timing repair had also taken out the buffer on
``test_mode``.
Every port buffer is now protected from repair.

Open
----

Hold at FF ends at +8.2 ps against a repair margin of 10 ps, mostly on scan shift paths, and flat timing at the
engine may read a few ps worse.
The kit has no GDS of the SRAMs, so they are empty cells in the partition's GDS, which sign-off treats as black
boxes with their LEF pins.
The checks of the detailed route, final and GDS stages were not seen to fail on a bad input.
