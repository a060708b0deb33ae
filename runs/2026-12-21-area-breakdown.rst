Area breakdown of the partition and the top
===========================================

The partition (``obe_partition``, 12 walk contexts) synthesizes to 42,585 logic cells against an estimate of
24,000, and release 1.1's top (``obe_engine``, partitions as black boxes) to 20,745 against 16,000.
This record shows where those cells are, by module, by register group inside ``walk_context`` and by select tree
inside ``context_table``, so that a restructure can be planned.
Every figure comes from the runs below on release 1.1's sources: ``rtl/`` of commit 5040961 with
``eco/engine_number.patch`` applied, which is ``rtl/`` of commit 4e6066c, and release 1.1's synthesis script.
The runs were made with the rules of 5570f4e before the release-1.1 level left the make rules; at later commits
``make breakdown`` synthesizes the top's modules from ``rtl/`` under the level name ``obe_engine``.

Runs
----

.. code-block:: sh

   make synth-obe_partition THREADS=4
   make synth-obe_engine_eco THREADS=4
   make -f Makefile -f tools/breakdown.mk breakdown THREADS=4

The first two are the whole levels.
The third patches a copy of ``rtl/`` under ``build/eco/src`` with ``eco/engine_number.patch`` (the bench patch
touches ``tb/`` alone), then synthesizes each module alone with the level's script, libraries, barred cells and
register policy.
A module takes the parameters it has inside its level (for example ``header_store`` with ``WALK_CONTEXTS=12``,
``ring_node`` with ``COUNTERS=11`` and the partition's identity), and each module that has its own row is a black
box in its parent.
``context_table`` is built with ``walk_context`` and ``age_order`` as black boxes, and again at 8 and 16 contexts
for the slope.
Modules are constrained by ``constraints/breakdown.sdc``: the core clock at 1111 ps on ``clk``, the ring clock
where a module has one, the level's uncertainty, and no port delays.
The tables are written to ``build/breakdown/tables.rst`` and the whole breakdown takes about two minutes on 4
threads.

Counting rules
--------------

Logic cells are flops, clock gates, inverters and logic, without buffers and ties, as the synthesis report counts
them.
Area is the standard-cell area, without macros.
A flop inverter is an inverter whose input is a flop's QN.
ASAP7's flops have only QN, so same-polarity mapping puts one after a flop wherever a reader needs the true value.

A cell is counted as mux-like when it is an AND-OR or OR-AND cell (``AO``, ``AOI``, ``OA``, ``OAI``) that has two
or more terms of two or more distinct nets once inputs tied to one net are joined.
Each such term pairs a select or enable with a data bit, so the rule takes load enables (``AO32`` with two inputs
tied, that is ``AO22``), 2:1 selects and the steps of one-hot select trees (``AO222``, ``OA332`` with inverted
selects and data), and leaves out ``AO21``, ``OA211`` and the like.
It also takes some compare and next-state cells of that shape.
A register is held by a mux when the cell that drives its D pin is mux-like and reads the register's own output.

Partition by module
-------------------

Figures per instance, then the level's total for the module.
The sum, whole-level and difference rows hold level totals.

=================== ===== ====== ===== ========= ========= ======== ======= ========== ===========
Module              Inst. Cells  Flops Inverters Flop inv. Mux-like Area    Cells, all Area, all
=================== ===== ====== ===== ========= ========= ======== ======= ========== ===========
obe_partition (own) 1     1,643  351   631       341       17       200.1   1,643      200.1
clock_reset_control 1     14     5     4         3         0        2.6     14         2.6
book_init           1     42     9     17        9         2        5.0     42         5.0
intake              1     3,814  1,128 1,143     25        1,486    573.2   3,814      573.2
header_store        1     325    48    61        48        90       47.0    325        47.0
node_store          1     6,946  1,404 1,486     1,397     3,406    1,006.9 6,946      1,006.9
forward_unit        1     1,075  32    80        32        856      140.3   1,075      140.3
free_list           1     438    87    135       68        116      60.5    438        60.5
context_table       1     4,384  84    233       62        2,903    609.6   4,384      609.6
age_order           1     950    78    251       78        416      121.1   950        121.1
walk_context        12    1,738  421   489       420       717      243.9   20,856     2,926.8
commit_unit         1     411    38    55        38        155      67.0    411        67.0
result_tx           1     1,126  326   332       320       423      168.1   1,126      168.1
ring_node           1     1,628  453   522       448       542      234.8   1,628      234.8
sum of modules            43,652 9,095 10,818    7,909     19,016   6,163.0 43,652     6,163.0
whole level               42,585 9,095 7,940     5,737     17,216   6,323.4 42,585     6,323.4
sum minus whole           +1,067 0     +2,878    +2,172    +1,800   -160.4  +1,067     -160.4
=================== ===== ====== ===== ========= ========= ======== ======= ========== ===========

Areas are in um2.
``obe_partition (own)`` is the partition's own logic: the ten 32-bit event counters with their registered
increments, the wake flop and the wiring to the SRAM macros.
The contexts and their table hold 26,190 of the 43,652 summed cells (60%): 20,856 in the twelve walk contexts,
4,384 in ``context_table`` and 950 in ``age_order``.
``node_store`` (6,946, its write queues) and ``intake`` (3,814) come next.

The sum is 1,067 cells (2.5%) above the whole level, with the same 9,095 flops.
It has 2,172 more flop inverters, because a module alone must give every output port the true value, while in the
whole level a reader such as a select tree can take QN directly.
It is 160 um2 smaller, most likely because a module's ports are not timed and its logic there is built for area,
while the whole level meets the clock with 7 ps to spare by the synthesis estimate and sizes its cells for it.

Top by module
-------------

``result_queue`` lives in the top's ``merge``, four times, and has its own row here.

=================== ===== ====== ===== ========= ========= ======== ======= ========== ===========
Module              Inst. Cells  Flops Inverters Flop inv. Mux-like Area    Cells, all Area, all
=================== ===== ====== ===== ========= ========= ======== ======= ========== ===========
obe_engine (own)    1     70     29    25        24        0        11.8    70         11.8
clock_reset_control 1     14     5     4         3         0        2.6     14         2.6
feed_rx             1     389    127   132       127       126      57.8    389        57.8
dispatch            1     486    148   156       136       123      71.7    486        71.7
merge (own)         1     2,535  455   515       437       1,329    344.8   2,535      344.8
result_queue        4     3,078  858   880       858       1,156    455.2   12,312     1,820.8
tob_store           1     1,934  441   451       438       828      274.8   1,934      274.8
tob_tx              1     1,874  435   591       365       754      270.5   1,874      270.5
top_counters        1     624    128   214       128       33       76.4    624        76.4
ring_node           1     836    237   273       228       232      120.0   836        120.0
sum of modules            21,074 5,437 5,881     5,318     8,049    3,051.2 21,074     3,051.2
whole level               20,745 5,437 5,723     5,052     7,561    3,029.4 20,745     3,029.4
sum minus whole           +329   0     +158      +266      +488     +21.8   +329       +21.8
=================== ===== ====== ===== ========= ========= ======== ======= ========== ===========

The four result queues hold 12,312 of the 21,074 summed cells (58%), 3,432 of them flops.
The top's own logic is the engine-number side registers and the wake capture.

walk_context by register group
------------------------------

``scripts/register_groups.py`` reads the netlist of ``walk_context`` alone and walks back from each register's D
pin through logic cells to flop outputs and ports.
A flop inverter is counted with its flop and is never part of a cone.
A cell that lies in the cone of one group alone is that group's own, a cell in several is shared, and a cell in no
register's cone only feeds output ports.

================== ===== ========= ========= ======== ============= =========
Group              Flops Flop inv. Own cells Mux-like Held by a mux Own area
================== ===== ========= ========= ======== ============= =========
update             122   122       122       122      122           14.2
header             63    63        64        63       63            7.4
current_row        100   100       303       300      100           38.2
current_address    10    10        20        20       10            2.3
previous_row       90    90        90        90       90            10.5
previous_address   10    10        10        10       10            1.2
node               10    10        25        20       10            3.1
control            14    13        103       34       9             10.1
fail_class         2     2         10        5        2             1.1
shared by groups                   111       49                     11.1
only to outputs                    39        4                      3.5
all                421   420       897       717      416           121.1
================== ===== ========= ========= ======== ============= =========

``control`` is ``state``, ``purpose``, ``read_from_best``, ``read_shift``, ``needs_node``, ``has_node``,
``result_pending``, ``result_ready``, ``current_valid`` and ``previous_valid``.
Of the 111 shared cells, 82 are shared by ``previous_row``, ``previous_address``, ``control`` and ``fail_class``
(with ``node`` for 45 of them): they are the next-state decode whose terms also make the load enables of the walk
registers.
The 39 cells that only feed outputs are the ``commit_writes`` count (32) and the request outputs (7), by a further
run of the script with those ports as groups.
The script also counts the cells that read only the two sides of a compare: 67 cells (7.1 um2) for the price
compare (``update[41:10]`` and the side against ``current_row[31:0]``) and 12 for the tail compare
(``current_address`` against ``header[19:10]``), all of them inside the shared cells.

context_table selects and slope per context
-------------------------------------------

The same script reads ``context_table`` with its contexts and ``age_order`` as black boxes.
A select group is walked back from its output ports, ``age_requests`` and ``context_inputs`` from the input pins of
the black boxes, and ``allocation`` and ``series_order`` from their registers.

===================== ======== ===== ===== ===== ============= ============== =============
Group                 Bits     8     12    16    8 to 12 / ctx 12 to 16 / ctx 8 to 16 / ctx
===================== ======== ===== ===== ===== ============= ============== =============
commit_select         371      1,509 1,894 2,643 96.2          187.2          141.8
result_select         105      687   923   1,268 59.0          86.2           72.6
header_request_select 51 to 59 181   267   313   21.5          11.5           16.5
bank_address_select   32       128   192   256   16.0          16.0           16.0
commit_grant_select   20       80    100   140   5.0           10.0           7.5
series_order          40 to 96 67    115   148   12.0          8.2            10.1
allocation            8 to 16  22    44    61    5.5           4.2            4.9
age_requests                   18    26    34    2.0           2.0            2.0
context_inputs                 48    58    64    2.5           1.5            2.0
other_outputs                  32    40    51    2.0           2.8            2.4
shared by groups               330   580   856   62.5          69.0           65.8
context_table, cells           3,188 4,384 6,043 299.0         414.8          356.9
age_order, cells               539   950   1,678 102.8         182.0          142.4
===================== ======== ===== ===== ===== ============= ============== =============

The columns by context count hold own cells, and the last two rows the modules' logic cells.
Bits are the output bits of a select or the flops of a register group.
The commit select is 371 bits wide (``commit_update`` to ``commit_node``) and at 12 contexts it has 1,484 mux-like
cells, four a bit.
Half the shared cells at 12 contexts (288 of 580, shared by ``context_inputs`` and ``series_order``) are the
predecessor lookup that gives each context its ``blocked`` input.
``age_order`` keeps a bit for every pair of requesters (78 flops for 13) and grants across every pair, so its cost
a context rises with the count.
At 12 contexts one more context costs about 1,738 cells in ``walk_context``, about 357 in ``context_table`` and
about 142 in ``age_order``, some 2,240 in all.

What each context repeats
-------------------------

Every walk context repeats its 421 flops and 420 flop inverters (841 cells, 48% of the context).
416 of its flops are held by a mux.
The update follows the queue head while the context is free (122 muxes), and the header is captured on its verdict
(63).
The returned row goes through a 4:1 bank select with its load into ``current_row`` (300 cells, three a bit).
The walk moves the current row and address into ``previous_row`` and ``previous_address`` (100).
``current_address`` and ``node`` load from two or three sources (45 cells with the read address select), and 11
control and fail class flops are held too.
The price compare (67 cells) and the tail compare (12) sit in the next-state logic, which takes 224 cells with the
control and fail class cones (103 and 10) and the shared cells (111).
In ``context_table`` each context adds a leg to five select trees, about 255 cells at the 8 to 16 slope, 142 of them
in the commit select and 73 in the result select, and about 66 shared cells, mostly the predecessor lookup.

Of the 421 flops, the walk itself reads 130: the opcode, side, series and price of the update (``update[41:0]``),
the best and tail addresses of the header (``header[19:0]``), the price and next link of the current row
(``current_row[31:0]`` and ``current_row[99:90]``), ``current_address``, and the 16 control and fail class flops.
The other 291 are only read by the commit and result selects, or copied into ``previous_row`` for them:
``update[121:42]`` (80), ``header[62:20]`` (43), ``current_row[89:32]`` (58), ``previous_row`` (90),
``previous_address`` (10) and ``node`` (10).
These 291 flops, their inverters and load muxes, and their legs in the commit and result selects are what a
restructure can take out of the context, for example into a store that each context addresses.

Checks and what went unchecked
------------------------------

``scripts/register_groups.py`` was run once on a netlist with no matching registers (``book_init`` against the
walk context groups) and exited with 1, naming every group that matched nothing.
In ``walk_context`` the group table's 897 cells, 421 flops and 420 flop inverters add up to its 1,738 logic
cells.

The module netlists were not proved equal to the RTL, since only their counts are used.
Module ports take no delays, so the modules' logic at their ports is built for area and their slack says nothing
about the whole level.
Alone, ``node_store`` (-4.8 ps), ``tob_tx`` (-12.0 ps) and ``top_counters`` (-4.3 ps) miss the clock slightly.
In the partition's own run the gated clock comes from the black box ``clock_reset_control``, so the counters
behind it are not timed as in the whole level.
The 12-to-16 slope of the select trees is steeper than the 8-to-12 one, and it was not checked how much of that is
sizing for timing rather than the trees themselves.
