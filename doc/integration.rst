Glaucous-OBE integration
========================

``obe_engine`` is a hard block of 294.03 x 400.68 um in ASAP7 that keeps the books of 512 option series.
It takes updates from the feed decoder on its west edge and sends top-of-book changes to the trigger block from its
east edge, both at 900 MHz.
Its LEF, Liberty, GDS, netlist, parasitics and constraints come in one hand-off folder, and
``make handoff-check`` tells you whether those views agree with each other.
The ports, word formats and register map are given in the *Glaucous-OBE interface specification*, and this guide
covers what you need to place, supply, clock, reset, test and time the engine on your chip.

Every figure below names the run that gave it, from the table of runs (*Runs*).
The current figures come from run 20 (``make signoff`` at commit 26ccf64), including the views that its
``make handoff`` wrote.
A closing run will replace run 20, so the figures are kept in the tables of this guide.

Outline and pins
----------------

The engine is a ``CLASS BLOCK`` macro of 294.03 x 400.68 um (*Glaucous-OBE plan*, section RTL freeze).
Four copies of the book partition stand 2x2 around a 36.02 um spine of top logic, with a 9.72 um channel between the
upper and lower pairs (*Glaucous-OBE plan*, section Floorplan).
The feed bus enters at the west end of that channel and the top-of-book bus leaves at its east end.
The clocks, resets, ring and scan pins sit on the south edge under the spine.

The engine routes signals on M2 to M7, so M7 is its highest signal layer.
M8 and M9 carry supply only.
The LEF closes every layer from M1 to M9 over the whole outline, so you cannot route over the engine, and your
supply reaches it only through its M9 pins.

The LEF declares no symmetry, and every figure in this guide is for R0.
A mirrored engine moves its pins and straps (MY puts the feed on the east edge and the first VDD strap bundle at
6.314 um instead of 37.716 um), so keep R0 unless you have planned for the change.

Pin positions are read from the LEF of run 20 by ``make handoff-check``, along the edge from the lower left corner:

========== =========== ========== ============== ===========================================================
Edge       Pins        Layers     Along the edge Ports
========== =========== ========== ============== ===========================================================
west       130         M4, M6     195.804 to     ``feed_tdata[127:0]``, ``feed_tvalid``, ``feed_tready``
                                  204.880 um
east       130         M4, M6     195.804 to     ``tob_tdata[127:0]``, ``tob_tvalid``, ``tob_tready``
                                  204.880 um
south      132         M3, M5, M7 130.005 to     ``ring_in_*``, ``clk``, ``rst_n``, ``scan_en``, ``test_mode``,
                                  164.048 um     ``scan_in[13:0]``, ``ring_clk``, ``ring_rst_n``, ``scan_out[13:0]``,
                                                 ``ring_out_*``, in that order from west to east
========== =========== ========== ============== ===========================================================

The feed and top-of-book pins alternate between M4 and M6, and the south pins cycle through M3, M5 and M7.
``clk`` is on M5 at x = 142.716 um and ``ring_clk`` on M5 at x = 147.420 um.

Supply
------

The engine takes VDD and VSS from bumps on M9.
Each rail has a bump array of 50 um pitch, and the VSS array is offset from the VDD array by half a pitch along x.
Under each bump column the engine has a bundle of two 2 um M9 straps of that rail, 6.4 um apart centre to centre,
which run from y = 2.151 um to 398.529 um.
These straps are the engine's supply pins in the LEF, and your bumps must land on them.
Below M9 the straps reach the partitions' M6 pins through 2 um M8 straps (one a rail every 25 um) and M7 straps at a
10.8 um pitch (*Glaucous-OBE plan*, section Power grid and IR).
The plan gives three M9 straps a bundle, and the layout of run 20 has the outer two of them.

=========== ================================= =================================== ====================
Rail        Bundle centres (x, um)            Strap centres (x, um)               Source
=========== ================================= =================================== ====================
VDD         37.716 + 50 k, k = 0 to 5         bundle centre -3.2 and +3.2         LEF, run 20
VSS         12.716 + 50 k, k = 0 to 5         bundle centre -3.2 and +3.2         LEF, run 20
bump rows   y = 25 + 50 k um, k = 0 to 7      one feed point on each strap        drop model, run 20
=========== ================================= =================================== ====================

The drop figures below assume a bump at every crossing of a bundle and a bump row, each bump feeding both straps of
its bundle.
Because the straps run the full height, you may move the rows along the columns, but the drop was not measured
with other rows.
The engine's width is not a multiple of the bump pitch, so place each engine's origin on your bump grid with these
offsets.

The requirement allows a static drop of 3% a rail at 1.25 times full load, from the supply to the engine's cells.
The drop is linear in the current, so the figures at full load are multiplied by 1.25.
The plan shares the whole 3% between the partition (0.5%) and the engine's top grid (2.5%) and leaves no share to
the chip (*Glaucous-OBE plan*, section Power grid and IR).
What the engine takes now is smaller, and the rest is yours:

============================= ============ =============== =============== =====================
Drop, % of 0.63 V at SS       Limit at     VDD             VSS             Run
                              1.25 x load  at 1.25 x load  at 1.25 x load
============================= ============ =============== =============== =====================
partition                     0.5          0.37            0.37            20 (0.294% at full)
engine top grid, at the bumps 2.5          2.00            1.84            20 (1.603% and 1.473%)
engine in total               3.0          2.37            2.21            computed
left to the chip              \-           0.63 (4.0 mV)   0.79 (5.0 mV)   computed
============================= ============ =============== =============== =====================

The partition's sign-off gives one figure for its worst rail, and it is used for both rails here.
The engine's figure is from the project's own drop script, with each partition at the 41.1 mW of its sign-off run
and each top-of-book SRAM at 3.5 mW.
A new closing run may take more of the plan's budget, so agree your share before you close your grid.

Clocks
------

============== ========= ================================================================
Clock          Period    Use
============== ========= ================================================================
``clk``        1.111 ns  core of the engine and both streams (900 MHz)
``ring_clk``   10 ns     register ring (100 MHz), asynchronous to ``clk``
both           10 ns     scan shift
============== ========= ================================================================

The engine's own trees start at its clock pins.
Its registers see each clock edge later than the pin by the insertion delay below, which the Liberty views carry as
the earliest and latest register of each clock.
``make handoff-check`` reads the figures from the views of run 20, at a rising edge with 0 ps transition at the
pin; the Liberty tables give them for other transitions.

======== ============== ================ ================ ================ ================
Corner   PVT            ``clk`` earliest ``clk`` latest   ``ring_clk``     ``ring_clk``
                                                          earliest         latest
======== ============== ================ ================ ================ ================
SS       0.63 V, 100 C  355.8 ps         431.9 ps         216.8 ps         232.9 ps
TT       0.70 V, 25 C   252.0 ps         322.0 ps         162.1 ps         172.5 ps
FF       0.77 V, 0 C    192.5 ps         259.1 ps         128.6 ps         139.9 ps
======== ============== ================ ================ ================ ================

The engine's sign-off gives the mean clock arrival at its registers as 423 ps at SS, with every port register within
15.4 ps of that mean (run 20).

The port budgets below count from that mean arrival, as if the feed decoder's output registers and the trigger
block's input registers were clocked at the same moment as the engine's port registers.
Your tree should therefore reach the engine's ``clk`` pin earlier than those blocks' registers by the engine's
mean insertion, 423 ps at SS.
Treat the ``clk`` pin as a sink with its own insertion delay taken from the Liberty, as the engine itself treats its
partitions' clock pins.
Any skew that is left comes out of the budgets.
A decoder clocked later than the engine's registers shortens its 450 ps, and one clocked earlier by more than its
clock-to-output delay breaks the hold side of the feed.
The engine's latest register moves from 431.9 ps at SS to 259.1 ps at FF, and your own tree must follow it at each
corner.
Balance ``ring_clk`` the same way at the engine's ``ring_clk`` pin, where the budget is half the ring period and
leaves plenty of room.

Between ``clk`` and ``ring_clk`` the engine synchronises every crossing itself, so the two clocks need no phase
relation.

Resets
------

Both resets are active low, asserted asynchronously and released inside the engine through a two-flop synchroniser
of their own clock (*Glaucous-OBE interface specification*, section Resets).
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
Counter reads give a response with ``error`` set until a snapshot is taken after the reset of either domain.

After ``rst_n`` is released, the partitions clear their headers and thread their free lists, and the top clears its
512 rows in 256 cycles.
The engine raises ``feed_tready`` 261 ``clk`` cycles after the release, and a partition sends its first credit
after 259 cycles (run 19).
A ring request is answered from the third rising edge of ``ring_clk`` after ``ring_rst_n`` rises.

No port accepts a transfer while its logic is in reset.
``feed_tready`` stays low until the initialisation has ended, so the decoder's first beat is taken in the first cycle
in which ``feed_tready`` is high.
``tob_tvalid`` stays low.
The ring ignores ``ring_in_valid`` until its synchroniser releases and drops any frame in flight, so a frame that
you send into a ring in reset is lost without a response.

Register ring
-------------

The ring is a chain on ``ring_clk`` through five nodes in each engine: the top's own node, then
``u_partition_2``, ``u_partition_0``, ``u_partition_1`` and ``u_partition_3``.
Each node registers the frame, so a frame takes 5 ``ring_clk`` cycles from ``ring_in`` to ``ring_out``, and you may
send one in every cycle.
The frame format, the register map of each node and the rules for reading counters are given in the
*Glaucous-OBE interface specification*, sections Frame format, Registers of a partition, Registers of the top and
Counter reads.

You can daisy-chain engines by driving each engine's ``ring_in_valid`` and ``ring_in_data`` from the previous
engine's ``ring_out_valid`` and ``ring_out_data``.
Note that the frame has no engine number.
Its node field names one of the five nodes that every engine holds, so the first engine on the chain answers every
request, and every later engine passes the response unchanged.
On a plain chain you therefore reach the first engine only.
To reach all 16 engines, give each engine a ring of its own from your register block, or put a selector of your own
in front of each engine that passes a frame into it only when it is meant for that engine.

The ring ports are timed on ``ring_clk`` with 5 ns outside the engine on each side, half the ring period.
Time a connection between two engines, or between an engine and your register block, with the Liberty views of
both ends.

Port timing
-----------

The functional constraints (``obe_engine.func.sdc``) give each port group the time left outside the engine,
counted from the mean clock arrival at the engine's registers:

=============================================== ====== ============ ============ ===== ========================
Ports                                           Dir    Clock        Outside, max Min   Driver or load assumed
=============================================== ====== ============ ============ ===== ========================
``feed_tvalid``, ``feed_tdata[127:0]``          in     ``clk``      450 ps       0     ``BUFx4_ASAP7_75t_R``
``feed_tready``                                 out    ``clk``      450 ps       0     5 fF
``tob_tvalid``, ``tob_tdata[127:0]``            out    ``clk``      500 ps       0     10 fF
``tob_tready``                                  in     ``clk``      500 ps       0     ``BUFx4_ASAP7_75t_R``
``ring_in_valid``, ``ring_in_data[47:0]``       in     ``ring_clk`` 5 ns         0     ``BUFx4_ASAP7_75t_R``
``ring_out_valid``, ``ring_out_data[47:0]``     out    ``ring_clk`` 5 ns         0     5 fF
``scan_in``, ``scan_out`` of the ``clk`` chains both   ``clk``      555 ps       0     as above
``scan_in``, ``scan_out`` of the ring chains    both   ``ring_clk`` 2.5 ns       0     as above
=============================================== ====== ============ ============ ===== ========================

The feed budget is short because the decoder abuts the west edge, and the top-of-book budget allows for the channel
between the engine and the trigger block (*Glaucous-OBE plan*, section Constraints).
A minimum of 0 means that your logic must hold the data until the engine's registers have seen the edge.
In the shift constraints (``obe_engine.shift.sdc``) both clocks run at 10 ns and every scan port has 2.5 ns.

Each budget is written as ``set_input_delay`` or ``set_output_delay`` with ``-clock`` and ``-reference_pin``, where
the reference pin is the register clock pin nearest the mean arrival.
The SDC finds that pin with ``at_mean_arrival``, a procedure of the sign-off installation that it sources from
``/opt/signoff/sdc.tcl``.
You need that file, or an equivalent procedure, to read the engine's SDC in your own tools.
Set ``::clock_tree_built`` to 1 before you read it with the routed netlist and parasitics, or the procedure gives
``-clock`` alone and the budgets count from the clock pin instead.
Both SDC files also set 33 ps of setup and 8 ps of hold uncertainty, 5% derates on cells and nets, and 10% on the
SRAMs.
Paths between ``clk`` and ``ring_clk`` and from the reset ports carry a maximum delay of 1.0 ns and no hold check.

At the chip you time the engine with its Liberty views, whose arcs already hold the insertion delay.
The feed, top-of-book and ring ports have setup and hold arcs or clock-to-output arcs to their clock at every
corner, except ``feed_tdata[127:124]``, which the engine ignores, and ``tob_tdata[127:107]``, which it drives at 0.
``rst_n`` and ``ring_rst_n`` have a setup arc only, from the 1.0 ns bound inside.
``scan_en`` and ``test_mode`` have no arcs, because the views were written with both at 0.

Against these constraints the engine has +119.0 ps of setup slack at SS and +7.3 ps of hold slack at FF, and flat
timing across both levels finds no negative slack (run 20).

Scan
----

The engine has full scan in 14 chains, each on one clock, so no chain needs a lockup latch between clocks
(*Glaucous-OBE plan*, section Scan).
Chain n runs from ``scan_in[n]`` to ``scan_out[n]``, and no chain inverts.
The lengths are traced in the final netlists (run 19), and run 20 shifted every chain of both levels without a
wrong bit:

============================= ============ ===================== ============
Chains                        Clock        Registers             Flops each
============================= ============ ===================== ============
0, 1, 3, 4, 6, 7, 9, 10       ``clk``      partition 0 to 3      4,498
2, 5, 8, 11                   ``ring_clk`` partition 0 to 3      92
12                            ``clk``      top                   5,312
13                            ``ring_clk`` top                   96
============================= ============ ===================== ============

Chain 3p and 3p + 1 belong to ``u_partition_p``, and chain 3p + 2 is its ring chain.
The longest chain, 12, needs 5,312 shift cycles a load, 53.1 us at 10 ns.

Hold ``scan_en`` and ``test_mode`` at 1 to shift, and run both clocks at 10 ns.
``scan_en`` is the test enable of every clock gate, so every gate passes its clock while it is 1.
``test_mode`` holds the synchronised resets inactive, so the reset pins cannot disturb shift or capture.
Both are 0 in operation, and the engine's constraints assume that they change only between test phases.
Sign-off timed shift at +632.3 ps of setup slack at SS (run 20).

Power
-----

Power was measured at SS from gate-level activity of three testbench runs: full load (the ``workload`` run), partial
load (one partition at its sustained rate, three idle) and idle (no updates):

========== ================ ================ ================
At SS      Standard cells   SRAM macros      Total
========== ================ ================ ================
full load  73.98 mW         56.33 mW         130.31 mW
partial    25.59 mW         19.88 mW         45.47 mW
idle       2.53 mW          2.84 mW          5.37 mW
========== ================ ================ ================

The standard-cell figures are from run 20.
The SRAM figures are from the power record on the final netlists of run 13 (*Power, SRAM enables and Vt mix of the
final engine*, section Power), and run 20 printed the same three values.
The totals are the sums of the two columns.
Idle is 3.42% and partial load 34.59% of full load in the standard cells (run 20).

The SRAM power rests on the macros' typical-only views.
The gate-level runs have no delays, so glitches are not counted and combinational power is low by their share.

Power at TT was not measured.
The power runs read the SS libraries only, and the hand-off Liberty views carry no power data, so the views cannot
give it either.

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
parasitics     ``obe_engine.spef``                the top's wires, from one extraction with the kit's rules
constraints    ``obe_engine.func.sdc``,           operation and scan shift
               ``obe_engine.shift.sdc``
lists          ``MANIFEST``, ``SHA256SUMS``       view, level, corner, size and sha256 of every file
============== ================================== ======================================================

The partition's folder holds the same views under ``obe_partition``.
The Liberty views are the only views that depend on the corner, and each names its corner in its file name.
The netlist, the parasitics and the constraints serve every corner.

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
It finds every view and corner under its expected name, compares each file with the ``MANIFEST``, and then, in a
fresh timing session for each corner, reads the LEF and Liberty of both levels.
It compares every pin's name, direction and bus width in the LEF, the Liberty and the netlist's port list, links a
small wrapper that instantiates ``obe_engine`` with every port, and checks that each feed, top-of-book and ring port
has its arcs.
A missing view, a file it cannot read, a warning from the tool or a crash fails it, and it ends with one PASS or
FAIL line.
``make handoff-check-negative`` plants a LEF without ``ring_in_valid``, a missing corner, a Liberty without the arcs
of ``tob_tvalid`` and a truncated Liberty, and passes only if the check fails on each.
The check repeats none of the sign-off.

Open items and estimates
------------------------

The engine is not signed off.
The partition gives SIGNOFF PASS, and the engine passes every check of the sign-off but three, which stay open as
the sign-off's pending rows (run 20):

========== ======================================================================================================
Item       Pending row, as it stands
========== ======================================================================================================
mutants    25 of 30 caught on the draw over all modules (26 needed). The five survivors hold a root gate enable
           at 1 or drop a level's extra reset cycle, which no port shows, or lie in the forwarding stage, which the
           pipeline model shows no port can reach. ``make bench-gating`` catches the first two kinds when planted
           by hand, but it reaches inside the design, which the mutant run cannot build.
power      The sign-off command refuses the engine's power ("power.macro_mw: fakeram_256x64 must be a macro of the
           layout"), because the locked limits give ``fakeram_256x64`` a power at the engine, where those SRAMs sit
           only inside the partitions. ``make power`` stands in: standard cells 74.0 mW at full load, partial 34.6%
           and idle 3.4% of it.
ir         Refused for the same reason as power. ``make ir-engine`` stands in: 1.60% worst drop at the bumps, one
           feed point on each M9 strap under a bump (limit 2.0%).
========== ======================================================================================================

These figures rest on estimates or were not checked:

* Timing and power through the SRAMs use their typical-only views with a 10% derate.
* The drop assumes the bump rows of the drop model and leaves out the bumps' own resistance and your grid.
* The power runs have no delays and start from one random state, and power at TT was not measured.
* Scan capture was not simulated, only shift.
* The engine's SDC needs the sign-off installation's ``at_mean_arrival``.
* The clock insertion delays are those of the views, and no chip-level tree has been built against them.
