Glaucous-OBE integration
========================

``obe_engine`` is a hard block of 282.15 x 383.40 um in ASAP7 that keeps the books of 512 option series.
It takes updates from the feed decoder on its west edge and sends top-of-book changes to the trigger block from its
east edge, both on a core clock of 900 MHz or 1 GHz.
Its LEF, Liberty, GDS, netlist, parasitics and constraints come in one hand-off folder, and
``make handoff-check`` tells you whether those views agree with each other.
The ports, word formats and register map are given in the *Glaucous-OBE interface*.

Every figure below names the run that gave it, from the table of runs (*Runs*).
This guide describes release 1.5, whose engine tags every top-of-book beat with its engine number and whose ports
and ring behave at the edges of the resets as *Glaucous-OBE interface*, section Resets, states.
Both levels are laid out from ``rtl/`` on release 1.3's outlines.
The figures are those of run 88, the closing ``make signoff`` from a clean checkout, and release 1.4's figure (run
81) is given beside one where the change matters.
The layouts close at 1.0 ns, and the same layouts sign off at 900 MHz
(configurations ``obe_partition`` and ``obe_engine``, core clock 1.111 ns) and at 1 GHz (``obe_partition_1ghz`` and
``obe_engine_1ghz``, 1.000 ns) (*Glaucous-OBE plan*, section Speed grades).

Outline and pins
----------------

The engine is a ``CLASS BLOCK`` macro of 282.15 x 383.40 um (*Glaucous-OBE plan*, section Floorplan).
The LEF of run 65 gives the same outline, pins and supply straps as release 1.2's (run 55).
Four copies of the book partition, each 122.85 x 184.68 um, stand 2x2 around a 36.02 um spine of top logic, with a
9.72 um channel between the upper and lower pairs.
With a margin of 0.216 um on the west and east edges and 2.16 um on the south and north edges, that gives
2 x 122.85 + 36.02 + 2 x 0.216 = 282.15 um across and 2 x 184.68 + 9.72 + 2 x 2.16 = 383.40 um up.
The feed bus enters at the west end of that channel and the top-of-book bus leaves at its east end.
The clocks, resets, ring and scan pins sit on the south edge under the spine.

The engine routes signals on M2 to M7, so M7 is its highest signal layer.
M8 and M9 carry supply only.
The LEF closes every layer from M1 to M9 over the whole outline, so you cannot route over the engine, and your
supply reaches it only through its M9 pins.

The LEF declares no symmetry, and every figure in this guide is for R0.
A mirrored engine moves its pins and straps (MY puts the feed on the east edge and the first VDD strap bundle at
44.434 um instead of 37.716 um), so keep R0 unless you have planned for the change.

Pin positions are the pin centres in the engine's LEF and final layout of run 65, along the edge from the lower left
corner:

========== =========== ========== ============== ===========================================================
Edge       Pins        Layers     Along the edge Ports
========== =========== ========== ============== ===========================================================
west       130         M4, M6     187.164 to     ``feed_tdata[127:0]``, ``feed_tvalid``, ``feed_tready``
                                  196.240 um
east       130         M4, M6     187.164 to     ``tob_tdata[127:0]``, ``tob_tvalid``, ``tob_tready``
                                  196.240 um
south      144         M3, M5, M7 124.065 to     ``ring_in_*``, ``clk``, ``rst_n``, ``scan_en``, ``test_mode``,
                                  158.096 um     ``scan_in[13:0]``, ``ring_clk``, ``ring_rst_n``, ``scan_out[13:0]``,
                                                 ``ring_out_*``, in that order from west to east
========== =========== ========== ============== ===========================================================

The feed and top-of-book pins alternate between M4 and M6, and the south pins cycle through M3, M5 and M7, 48 on
each layer, with ``ring_in_engine_number[3:0]`` right after ``ring_in_data[51:0]``.
``clk`` is on M3 at x = 137.637 um and ``ring_clk`` on M3 at x = 141.921 um.

Supply
------

The engine takes VDD and VSS from bumps on M9.
Each rail has a bump array of 50 um pitch, and the VSS array is offset from the VDD array by half a pitch along x.
Under each bump column the engine has a bundle of three 4 um M9 straps of that rail, 6.4 um apart centre to centre,
which run from y = 2.151 um up to 381.249 um (VDD) and 382.160 um (VSS).
These straps are the engine's supply pins in the LEF, and your bumps must land on them.
Below M9 the straps reach the partitions' M6 pins through one 2 um M8 strap a rail every 12.5 um and M7 straps of
0.544 um every 5.4 um for each rail (*Glaucous-OBE plan*, section Power grid and IR).

=========== ================================= =================================== ====================
Rail        Bundle centres (x, um)            Strap centres (x, um)               Source
=========== ================================= =================================== ====================
VDD         37.716 + 50 k, k = 0 to 4         bundle centre -6.4, 0 and +6.4      LEF, run 65
VSS         12.716 + 50 k, k = 0 to 5         bundle centre -6.4, 0 and +6.4      LEF, run 65
bump rows   y = 25 + 50 k um, k = 0 to 7      one feed point on each strap        sign-off, run 65
=========== ================================= =================================== ====================

VDD has five bundles and VSS six, every one with its three straps, because a sixth VDD bundle at 287.716 um would
lie outside the outline.
The drop figures below assume a bump at every crossing of a bundle and a bump row, each bump feeding the straps of
its bundle.
Because the straps run the full height, you may move the rows along the columns, but the drop was not measured
with other rows.
The engine's width is not a multiple of the bump pitch, so place each engine's origin on your bump grid with these
offsets.

The requirement allows a static drop of 3% a rail at 1.25 times full load, from the supply to the engine's cells,
shared between the levels.
The drop is linear in the current, so the figures at the workload are multiplied by 1.25.
The sign-off limits give the partition 0.4% and the engine's grid 2.0% at the workload (0.5% and 2.5% at 1.25
times) at both grades, which leaves nothing to the chip.
The engine takes less, and the rest is yours:

============================= =========== ============= ============= ============= =============
Drop, % of 0.63 V at SS       Limit       VDD           VSS           VDD           VSS
at 1.25 x load                            900 MHz       900 MHz       1 GHz         1 GHz
============================= =========== ============= ============= ============= =============
partition                     0.5         0.33          0.33          0.36          0.36
engine grid, at the bumps     2.5         1.72          1.48          1.91          1.64
engine in total               3.0         2.05          1.81          2.27          2.01
left to the chip              \-          0.95 (6.0 mV) 1.19 (7.5 mV) 0.73 (4.6 mV) 0.99 (6.2 mV)
============================= =========== ============= ============= ============= =============

At the workload the partition's sign-off gives 0.260% (VDD) and 0.262% (VSS) at 900 MHz and 0.290% and 0.291% at
1 GHz, and the engine's 1.376% and 1.184% at 900 MHz and 1.526% and 1.314% at 1 GHz (run 88).
Release 1.4 left 0.90% (VDD) and 1.20% (VSS) to the chip at 900 MHz (run 81).
The engine's figures are those of the sign-off's own drop analysis, which feeds the grid at the bump points of
``signoff/obe_engine.toml``, takes each partition at the power of its own grade's sign-off run, injected at the
partition's middle, and uses the kit's sheet resistance on M7 to M9.
The project's own drop script, which spreads each partition's current over its supply pins and uses the extraction
rules' lower resistance on M8 and M9, gives 0.622% (VDD) and 0.559% (VSS) at 900 MHz and 0.690% and 0.621% at
1 GHz on the same layout (run 88).
Neither counts the bumps' own resistance or your grid.

Clocks
------

============== ========= ================================================================
Clock          Period    Use
============== ========= ================================================================
``clk``        1.111 ns  core of the engine and both streams, 900 MHz grade
``clk``        1.000 ns  core of the engine and both streams, 1 GHz grade
``ring_clk``   10 ns     register ring (100 MHz), asynchronous to ``clk``
both           10 ns     scan shift
============== ========= ================================================================

The engine's own trees start at its clock pins.
Its registers see each clock edge later than the pin by the insertion delay below, which the Liberty views carry as
the earliest and latest register of each clock.
The figures below, which serve both grades, are read from the engine's Liberty views of run 65, at a rising edge
with 0 ps transition at the pin, and the Liberty tables give them for other transitions.

======== ============== ================ ================ ================ ================
Corner   PVT            ``clk`` earliest ``clk`` latest   ``ring_clk``     ``ring_clk``
                                                          earliest         latest
======== ============== ================ ================ ================ ================
SS       0.63 V, 100 C  487.9 ps         561.9 ps         243.5 ps         259.1 ps
TT       0.70 V, 25 C   355.0 ps         402.3 ps         183.3 ps         195.1 ps
FF       0.77 V, 0 C    275.4 ps         314.2 ps         145.8 ps         157.7 ps
======== ============== ================ ================ ================ ================

The engine's sign-off gives the mean clock arrival at its registers as 587 ps at SS and 314 ps at FF at both grades,
with every port register within 9.5 ps of that mean (runs 65 and 68, against 558 ps, 293 ps and 5.0 ps in run 55).

The port budgets below count from that mean arrival, as if the feed decoder's output registers and the trigger
block's input registers were clocked at the same moment as the engine's port registers.
Your tree should therefore reach the engine's ``clk`` pin earlier than those blocks' registers by the engine's
mean insertion, 587 ps at SS.
Treat the ``clk`` pin as a sink with its own insertion delay taken from the Liberty, as the engine itself treats its
partitions' clock pins.
Any skew that is left comes out of the budgets.
A decoder clocked later than the engine's registers shortens its 450 ps, and one clocked earlier by more than its
clock-to-output delay breaks the hold side of the feed.
The engine's latest register moves from 561.9 ps at SS to 314.2 ps at FF, and your own tree must follow it at each
corner.
Balance ``ring_clk`` the same way at the engine's ``ring_clk`` pin, where the budget is half the ring period and
leaves plenty of room.

Between ``clk`` and ``ring_clk`` the engine synchronises every crossing itself, so the two clocks need no phase
relation.

Resets
------

Both resets are active low, asserted asynchronously and released inside the engine through a two-flop synchroniser
of their own clock (*Glaucous-OBE interface*, section Resets).
Assert both before the first clock edge after power-up, because the engine's simulations start that way and the
SRAM and queue checks inside the RTL fire on an engine that clocks before its reset (*Scan shift and reset X
checks of both levels*, section Not checked).
Hold ``test_mode`` at 0 in operation, because while it is 1 the synchronised resets are held inactive.

============== ============== ====================================================================================
Reset          Clock          Alone, it resets
============== ============== ====================================================================================
``rst_n``      ``clk``        the core of every level: books, queues, credits, counters and the core's copy of the
                              configuration; the ring keeps running and keeps its registers
``ring_rst_n`` ``ring_clk``   every ring node and its configuration (suppression enable returns to 1); the core
                              keeps running with its books intact, and takes the configuration again on release
============== ============== ====================================================================================

You may assert either reset alone, and the interface sets no order between the two releases.
Each domain initialises on its own release, and each ring node sends its configuration to the core whenever either
side leaves reset.
During a ring reset alone the core keeps the suppression enable that it last took, and it takes the reset value 1
from the ring after the release.
Counter reads give a response with ``error`` set until a snapshot is taken after the reset of either domain.

After ``rst_n`` is released, the partitions clear their headers and thread their free lists, and the top clears its
512 rows in 256 cycles.
The engine raises ``feed_tready`` 261 ``clk`` cycles after the release, and a partition sends its first credit
after 259 cycles (run 68).
A ring request is answered from the third rising edge of ``ring_clk`` after ``ring_rst_n`` rises.

No port accepts a transfer while its logic is in reset.
``feed_tready`` and ``tob_tvalid`` fall with the synchronised reset, within 1 ns of the fall of ``rst_n``, without
waiting for a ``clk`` edge.
A ``clk`` edge closer to the fall of ``rst_n`` than that, plus your receiver's setup time, can still make a
transfer: a feed beat taken there can be lost, and a top-of-book beat taken there is whole.
Assert ``rst_n`` so that no beat you need is in flight, or count such a beat as lost.
``feed_tready`` stays low until the initialisation has ended, so the decoder's first beat is taken in the first cycle
in which ``feed_tready`` is high.
The ring ignores ``ring_in_valid`` until its synchroniser releases and drops any frame in flight, so a frame that
you send into a ring in reset is lost without a response.
A frame taken at a ``ring_clk`` edge less than 1 ns after ``ring_rst_n`` falls can still leave, either passed
unchanged or answered whole, and a write answered there can be lost to the reset.

Register ring
-------------

The ring is a chain on ``ring_clk`` through five nodes in each engine: the top's own node, then
``u_partition_2``, ``u_partition_0``, ``u_partition_1`` and ``u_partition_3``.
Each node registers the frame, so a frame takes 5 ``ring_clk`` cycles from ``ring_in`` to ``ring_out``, and you may
send one in every cycle.
The frame format, the register map of each node and the rules for reading counters are given in the
*Glaucous-OBE interface*, sections Frame format, Registers of a partition, Registers of the top and
Counter reads.

Tie each engine's ``ring_in_engine_number[3:0]`` to its own number from 0 to 15 and daisy-chain the engines: each
engine's ``ring_in_valid`` and ``ring_in_data[51:0]`` come from the previous engine's ``ring_out_valid`` and
``ring_out_data[51:0]``, and your register block drives the first engine and reads the last.
A request goes to the engine whose number is in its engine field (bits [51:48]) and there to the node that its node
field names, and every other engine passes it unchanged, so one chain reaches every node of every engine.

.. code-block:: text

    register block
      | ring_in (52 bits + valid)
      v
    +-----------+   +-----------+         +-----------+   +-----------+
    | engine    |-->| engine    |-->...-->| engine    |-->| engine    |--> ring_out to the register block
    | number 0  |   | number 1  |         | number 14 |   | number 15 |
    +-----------+   +-----------+         +-----------+   +-----------+
      5 cycles        5 cycles              5 cycles        5 cycles      80 ring_clk cycles in all

Every engine keeps each frame in its slot, so frames leave the chain in the order and spacing in which you sent them,
and the order of the engines on the chain need not follow their numbers.
A request for a number that no engine has, or for node 5 to 7, comes back as sent, without ``response``; so does a
request for a number that two engines share, which is how a wrong tie-off shows.
Change a number only while both that engine's ``ring_rst_n`` and its ``rst_n`` are low.
A ring reset of one engine loses the frames inside it and those that reach it before its release, for every engine,
and leaves the rest of the chain running (*Glaucous-OBE interface*, section Resets).

Time a connection between two engines, or between an engine and your register block, with the Liberty views of
both ends.

Top-of-book engine tag
----------------------

Every top-of-book beat carries the engine's number in bits [110:107], so that you can merge the streams of all 16
engines onto one input of the trigger block and still tell which engine sent each beat.
Bits [127:111] stay 0.
The engine takes ``ring_in_engine_number`` into a register on ``ring_clk`` and from there into a register on its
core clock, which drives bits [110:107] at the mean clock arrival like the rest of the beat.
Both registers load at every edge of their clocks, with no reset, so the first beat after a core reset alone, and
every beat across a ring reset alone, carry the tied number, and the field never changes while a beat waits on
``tob_tready``.
The number must be static while the core clock runs, and ``ring_clk`` must run whenever ``clk`` runs.
Tie it, and change it only while both ``rst_n`` and ``ring_rst_n`` are low.
The crossing from the ring register into the core is static, and the 1 ns ring-to-core bound times it.
Both registers are scan flops on the top's chains.

Port timing
-----------

The functional constraints give each port group the time left outside the engine,
counted from the mean clock arrival at the engine's registers:

=============================================== ====== ============ ============ ===== ========================
Ports                                           Dir    Clock        Outside, max Min   Driver or load assumed
=============================================== ====== ============ ============ ===== ========================
``feed_tvalid``, ``feed_tdata[127:0]``          in     ``clk``      450 ps       0     ``BUFx4_ASAP7_75t_R``
``feed_tready``                                 out    ``clk``      450 ps       0     5 fF
``tob_tvalid``, ``tob_tdata[127:0]``            out    ``clk``      500 ps       0     10 fF
``tob_tready``                                  in     ``clk``      500 ps       0     ``BUFx4_ASAP7_75t_R``
``ring_in_valid``, ``ring_in_data[51:0]``       in     ``ring_clk`` 5 ns         0     ``BUFx4_ASAP7_75t_R``
``ring_in_engine_number[3:0]``                  in     ``ring_clk`` 5 ns         0     ``BUFx4_ASAP7_75t_R``
``ring_out_valid``, ``ring_out_data[51:0]``     out    ``ring_clk`` 5 ns         0     5 fF
``scan_in``, ``scan_out`` of the ``clk`` chains both   ``clk``      555 / 500 ps 0     as above
``scan_in``, ``scan_out`` of the ring chains    both   ``ring_clk`` 2.5 ns       0     as above
=============================================== ====== ============ ============ ===== ========================

The feed budget is short because the decoder abuts the west edge, and the top-of-book budget allows for the channel
between the engine and the trigger block (*Glaucous-OBE plan*, section Constraints).
A minimum of 0 means that your logic must hold the data until the engine's registers have seen the edge.
Every budget but that of the ``clk`` chains' scan ports, half the core period, is the same at both grades.
In the shift constraints both clocks run at 10 ns and every scan port has 2.5 ns.
``ring_in_engine_number`` is tied by your chip, but the engine compares it with each frame in every ring cycle, so it
takes the ring inputs' budget rather than a static exception.

Each budget is written as ``set_input_delay`` or ``set_output_delay`` with ``-clock`` and ``-reference_pin``, where
the reference pin is the register clock pin nearest the mean arrival, which differs between corners.
The hand-off's constraints are plain SDC, one file for each level, speed grade, mode and corner, with every budget
resolved to the numbers of that grade's sign-off run: each was written from a timing session on the final layout with
the sign-off's extraction and libraries, at the grade's core period.
The 900 MHz files carry the level's name (``obe_engine_SS.func.sdc``), and the 1 GHz files the name of the 1 GHz
sign-off run (``obe_engine_1ghz_SS.func.sdc``).
The repository's own constraints compute the reference pin with a procedure of the sign-off installation and read
run-time switches, and you need neither.
Both SDC files also set 33 ps of setup and 8 ps of hold uncertainty, 5% derates on cells and nets, and 10% on the
SRAMs.
Paths between ``clk`` and ``ring_clk`` and from the reset ports carry a maximum delay of 1.0 ns and no hold check.

At the chip you time the engine with its Liberty views, whose arcs already hold the insertion delay.
The feed, top-of-book and ring ports have setup and hold arcs or clock-to-output arcs to their clock at every
corner, except ``feed_tdata[127:124]``, which the engine ignores, and ``tob_tdata[127:111]``, which it drives at 0.
``tob_tdata[110:107]`` has a clock-to-output arc to ``clk`` like the other top-of-book bits.
``rst_n`` and ``ring_rst_n`` have a setup arc only, from the 1.0 ns bound inside.
``scan_en`` and ``test_mode`` have no arcs, because the views were written with both at 0.

Against these constraints the engine's worst setup slack at SS is +94.1 ps at 900 MHz and +33.5 ps at 1 GHz, and
its worst hold slack, at FF, is +14.0 ps at both grades, against +106.0, +50.0 and +6.3 ps in release 1.4 (run 81),
all from run 88.
The worst setup path at both grades runs from ``tob_tready`` into the merge's commit count
(``u_merge.committed[2]``), whose clock leaf is 80 ps ahead of the register that the port budgets count from.
The partition has +155.5 ps and +44.5 ps of setup slack and +12.2 ps of hold slack.
Flat timing across both levels finds no negative slack at either grade, and its total negative slack is 0 (run 88):

================ ======= ============= ============= ============= ==============
Worst flat slack Grade   Inside a      Across the    In the top    The top's
                         partition     boundary                    ports
================ ======= ============= ============= ============= ==============
setup at SS      900 MHz +155.5 ps     +246.5 ps     +203.5 ps     +102.4 ps
setup at SS      1 GHz   +44.5 ps      +135.5 ps     +92.5 ps      +33.5 ps
hold at FF       both    +12.2 ps      +67.9 ps      +14.0 ps      +15.9 ps
================ ======= ============= ============= ============= ==============

Flat timing counts the top's port budgets from the same register as the engine's sign-off, and each of the top's
port paths that stays clear of the partitions' pins agrees with the sign-off within 0.26 ps (494 setup and 448 hold
end points at SS).

Scan
----

The engine has full scan in 14 chains, each on one clock, so no chain needs a lockup latch between clocks
(*Glaucous-OBE plan*, section Scan).
Chain n runs from ``scan_in[n]`` to ``scan_out[n]``.
The lengths are traced in the final netlists, and run 88 shifted every chain of both levels without a wrong bit:

============================= ============ ===================== ============
Chains                        Clock        Registers             Flops each
============================= ============ ===================== ============
0, 3, 6, 9                    ``clk``      partition 0 to 3      4,500
1, 4, 7, 10                   ``clk``      partition 0 to 3      4,499
2, 5, 8, 11                   ``ring_clk`` partition 0 to 3      92
12                            ``clk``      top                   5,316
13                            ``ring_clk`` top                   126
============================= ============ ===================== ============

Chain 3p and 3p + 1 belong to ``u_partition_p``, and chain 3p + 2 is its ring chain.
Chains 1, 4, 7, 10 and 13 hold an odd number of inversions, so a pattern leaves them inverted; your test program
must expect the complement at ``scan_out`` of those chains.
Release 1.5 adds the four tag registers to chain 12 and the engine number's four ring-clock registers and
``suppress_sent`` to chain 13, and keeps every chain's polarity.
The longest chain, 12, needs 5,316 shift cycles a load, 53.2 us at 10 ns.

Hold ``scan_en`` and ``test_mode`` at 1 to shift, and run both clocks at 10 ns.
``scan_en`` is the test enable of every clock gate, so every gate passes its clock while it is 1.
``test_mode`` holds the synchronised resets inactive, so the reset pins cannot disturb shift or capture.
Both are 0 in operation, and the engine's constraints assume that they change only between test phases.
Sign-off timed shift at +642.5 ps of setup slack at SS at both grades (run 88).

Power
-----

Power was measured from gate-level activity of three testbench runs on the final netlists with the sign-off's
extraction, once at each grade's clock: full load (the ``workload`` run), partial load (one partition at its
sustained rate, three idle) and idle (no updates).
The SRAM figures are the macros' Liberty power at the simulated accesses.

========== ================== ================== ================== ==================
Load       Standard cells     SRAMs              Total              Total, release 1.4
           900 MHz / 1 GHz    900 MHz / 1 GHz    900 MHz / 1 GHz    900 MHz
========== ================== ================== ================== ==================
full load  28.92 / 31.91 mW   56.34 / 62.33 mW   85.26 / 94.24 mW   84.39 mW
partial    11.87 / 12.92 mW   19.91 / 21.82 mW   31.78 / 34.74 mW   31.12 mW
idle       2.95 / 2.99 mW     2.84 / 2.84 mW     5.79 / 5.83 mW     5.34 mW
========== ================== ================== ================== ==================

The figures are at SS, from ``make power`` at each grade in run 88 (release 1.4: run 81).
In the standard cells idle is 10.21% and partial load 41.05% of full load at 900 MHz, and 9.38% and 40.49% at 1 GHz.
Idle standard-cell power rose from 2.50 mW (8.91%) in release 1.4 to 2.95 mW with the new layouts; the cause is
not traced.

The sign-off's own power check gives the engine 159.1 mW at 900 MHz and 176.5 mW at 1 GHz (run 88), at SS
over the workload's full-rate window, against 158.2 and 175.4 mW in release 1.4 (run 81).
It counts each partition at the power of its own grade's sign-off run (35.69 and 39.59 mW, run 88), and adds to
the SRAMs' Liberty power the full-access power that the specification gives for the drop analysis, 71 mW at
900 MHz and 78.9 mW at 1 GHz.
Budget your supply for the figure of your grade, because it is the load at which the drop above was measured.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff``, one folder a level.
You need the engine's folder to place it, and the partition's folder only to re-time the engine with its netlists and
parasitics.

============== ================================== ======================================================
View           Files                              Contents
============== ================================== ======================================================
layout         ``obe_engine.gds``                 the engine with the routed partitions in place
abstract       ``obe_engine.lef``                 outline, pins, M9 supply straps, every layer closed
timing         ``obe_engine_SS.lib``,             extracted models of the routed engine at SS, TT and FF,
               ``obe_engine_TT.lib``,             with clock insertion delay
               ``obe_engine_FF.lib``
netlist        ``obe_engine.v``                   the top, with four instances of ``obe_partition``
parasitics     ``obe_engine.spef``                the top's wires, the sign-off's extraction with the
                                                  kit's rules
constraints    ``obe_engine_SS.func.sdc``,        operation and scan shift at each corner at 900 MHz,
               ``obe_engine_SS.shift.sdc``,       plain SDC with the budgets resolved to the sign-off's
               and the same for TT and FF         numbers
constraints    ``obe_engine_1ghz_SS.func.sdc``,   the same at 1 GHz, from the 1 GHz sign-off run
               ``obe_engine_1ghz_SS.shift.sdc``,
               and the same for TT and FF
lists          ``MANIFEST``, ``SHA256SUMS``       view, level, grade, corner, size and sha256 of every file
============== ================================== ======================================================

The partition's folder holds the same views under ``obe_partition``.
The Liberty views and the constraints depend on the corner, and each names its corner in its file name.
The constraints also depend on the speed grade, and the ``MANIFEST`` gives the grade of each.
The GDS, LEF, Liberty, netlist and parasitics serve both grades, because both sign off the same layout.
The SPEF is the extraction that the sign-off timed, and it serves every corner, since the sign-off extracts once and
times each corner on that one extraction.

==== ============== ============================================================================
     PVT            Liberty views
==== ============== ============================================================================
SS   0.63 V, 100 C  ``obe_engine_SS.lib``, ``obe_partition_SS.lib``
TT   0.70 V, 25 C   ``obe_engine_TT.lib``, ``obe_partition_TT.lib``
FF   0.77 V, 0 C    ``obe_engine_FF.lib``, ``obe_partition_FF.lib``
==== ============== ============================================================================

The kit's SRAM views are typical only, so every corner times the SRAMs with their typical view, widened by a 10%
derate either way.
Every figure through an SRAM, in timing or power, is an estimate on that basis.
The SRAMs (``fakeram_256x128`` and ``fakeram_256x64``) have no layout in the kit, and they are empty cells in the GDS.
Your DRC and LVS must treat them as black boxes.

``make handoff-check`` checks that the views agree with each other.
It finds every view, grade and corner under its expected name, compares each file with the ``MANIFEST``, and then,
in a fresh timing session for each corner, reads the LEF and Liberty of both levels.
It compares every pin's name, direction and bus width in the LEF, the Liberty and the netlist's port list, links a
small wrapper that instantiates ``obe_engine`` with every port, and checks that each feed, top-of-book and ring port
has its arcs.
It reads every hand-off SDC and fails on one that sources a file or holds anything but SDC commands.
Then, for each level, grade, mode and corner, it reads the netlist and that SDC in a fresh session with no sourced
procedure and no run-time switches.
On the sign-off's extraction, the worst setup and hold slack must come within 1 ps of that grade's sign-off figures.
On the hand-off SPEF, the same SDC must give the slack of the sign-off's extraction within 1 ps, so an extraction
of another run or with other values fails.
A missing view, a file it cannot read, a warning from the tool or a crash fails it, and it ends with one PASS or
FAIL line.
``make handoff-check-negative`` plants a LEF without ``ring_in_valid``, a missing corner, a Liberty without the arcs
of ``tob_tvalid``, a truncated Liberty, an SDC that sources a file, an SDC with 10 ps more setup uncertainty, an
engine SPEF with 10% more capacitance on every net and a 1 GHz SDC with the 900 MHz period, and passes only if the
check fails on each with its own message.
The check repeats none of the sign-off.

Open items and estimates
------------------------

``obe_partition``, ``obe_partition_1ghz``, ``obe_engine`` and ``obe_engine_1ghz`` give SIGNOFF PASS (run 88),
and ``signoff/pending`` is empty: no check of the sign-off is open.
Every own check of ``make signoff`` passes at both grades (run 88).
The ``--release`` runs of release 1.5 were not made.
Run 89 wrote the hand-off on run 87's build, whose layouts and sign-off runs equal run 88's: ``make handoff-check``
passes in 24 timing sessions, and ``make handoff-check-negative`` fails on every planted fault.

These figures rest on estimates or were not checked:

* Timing and power through the SRAMs use their typical-only views with a 10% derate, and the SRAMs have no layout.
* The drop assumes the bump rows above and leaves out the bumps' own resistance and your grid.
* The power runs have no delays and start from one random state.
* Scan capture was not simulated, only shift.
* The hand-off SDCs were read only by OpenROAD, which wrote them.
* The sign-off times with copies of the kit's sequential libraries whose clock gate arcs lack their ``when``
  condition; with the kit's own libraries the shift mode's slack differs.
* The clock insertion delays are those of the views, and no chip-level tree has been built against them.
* A chip that changes an engine number while the ring or the core runs, or ties two engines to one number, is not
  tested.
* The reset edge bench samples the ports at clock edges; how soon after the fall of ``rst_n`` the ports fall is
  bounded only by the reset ports' 1 ns maximum delay, not measured.
