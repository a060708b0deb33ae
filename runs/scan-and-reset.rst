Scan shift and reset X checks of both levels
============================================

Each level of the engine has full scan, with separate chains for ``clk`` and ``ring_clk``, and synchronous resets
released by a two-flop synchroniser in each domain.
Two simulations check this on both levels.
``make scan-shift`` shifts a pattern through every chain of the final netlists, and ``make reset-xcheck`` resets the
RTL and the final netlist of each level from an unknown state and checks that no control output is unknown
afterwards.
Both run four-state in the simulator named in the tools guide, the netlists with the kit's cell models and no
specify blocks (zero delay).
The files were those of commit 745f6ad (first at e5b7ed2, with the same results), and the netlists those in the build
folder at the time:

================================= ================ ==============
Netlist                           sha256 (start)   Written (UTC)
================================= ================ ==============
``build/obe_partition/6_final.v`` 6962a7f62a492e3f 22:30
``build/obe_engine/6_final.v``    f0c7cd5d1a377f5f 22:32
================================= ================ ==============

Both netlists had the same contents at the end of the runs, and the same as in the first runs of the session, made
on the copies written at 22:12 and 22:14.

Scan chains
-----------

The chain lengths are traced in each netlist from ``scan_out`` back to ``scan_in`` through buffers, inverters and
latches, and must equal the lengths that the stitch printed in the global placement log.
At the engine, a partition chain is followed through the instance into the partition's own netlist.
The stitch adds no lockup latches and corrects no inversion.
Each scan flop (``SDFH``) has only ``QN``, so a chain inverts when its flops and inverters add up to an odd number.
Every chain has an even count, so none inverts.
The chain shares the ``QN`` nets with the logic, and between two flops it passes either no inverter or exactly two,
one from synthesis and one from timing repair (``rebuffer*``).

=========== ======================== ========== ========= ========= ======== ==========
Level       Chain                    Clock      Flops     Inverters Latches  Output
=========== ======================== ========== ========= ========= ======== ==========
partition   0                        clk        4,498     260       0        as shifted
partition   1                        clk        4,498     272       0        as shifted
partition   2                        ring_clk   92        0         0        as shifted
engine      3p, p = 0 to 3           clk        4,498     260       0        as shifted
engine      3p + 1                   clk        4,498     272       0        as shifted
engine      3p + 2                   ring_clk   92        0         0        as shifted
engine      12 (top)                 clk        5,312     0         0        as shifted
engine      13 (top)                 ring_clk   96        0         0        as shifted
=========== ======================== ========== ========= ========= ======== ==========

The trace also follows the test enable of every clock gate back to ``scan_en`` (one gate in the partition, the root
and feed gates at the top).
The kit's model of ``ICGx2`` latches ``ENA | SE`` while the clock is low and ANDs it with the clock, so with
``scan_en`` at 1 the gate passes the clock whatever its enable.

Shift
-----

Both clocks run at 10 ns, with ``ring_clk`` a quarter period behind ``clk``, so a chain that passed from a ``clk`` flop
to a ``ring_clk`` flop would lose a stage and fail.
``scan_en`` and ``test_mode`` are held at 1 and both resets at 1.
The resets may stay at either level, because ``test_mode`` holds the synchronised resets inactive and the four
synchroniser flops of each level are off the chains.
A run of each level with both resets held at 0 passed as well.

Each chain receives its length plus 256 bits: 128 bits of 0011, then a 32-bit LFSR sequence.
Every bit that leaves a chain after its first flop-length of cycles is compared with the bit that went in that many
cycles earlier, inverted for an odd chain.
A mismatch, an X or Z at a scan output, a chain missing from the traced table and a chain with fewer bits compared
than sent all fail.

Both levels pass, with every bit compared and none wrong or unknown::

    scan-shift obe_partition: pass
    obe_engine chain 12: 5568 bits compared, 0 wrong, 0 unknown: pass
    obe_engine chain 13: 352 bits compared, 0 wrong, 0 unknown: pass
    scan-shift obe_engine: pass
    scan-shift: 2 passed, 0 failed

========= ======= ============ ======================= ========
Level     Chains  Shift cycles Bits compared per chain Result
========= ======= ============ ======================= ========
partition 3       9,252        4,754, 4,754, 348       pass
engine    14      10,880       4,754 or 348, top 5,568 pass
                               and 352
========= ======= ============ ======================= ========

Reset X check
-------------

Every register starts unknown and every input other than the resets is driven to a known value from time 0
(``scan_en`` and ``test_mode`` at 0, no beats, no ring frames, ``tob_tready`` at 1).
Both resets go from unknown to 0 at 0.1 ns, before the first edge, and stay low for 100 ``clk`` cycles with both
clocks running (``clk`` at 1.111 ns, ``ring_clk`` at 10 ns and 3.3 ns off the ``clk`` grid).
After both are released, the controls are checked on every falling edge for 1,000 ``clk`` cycles and 100 ``ring_clk``
cycles, starting at the third rising edge, when the synchronisers have released.

============= ============================================================ ==========
Level         Controls checked                                             Clock
============= ============================================================ ==========
partition     ``disp_credit``, ``res_wake``, ``res_valid``                 clk
partition     ``ring_out_valid``                                           ring_clk
engine        ``feed_tready``, ``tob_tvalid``, ``tob_tdata[127:107]`` at 0 clk
engine        ``ring_out_valid``                                           ring_clk
============= ============================================================ ==========

Every control is known on every checked edge at both levels, in the RTL and in the final netlist.
The partition sends its first ``disp_credit`` 259 ``clk`` cycles after the release and all 8 credits after it, and
the engine raises ``feed_tready`` after 261 cycles, so both levels finish their initialisation in the window.

========= ======= ================================== ========
Level     Source  Unknown controls (clk, ring_clk)   Result
========= ======= ================================== ========
partition RTL     0 of 1,000, 0 of 100               pass
partition netlist 0 of 1,000, 0 of 100               pass
engine    RTL     0 of 1,000, 0 of 100               pass
engine    netlist 0 of 1,000, 0 of 100               pass
========= ======= ================================== ========

The data buses are not defined after reset and are only counted: ``res_data`` and ``tob_tdata[106:0]`` are entirely
unknown at the end, and ``ring_out_data`` is known because the ring passes the 0 driven on ``ring_in_data``.

Planted faults
--------------

``make scan-shift-negative`` and ``make reset-xcheck-negative`` pass only when every planted fault fails.

=============================================================================== ==============================================
Planted fault                                                                   Result
=============================================================================== ==============================================
Chain 1 traced one flop long in the table                                       fails, 2,412 of 4,755 bits wrong
Chain 2 left out of the table                                                   fails, chain 2 missing
Shift input of one flop of chain 1 (a walk context node register) left at X     fails, 4,754 bits unknown on chain 1
Test enable of the partition's root clock gate tied low                         trace fails, and chains 0 and 1 shift only X
No reset (RTL and netlist of the partition)                                     fails, 1,000 of 1,000 clk cycles unknown
``u_result_tx.count`` forced to X for 12 ``clk`` cycles, 500 cycles after reset fails, unknown from cycle 501 on (502 cycles)
``u_ring_node.ring_out_valid`` forced to X likewise                             fails, ring_clk cycle 56 unknown
=============================================================================== ==============================================

Not checked
-----------

* Timing in shift. The runs are zero delay, so hold on the scan paths is left to the timing sign-off in ``shift``.
* Capture. Only shift is simulated, with ``scan_en`` held at 1.
* A chain that passes from ``ring_clk`` to ``clk`` shifts correctly at zero delay and is not caught by the shift. The
  stitch builds each chain from one clock's flops.
* The planted faults run at the partition only. The engine runs the same testbench code.
* ``ring_out_valid`` is known even without a reset, because each ring node registers ``ring_in_valid`` every cycle.
  The fault without reset therefore tests only the ``clk`` controls, and the forced ring register tests the
  ``ring_clk`` check.
* The reset check drives no traffic, so it shows that the controls are known while idle after reset, and that the
  partition grants its 8 credits and the engine raises ``feed_tready``, but not that every later state is known.
* A first attempt with the clocks running for 20 cycles at ``rst_n`` = 1 before reset was asserted fired the
  partition's own SRAM and queue assertions on the unknown state. This is the known reason why the resets must be
  asserted before the first edge, and is not counted as a finding.
* Icarus was tried for the partition shift and had printed nothing after 3.5 minutes, when it was stopped, so both
  checks use the simulator named in the tools guide.
