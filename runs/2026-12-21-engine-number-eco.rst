Engine number ECO of the top
============================

Runs 35 to 45.
Release 1.1 gives each engine a number on the register ring and reads the top-of-book store without an index past
its end.
The top's RTL changes as the patch ``eco/engine_number.patch`` (frozen at 406f843), and the layout is a scripted
stage, ``flow/eco_engine.tcl``, on release 1.0's routed top (``build/obe_engine/6_final.odb``).
The partition, the top's outline, floorplan, macros, grid and released pins are those of release 1.0.

What the stage does
-------------------

The stage reads the routed top, removes the fill, opens an incremental global route and edits the netlist:

* twelve ports (``ring_in_engine_number[3:0]``, ``ring_in_data[51:48]``, ``ring_out_data[51:48]``) with port
  buffers of the released ring ports' cell, their pins on free M5 tracks midway between released south-edge pins;
* the engine compare (four XOR, an OR4), the mark and the response bit's OR in front of the top node's two loads of
  ``ring_in_data[45]``, and the AND that clears it again ahead of the ``ring_out_data[45]`` buffer;
* 25 side registers (scan flops named as synthesis names them, ``ring_engine[k]`` and ``ring_foreign[s]``), each
  stage fed through an inverter from the QN of the last, spliced into chain 13 ahead of the ring node's response
  register, with a scan enable buffer of their own and a copy of the nearest ring clock leaf buffer;
* on each of the 107 top-of-book data registers, an AO22 that takes entry 2 of the store when the read pointer is 3
  with entries held and the output free, and the released input otherwise (five decode cells and 14 buffers).

New cells are placed at the centre of what they connect to, or on the register they serve, and legalised with
every released cell locked.
Hold is repaired on the patched design with the released SPEF (45 buffers), the touched nets lose their wires, and
the incremental route and detailed route follow.
A setup round then times the extracted result, repairs, routes again and extracts again.

Attempts
--------

The first pass (ring change alone) routed with 2 violations, ``RightWayOnGridOnly`` on two new M5 pins that stood
midway between two released pins but off the M5 track.
The pins are now snapped to the nearest track, and that pass routed clean, at +56.6 ps of setup.
Its worst path ran from ``scan_en`` into the ring node's flops, because the 25 side registers hung on the leaf of
``scan_en_tree_0_15`` (39 loads, 265 ps slew); the side registers now have their own scan enable buffer.

For the top-of-book store, the released netlist's value at read pointer 3 was sought first, to choose the RTL's
value so that no gate would change.
The equivalence checker compared the released netlist with the patched RTL selecting entry 2, entry 1, entry 0 or
zero at pointer 3; each was INCONCLUSIVE with ``u_tob_tx.read_pointer[0]`` as the suspect, so the released gates
choose a value of their own, bit by bit, and the data registers' inputs must change.

Copying the 107 registers' input cones from the patched synthesis gave 932 new cells; only 366 of the 1,004 old cone
cells could be swept, because the rest also feed the store, and 2,070 nets were routed again.
The router left 5,536 violations (2,199 shorts, 1,780 end-of-line keep-outs) around the output buffer after
9 rounds, so that way was dropped.

The select on the released input adds 2 cells a bit.
It routed clean, but the selects were legalised up to 14.8 um from their registers, and the extracted setup slack
was -309.5 ps, on ``tob_tready`` to ``u_tob_tx.out_data[58]`` through an AO32x1 of the old cone driving 36.7 fF at
405 ps of slew.
The setup round changed 8 cells and routed clean, and the stage ends at +43.3 ps (SS) and +13.5 ps (FF) in the
flow's own timing.

The first layout of the final stage failed the command's ``clocks`` check at 62.3 ps of clock slew (limit 60) on
36 pins, because the side registers were added to the nearest existing leaves of the ring clock tree.
They now hang on a copy of the nearest leaf buffer, driven from that leaf's input.

Closing run
-----------

Run 42 is ``make signoff`` from a clean checkout of f834309, with the locked limits beside it.
It rebuilt the partition and release 1.0's top exactly as run 30 had (the same slack and hold buffer counts), ran
the ECO stage on that top, and signed both levels off:

.. code-block:: text

   SIGNOFF PASS obe_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS obe_engine_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS  frozen       8 of 8 items passed, 161 s
           note: pins: frozen.except allows 12 changes
           note: clock_tree: frozen.except allows 26 changes
   signoff: every level and check passed

The project's own checks pass on release 1.1: flat timing, power with SRAM enables, Vt mix and channels, the drop at
the bumps, scan shift (chain 13 at 121 flops), the reset X check and the gating bench.

=================================== ======================= =======================
Figure                              Release 1.0 (run 30)    Release 1.1 (run 42)
=================================== ======================= =======================
top logic cells, placed cells       20,504, 27,543          20,745, 27,895
ECO: cells added, removed, resized  \-                      352, 0, 2 (0 moved)
ECO: nets routed again              \-                      681
top setup at SS, hold at FF         +79.6 ps, +13.3 ps      +44.7 ps, +13.4 ps
top shift setup at SS               +617.6 ps               +617.4 ps
port registers from the mean        14.8 ps                 14.8 ps (ring: 12.2 ps)
clock slew at the registers (TT)    \-                      43.4 ps
flat timing, setup at SS            +45.6, +82.7, +72.5 ps  +45.6, +82.6, +68.6 ps
flat timing, hold at FF             +13.1, +72.6, +12.7 ps  +13.1, +72.6, +13.5 ps
engine power (sign-off)             202.96 mW               202.98 mW
drop at the bumps, VDD and VSS      1.295%, 1.501%          1.295%, 1.501%
standard cells at SS: full, idle    75.10, 2.43 mW          75.13, 2.44 mW
mutants, own bench (all, control)   26 of 30, 17 of 20      27 of 30, 17 of 20
partition                           as run 30               the same figures
=================================== ======================= =======================

Flat timing gives the worst path inside a partition, across its edge and in the top.
The partition's figures are unchanged: 42,585 logic cells, +52.0 ps and +12.7 ps, 10.8 ps at the port registers,
45.50 mW, 0.302% and 0.316% of drop.
The mutant draw of the top moved with the new code; its three survivors are all in a partition's busy and reset
hold terms, which change only clock power.

Release runs
------------

Run 43 ran both levels with ``--release`` on run 42's build, and ``make handoff``, ``make handoff-check`` and
``make handoff-check-negative`` there:

.. code-block:: text

   SIGNOFF PASS obe_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS obe_engine_eco: 31 passed; not applicable: antenna, rebuilt, faults
   handoff-check: PASS, views of both levels at SS TT FF, 12 timing sessions: build/handoff
   handoff-check-negative: every planted fault failed as it must

Each hand-off SDC gives the sign-off's worst slack exactly, for example in the engine:

.. code-block:: text

   timing-obe_engine-func-SS: setup slack obe_engine func SS: +44.727 ps with the hand-off SDC, +44.727 ps at sign-off
   timing-obe_engine-func-FF: hold slack obe_engine func FF: +13.432 ps with the hand-off SDC, +13.432 ps at sign-off
   timing-obe_engine-shift-SS: setup slack obe_engine shift SS: +617.415 ps with the hand-off SDC, +617.415 ps at sign-off

On the hand-off SPEF, the flow's extraction, the same SDC gives +43.9 ps of setup at SS.
The partition's views other than its SDCs are byte for byte those of release 1.0, and its GDS is release 1.0's with
zeroed dates.
Its resolved SDCs equal those that run 41 wrote from release 1.0's sign-off, except that the two TT files list the
SRAM derates in another order, so a rebuilt SDC is to be compared by its commands, not its checksum.
The engine's views, from the ``MANIFEST`` (bytes and SHA-256), and the partition's GDS:

.. code-block:: text

   # file                                     view      level         corner      bytes sha256
   obe_partition/obe_partition.gds            gds       obe_partition all      98205502 b81c192043635cb78810df1a7d230ff2f0edb5d86876de1675d6ea5b58e5da21
   obe_engine/obe_engine.gds                  gds       obe_engine    all     139541010 32a3f1e00e6e5996b0ee28026eed437a0377e351a03de598f17b6228247e286d
   obe_engine/obe_engine.lef                  lef       obe_engine    all         66170 7692a3ad0e75aab8ceba7ab049bc55f86f3794375dd96d6456e7ab653a58b96c
   obe_engine/obe_engine.v                    netlist   obe_engine    all       3764655 512eb5997b0610c5f3e2bdde7bf8e578379a4b442867be66506f84202243874d
   obe_engine/obe_engine.spef                 spef      obe_engine    all      40842719 a4bd7ce38d01a2c5f9200c7a0e6a7b67ccfcc4fe3631ed57362f2806fd6515ca
   obe_engine/obe_engine_SS.lib               liberty   obe_engine    SS        1089106 22aaf30a0ba2ccf45ee84c2528e8522ddbdee4ae64ab4e6969646752a14d04d2
   obe_engine/obe_engine_SS.func.sdc          sdc-func  obe_engine    SS         186632 c32327003273e3865575ef17c69d691bfe3cab7b49f89128b88c1dc098eb3162
   obe_engine/obe_engine_SS.shift.sdc         sdc-shift obe_engine    SS         186652 329f3591039daaeeba558f2901310660ae8f27020ae7c36174681088c9a1f382
   obe_engine/obe_engine_TT.lib               liberty   obe_engine    TT        1084766 7f9ea8a35a32952801de948f7633933a6e1ac7ed731dd887683728d5b40ab651
   obe_engine/obe_engine_TT.func.sdc          sdc-func  obe_engine    TT         174956 1e83f24cde922c391b86fa4f100d7171da4d97031ccd922242ddb4bbb53fa9c9
   obe_engine/obe_engine_TT.shift.sdc         sdc-shift obe_engine    TT         174976 c35a7e1d75181a3b1465eaf4e27d49b969dc3d7d54e04a71472d5e86378590d2
   obe_engine/obe_engine_FF.lib               liberty   obe_engine    FF        1075553 79f79e09a927514f52a42ce04515229bf0babf92e76f4c7a5e7091e5764b8709
   obe_engine/obe_engine_FF.func.sdc          sdc-func  obe_engine    FF         186076 c274e0fdd711ee0309e992f122419dc077e8f0347915d310739352c44a588770
   obe_engine/obe_engine_FF.shift.sdc         sdc-shift obe_engine    FF         186096 c3c7325408801ccf467a99ca48bd1cabd9dad79dc855e510cc115ff318eeabce

Engine setup slack since run 20
-------------------------------

Run 20 (26ccf64) signed the engine off at +119.0 ps of setup slack and run 30 (c9ecb79) at +79.6 ps.
Run 39 rebuilt 26ccf64, and c9ecb79 once as committed and once with run 20's grid settings, and timed each engine
the same way (SS, functional constraints, the flow's extraction, within 0.5 ps of run 30's sign-off).

=============================== ========= ================================================ ========= ========= ======
Layout                          Worst     Path                                             Launch    Capture   Cells
=============================== ========= ================================================ ========= ========= ======
26ccf64 rebuilt (run 20)        +114.6    ``u_top_counters.results[1]`` to ``results[31]`` 437.7     375.3     926.7
c9ecb79 (run 30)                +79.1     ``tob_tready`` to ``u_tob_tx.count[1]``          480.5     413.9     377.8
26ccf64, to ``count[1]``        +187.9    ``tob_tready`` to ``u_tob_tx.count[1]``          446.2     381.4     269.1
c9ecb79 with run 20's grid      +116.2    ``tob_tready`` to ``u_tob_tx.count[1]``          518.8     449.1     339.1
=============================== ========= ================================================ ========= ========= ======

Times are in ps; launch is the reference pin's clock arrival and capture the register's.
From run 20 to run 30 the path from ``tob_tready`` gained 108.7 ps of cells and 4.7 ps of wire, while the clock
moved only 1.8 ps against it: a hold buffer (``hold4771``, 30.3 ps, inserted by the hold repair at global routing)
and slower threshold voltages where run 20 had SLVT (``_36257_`` FAx1 SL to L, ``_36260_`` FAx1 SL to R and three
more).
The constraints and the top's synthesised netlist are the same at both commits, the hold ECO stage moved the worst
slack by under 1 ps, and the partition's new views alone did not lower the worst slack.

The cause is the engine's stronger grid (6353090 and ae30688): M7 straps every 5.4 um instead of 10.8 um, and M8 and
M9 strap bundles.
With run 20's grid settings, c9ecb79 gives +116.2 ps.
The grid takes 15% of M7, the top's highest signal layer, in global routing (capacity 2,805,236 to 2,386,412), so
wires move down to M3 and M5 and the repairs leave the ``tob_tready`` cone at slower cells.
The grid is needed for the drop at the bumps (*Closure of both levels*), and the target is met, so it stays.
This rests on one build of each setting.

After the ECO the worst path is still the ``tob_tready`` cone, now into ``u_tob_tx.out_data[73]`` through its new
select (+43.3 ps in the flow's timing, +44.7 ps at sign-off, run 42).

Not checked
-----------

The chain bench is an extra bench of the sign-off, so it counts for coverage and mutants but is not run on the
netlists, and it does not count at a release; the main bench's ``ring`` and ``ring_reset`` runs, which do run on the
netlists, test the engine addressing of one engine on its own.
The chain holds three engines, not 16, and every engine shares one ``rst_n``.
A change of an engine number while the ring runs is not tested, since the interface forbids it.
The released netlist's own value at read pointer 3 was not worked out; only the four values tried were excluded.
