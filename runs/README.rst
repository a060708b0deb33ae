Runs
====

Every run that decided something has a record in this folder.
The table lists the runs in order, with the commit whose files they used.

Releases
--------

======= ================ ================ ================================================================
Release Figures' commit  Release commit   Runs
======= ================ ================ ================================================================
1.0     c9ecb79          aaba54d          30 (``make signoff``), 31 (``--release`` and hand-off)
1.1     f834309          8cd2c2e          42 (``make signoff``), 43 (``--release`` and hand-off)
1.2     1b64d22          552a140          55 (``make signoff``), 58 (``--release`` and hand-off)
1.3     fe49ff7          cb96a74          65 and 68 (``make signoff``), 69 (``--release`` and hand-off)
1.4     514480c          c36aea7          81 (``make signoff``), 82 (``--release`` and hand-off)
1.5     d862fec          6bf57e3          88 (``make signoff``), 89 (hand-off)
======= ================ ================ ================================================================

The figures' commit holds the design, flow and sign-off files that gave a release's figures, and the release commit
adds its documents; the commits between them change only documents, records and ``runs/signoff.csv``.
Release 1.1's top is built from release 1.0's routed top, so its figures' commit rebuilds both releases' layouts.
From release 1.2 on, both levels are built from ``rtl/`` with the whole flow; release 1.4's engine was made from
release 1.3's by the ECO stage, whose files stay in ``eco/`` and run at commit 94a64a9.

Layout runs
-----------

Slack is at SS with the functional constraints (hold at FF once extracted), in ps.
Placement slack is with ideal clocks, OCV derates, uncertainty, scan flops and clock gates in.

==== ======== ============= ============= ======= ======= ======= ====== ======== ====== ========== ==============================
Run  Commit   Level         Stage         Cells   WNS     TNS     Hold   Overflow DRC    Area (um2) Record
==== ======== ============= ============= ======= ======= ======= ====== ======== ====== ========== ==============================
1    8745ca9  obe_partition synthesis     56,415  -35     -344    \-     \-       \-     14,001     context sizing (16 contexts)
1    8745ca9  obe_engine    synthesis     20,621  -81     -2,820  \-     \-       \-     5,764      context sizing
2    8745ca9  obe_partition synthesis     44,885  -50     -1,441  \-     \-       \-     12,616     context sizing (12 contexts)
3    905ef93  obe_partition placement     43,151  +87.7   0       +28.6  0        \-     24,898     placement
3    905ef93  obe_engine    placement     20,504  +71.6   0       +30.4  0        \-     117,812    placement
4    a9f9f80  obe_partition routed, GDS   43,151  +38.6   0       +8.2   0        0      24,898     partition route
5    60dfe1d  obe_partition sign-off      43,151  +50.8   0       +8.6   0        0      24,898     partition sign-off
12   f745f99  obe_partition sign-off      43,151  +50.8   0       +8.6   0        0      24,898     partition sign-off (PASS)
13   4c55050  obe_engine    routed, GDS   20,504  +111.0  0       +7.2   0        0      117,812    engine route
14   81696f6  obe_partition sign-off      43,151  +50.8   0       +8.6   0        0      24,898     engine route (PASS again)
15   3b5e21c  obe_engine    sign-off      20,504  +116.4  0       +7.6   0        348k   117,812    engine route (first)
16   ef01434  obe_engine    routed, GDS   20,504  +94.7   0       +7.7   0        0      117,812    engine route (bump straps)
20   26ccf64  obe_partition sign-off      43,151  +50.8   0       +8.6   0        0      24,898     make signoff (PASS)
20   26ccf64  obe_engine    sign-off      20,504  +119.0  0       +7.3   0        0      117,812    make signoff (open)
24   ae30688  obe_partition sign-off      42,585  +52.0   0       +12.7  0        0      24,898     closure (PASS)
24   ae30688  obe_engine    sign-off      20,504  +107.3  0       +13.1  0        0      117,812    closure (open: design, ir)
27   95c3d90  obe_partition sign-off      42,585  +52.0   0       +12.7  0        0      24,898     closure (PASS)
27   95c3d90  obe_engine    sign-off      20,504  +79.6   0       +13.3  0        0      117,812    closure (open: mutants)
30   c9ecb79  obe_partition sign-off      42,585  +52.0   0       +12.7  0        0      24,898     closure (make signoff, PASS)
30   c9ecb79  obe_engine    sign-off      20,504  +79.6   0       +13.3  0        0      117,812    closure (make signoff, PASS)
36   582b0b1  obe_engine    ECO route     20,745  +43.3   0       +13.5  \-       0      117,812    engine number ECO (flow)
37   582b0b1  obe_engine    ECO sign-off  20,745  +44.7   0       +13.4  \-       0      117,812    engine number ECO (partial)
42   f834309  obe_partition sign-off      42,585  +52.0   0       +12.7  0        0      24,898     engine number ECO (PASS)
42   f834309  obe_engine    ECO sign-off  20,745  +44.7   0       +13.4  0        0      117,812    engine number ECO (PASS)
48   45b4230  obe_partition synthesis     31,724  -42     \-      \-     \-       \-     11,399     area recovery (12 contexts)
48   45b4230  obe_engine    synthesis     13,311  -33     -255    \-     \-       \-     5,183      area recovery
51   f100adb  obe_partition routed, GDS   47,309  +32.6   0       +11.5  0        0      22,688     area recovery (no spares)
51   f100adb  obe_engine    routed, GDS   22,076  +24.6   0       +12.9  0        0      108,176    area recovery (no spares)
52   def321d  obe_partition routed, GDS   46,482  +43.9   0       +11.3  0        0      22,688     area recovery (spares)
52   def321d  obe_engine    routed, GDS   23,213  -28.6   0       +12.4  0        0      108,176    area recovery (spares)
55   1b64d22  obe_partition sign-off      31,724  +40.0   0       +11.6  0        0      22,688     area recovery (make signoff, PASS)
55   1b64d22  obe_engine    sign-off      13,311  +73.2   0       +10.1  0        0      108,176    area recovery (make signoff, PASS)
62   cf2eb4e  obe_partition synthesis     32,081  -27     -248    \-     \-       \-     11,418     1 GHz trial (1.0 ns)
62   cf2eb4e  obe_engine    synthesis     13,237  -162    -21,658 \-     \-       \-     5,181      1 GHz trial (1.0 ns)
62   cf2eb4e  obe_partition global route  32,081  +11.6   0       +9.4   0        \-     22,688     1 GHz trial (1.0 ns)
62   cf2eb4e  obe_engine    global route  13,237  +12.2   0       +9.1   0        \-     108,176    1 GHz trial (1.0 ns)
63   cf2eb4e  obe_partition sign-off      32,081  +37.2   0       +12.2  0        0      22,688     1 GHz trial (timing at 1.0 ns)
63   cf2eb4e  obe_engine    sign-off      13,237  +49.8   0       +13.0  0        0      108,176    1 GHz trial (timing at 1.0 ns)
65   8a72ec3  obe_partition sign-off      32,081  +148.2  0       +12.2  0        0      22,688     release 1.3 (900 MHz, PASS)
65   8a72ec3  obe_partition sign-off      32,081  +37.2   0       +12.2  0        0      22,688     release 1.3 (1 GHz, PASS)
65   8a72ec3  obe_engine    sign-off      13,237  +49.8   0       +13.0  0        0      108,176    release 1.3 (1 GHz, PASS)
68   a5d631f  obe_engine    sign-off      13,237  +105.8  0       +13.0  0        0      108,176    release 1.3 (900 MHz, PASS)
73   66b43c8  obe_partition sign-off      32,081  +148.2  0       +12.2  0        0      22,688     engine tag ECO (900 MHz, PASS)
73   66b43c8  obe_partition sign-off      32,081  +37.2   0       +12.2  0        0      22,688     engine tag ECO (1 GHz, PASS)
76   4266c7d  obe_engine    ECO sign-off  13,378  +50.0   0       +6.3   0        0      108,176    engine tag ECO (1 GHz, open)
81   514480c  obe_partition sign-off      32,081  +148.2  0       +12.2  0        0      22,688     release 1.4 (900 MHz, PASS)
81   514480c  obe_partition sign-off      32,081  +37.2   0       +12.2  0        0      22,688     release 1.4 (1 GHz, PASS)
81   514480c  obe_engine    ECO sign-off  13,378  +106.0  0       +6.3   0        0      108,176    release 1.4 (900 MHz, PASS)
81   514480c  obe_engine    ECO sign-off  13,378  +50.0   0       +6.3   0        0      108,176    release 1.4 (1 GHz, PASS)
84   cdb7c92  obe_engine    sign-off      \-      +31.1   0       +12.2  0        0      108,176    reset edges (1 GHz, timing only, earlier feed capture)
85   cdb7c92  obe_engine    sign-off      13,254  +17.9   0       +11.6  0        0      108,176    reset edges (1 GHz, timing only)
85   cdb7c92  obe_partition sign-off      31,962  +44.5   0       +12.2  0        0      22,688     reset edges (1 GHz, open on ir)
86   c17b97a  obe_engine    sign-off      13,254  +33.5   0       +14.0  0        0      108,176    reset edges (1 GHz, timing only)
88   d862fec  obe_partition sign-off      31,962  +155.5  0       +12.2  0        0      22,688     release 1.5 (900 MHz, PASS)
88   d862fec  obe_partition sign-off      31,962  +44.5   0       +12.2  0        0      22,688     release 1.5 (1 GHz, PASS)
88   d862fec  obe_engine    sign-off      13,254  +94.1   0       +14.0  0        0      108,176    release 1.5 (900 MHz, PASS)
88   d862fec  obe_engine    sign-off      13,254  +33.5   0       +14.0  0        0      108,176    release 1.5 (1 GHz, PASS)
==== ======== ============= ============= ======= ======= ======= ====== ======== ====== ========== ==============================

Rows of release 1.1's top and of release 1.4's engine carry ``ECO`` in the stage and are judged by
``signoff/obe_engine_eco.toml`` of their release (and ``_1ghz``, in ``eco/`` from release 1.5 on); run 36's slack is
the flow's own.
Release 1.4's engine counts the logic cells of its patched RTL as synthesised, while its layout keeps release 1.3's
13,237 with 27 spares wired.
Rows marked "timing only" are ``signoff run --only timing`` on the working build.
Cells are logic cells as sign-off's size check counts them, and the area is the die once a layout exists, the
synthesised cell and macro area before.
Synthesis slack is the report's, with ideal clocks and wires by fan-out, before any buffering.

Function and CI
---------------

==== ======== =========================================================================================================
Run  Commit   Result
==== ======== =========================================================================================================
6    60dfe1d  ``make bench``: 12 passed, 0 failed; engine 1,000 and partition 545 updates per 1,000 cycles, latency 13
7    60dfe1d  all twelve runs from three random power-up states (Verilator, random reset): 36 passed
8    45b406b  ``bash .ci/run`` in a fresh clone with an empty HOME: 11 passed, 1 failed (the engine's mutant draw), 29 min
9    4c61da6  sign-off mutants of the engine: 25 of 30 over all modules (26 needed), control draw passed
10   5cb8e24  sign-off mutants after two new bench checks: partition 27 of 30 and 18 of 20 (pass), engine 25 of 30 (open)
11   f745f99  ``bash .ci/run`` in a fresh clone with an empty HOME: 12 passed, 0 failed, 19 min
17   26ccf64  ``make flat-timing`` on the layouts of runs 12 and 16: no negative slack at SS or FF (engine route)
18   26ccf64  ``make power``, ``make ir-engine`` on the layouts of runs 12 and 16: idle 3.42%, partial 34.59%, no SRAM
              enabled without an access, SLVT 2.80% and 2.15%, drop at the bumps 1.60% (power, engine route)
19   b24142f  ``make scan-shift``, ``make reset-xcheck`` on the layouts of runs 12 and 13: 14 chains shift, no unknown
              control output (scan and reset)
20   26ccf64  ``make signoff`` in a fresh clone: partition SIGNOFF PASS, engine open on mutants, power and IR; flat
              timing, power, drop, scan, reset and gating checks all pass; ``runs/signoff.csv`` recorded (make signoff)
21   3aa6fec  ``bash .ci/run`` in a fresh clone with an empty HOME: 13 passed, 0 failed, 21 min
22   93ef885  ``make bench`` before (5a50667) and after the node store's bank order change: engine 1,000 both,
              partition 545 and 573 updates per 1,000 cycles, latency 13 both (bank order)
23   2cfc5ef  ``make model``: both plan models pass, every variant fails on its property (bank order)
25   6353090  the sign-off's IR check of the engine on the strengthened grid: 1.15% on VDD, 1.33% on VSS (closure)
26   95c3d90  ``make bench-forward``: 887 of 79,171 node reads forwarded in ``races``, 38 of 19,145 on the workload,
              none wrong (closure)
28   95c3d90  ``bash .ci/run`` in a fresh clone with an empty HOME: 13 passed, 0 failed, 18 min
29   6f8e35e  case e of the forwarding cases: ``make bench-forward`` (1,473 of 107,646 node reads forwarded in
              ``races``, none wrong), ``make bench-forward-negative`` and the engine's mutant draw, 26 of 30 (closure)
30   c9ecb79  ``make signoff`` in a fresh clone: both levels SIGNOFF PASS; flat timing, power, drop, scan, reset and
              gating checks all pass; ``runs/signoff.csv`` recorded (closure)
31   c9ecb79  ``signoff run --release`` of both levels on run 30's build: SIGNOFF PASS each; ``make handoff``,
              ``make handoff-check`` pass and ``make handoff-check-negative`` fails the check on each planted view
              (closure)
32   c9ecb79  ``make power-tt`` on run 30's build: full load 90.83 mW, partial 29.64 mW, idle 0.83 mW in the standard
              cells at TT; ``make power-negative``: every planted fault fails its check (power)
33   c9ecb79  ``bash .ci/run`` in a fresh clone with an empty HOME, alongside run 30: 13 passed, 0 failed, 25 min
34   0aceff7  ``bash .ci/run`` in a fresh clone of the release documents with an empty HOME: 13 passed, 0 failed,
              25 min
35   aaba54d  the equivalence checker on run 30's top netlist against the top RTL with ``tob_tx`` selecting entry 2,
              1, 0 or zero at read pointer 3: INCONCLUSIVE each, so the released gates choose a value of their own
              (engine number ECO)
36   582b0b1  the ECO stage on run 30's routed top, in five attempts: 2 pins off track, a loaded scan enable leaf,
              5,536 router violations with copied cones, -309.5 ps before the setup round, then +43.3 ps and +13.5 ps
              with 0 violations; the equivalence checker proves its final netlist equal to the patched RTL
              (engine number ECO)
37   582b0b1  on run 36's layout: the command's frozen, rtl, equiv, crossings, slack, electrical, clocks, placement,
              routing, macros, structure, corners, parasitics, sdc, constrained and exceptions checks pass (clocks after
              the leaf copy, 62.3 ps of clock slew before); flat timing, power, drop, scan and reset checks and the
              gating bench pass on release 1.1 (engine number ECO)
38   c085f09  release 1.1's benches: 12 main runs in 4.5 s and the chain run pass; the command's design, bench,
              coverage (99.61% lines, 99.55% branches) and mutants (27 of 30, control 17 of 20) pass; seven planted
              RTL faults each fail ``ring`` or ``ring_reset`` and the chain run (engine number ECO)
39   c9ecb79  rebuilds of 26ccf64 (run 20's commit) and of c9ecb79 with the grid of run 20 and without: worst engine
              setup +114.6 ps, +116.2 ps and +79.1 ps by the same timing (engine number ECO)
40   793917c  streams of run 30's DEFs twice, and two rebuilds of both levels' views: GDS, LEF, Liberty, netlist and
              SPEF equal byte for byte, the GDS equal to the release's once its dates are zeroed (engine number ECO)
41   74287dd  ``make handoff``, ``make handoff-check`` with plain SDC on run 30's build: 12 resolved SDCs, each within
              0.000 ps of the sign-off's worst setup and hold; ``make handoff-check-negative`` fails on six planted
              faults (engine number ECO)
42   f834309  ``make signoff`` in a fresh clone beside the locked limits: ``obe_partition`` and ``obe_engine_eco`` (release
              1.1's top) SIGNOFF PASS; flat timing, power, drop, scan, reset and gating checks on release 1.1 all pass;
              ``runs/signoff.csv`` recorded (engine number ECO)
43   f834309  ``signoff run --release`` of both levels on run 42's build: SIGNOFF PASS each; ``make handoff`` with plain
              SDC, ``make handoff-check`` and ``make handoff-check-negative`` (engine number ECO)
44   f834309  ``bash .ci/run`` in a fresh clone with an empty HOME, alongside run 42: 18 passed, 0 failed, 39 min
45   f834309  ``make power-tt-eco``, ``make power-negative-eco`` on release 1.1's layout (the same as run 42's): full
              load 90.85 mW, partial 29.66 mW, idle 0.84 mW in the standard cells at TT; every planted fault fails its
              check (power)
46   40ca01e  ``bash .ci/run`` in a fresh clone with an empty HOME after the sources were folded: 14 passed, 0 failed,
              26 min (area recovery)
47   5570f4e  ``make breakdown`` on release 1.1's sources: cells, flops, inverters and selects by module of both levels,
              by register group of ``walk_context`` and by select tree of ``context_table`` (area breakdown)
48   45b4230  trial syntheses of the restructure, step by step from 42,585 to 31,724 logic cells, and
              ``make synth-walk-contexts`` at 12, 14, 16 and 20 contexts (area recovery)
49   45b4230  the command's ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants`` on both levels, ``make bench``
              and ``make bench-forward`` on the restructured RTL: every run passes, coverage 99.75/99.68% and
              99.61/99.53%, mutants 28 of 30 and 27 of 30 (area recovery)
50   45b4230  partition layouts with the SRAMs hung on leaf buffers (behind a leaf gate, then 97 to 134 um away and
              about 100 ps late) and a clock tree stage that keeps them as sinks (397 to 409 ps against a mean of 404);
              the SRAM clock check fails on a planted bank (area recovery)
51   f100adb  both levels on the new outlines without spares: partition +32.6 / +11.5 ps, engine +24.6 / +12.9 ps;
              ``make flat-timing`` and ``make signoff-checks`` pass; the command's full run on the partition fails only
              ``crossings`` on the renamed snapshot (area recovery)
52   def321d  both levels with 640 and 320 spare cells: partition +43.9 / +11.3 ps, engine -28.6 ps on a flow-only
              ``test_mode`` path / +12.4 ps; equivalence of the placed partition with spares; the spare ECO test and
              its negative (area recovery)
53   a64bd01  ``bash .ci/run`` in a fresh clone with an empty HOME, with spare cells in the placed partition: 14 passed,
              0 failed, 26 min (area recovery)
54   50e0e90  the partition's drop: corner blockage 0.484% / 0.543%, then clock buffers off the row ends beside the
              macros 0.223% / 0.278% (limit 0.4%) (area recovery)
55   1b64d22  ``make signoff`` in a fresh clone beside the locked limits: ``obe_partition`` and ``obe_engine`` SIGNOFF
              PASS; flat timing, power, drop, scan, reset and gating checks all pass; ``runs/signoff.csv`` recorded
              (area recovery)
56   1b64d22  ``bash .ci/run`` in a fresh clone with an empty HOME, alongside run 55: 14 passed, 0 failed, 22 min
57   1b64d22  ``make spare-eco-test`` on the partition of run 55's commit: 0 cells added, removed or moved, 3 nets
              routed again, ``frozen`` passes; ``make spare-eco-test-negative`` fails ``base_layers`` (area recovery)
58   1b64d22  ``signoff run --release`` of both levels on run 55's build: SIGNOFF PASS each; ``make handoff`` (26 views),
              ``make handoff-check`` (12 plain SDCs, each within 0.000 ps of the sign-off; the flow's SPEF up to
              20.6 ps less setup) and ``make handoff-check-negative`` (every planted fault fails) (area recovery)
59   1b64d22  ``make power-tt`` and ``make power-negative`` on run 55's layouts: standard cells 33.43, 11.98 and
              0.83 mW at TT; every planted fault fails its check (power)
60   88bd969  the flow's extraction against the sign-off's on run 55's layouts, net by net and by layer: +8.6% of
              capacitance in the partition, mostly on M2 and short nets, unmoved by any extraction setting; OpenROAD
              with the kit's rules and via resistances equals the sign-off's; the power runs' 3,069 unannotated
              drivers sorted by kind (1 GHz trial, power)
61   64d41db  ``make flat-timing`` on run 55's sign-off netlists and extraction in OpenSTA: inside +40.0 ps, across
              +112.5 ps, top +73.2 ps at SS, each level's five worst sign-off end points within 0.0 ps; in the
              router's timer the partition's read up to 9.5 ps worse (1 GHz trial)
62   cf2eb4e  synthesis, placement and global route of both levels at 1.0 ns from release 1.2's RTL, and
              ``make path-groups``: every group meets 1.0 ns, root gate enables +53.1 and +116.6 ps (1 GHz trial)
63   cf2eb4e  both levels routed at 1.0 ns with the new extraction, and the 1 GHz configurations' timing checks
              on them: partition +37.2 / +12.2 ps, engine +49.8 / +13.0 ps; the partition's ``sdc`` failed on its
              core scan ports' 600 ps, fixed at 1bf995a (1 GHz trial)
64   cf2eb4e  ``make synth-walk-contexts`` at 1.0 ns: 32,081, 35,149, 38,937 and 45,134 logic cells at 12, 14, 16
              and 20 contexts (1 GHz trial)
65   8a72ec3  ``make signoff`` in a fresh clone beside the locked limits, the two grades of a level side by side:
              ``obe_partition``, ``obe_partition_1ghz``, ``obe_engine`` and ``obe_engine_1ghz`` SIGNOFF PASS, figures
              recorded; ``obe_engine`` had taken the 1 GHz partition's report, and flat timing, run ahead at 1 GHz,
              failed on the top's port paths; the own checks were stopped (sign-off of release 1.3)
66   9a8acb1  ``make spare-eco-test`` on both 1.0 ns layouts (the DEFs of run 65): 5 nets routed again each, equal to
              the patched RTL, frozen passes; ``make spare-eco-test-negative`` fails as it must (K3)
67   8a72ec3  ``make bench-contexts`` at both periods and its negative, and the command's mutants of the engine with
              the walk context bench: 27 of 30, control 17 of 20, mutant 105 caught (K4)
68   a5d631f  in run 65's checkout and build: ``obe_engine`` signed off again with its partition report named
              (SIGNOFF PASS, 158.17 mW, drop 1.368%), and ``make signoff-checks`` at both grades: every check passes
              but the 1 GHz flat timing's summary of each level alone, whose shell line failed after flat timing had
              passed; ``make flat-timing GRADE=1ghz`` passes at fe49ff7 (sign-off of release 1.3)
69   a5d631f  ``signoff run --release`` of all four configurations on run 65's build: SIGNOFF PASS each; ``make handoff``,
              ``make handoff-check`` and ``make handoff-check-negative``: 38 views, 24 timing sessions with every SDC and the SPEF 0.000 ps
              from the sign-off, every planted fault failing (sign-off of release 1.3)
70   a5d631f  ``bash .ci/run`` in a fresh clone with an empty HOME, alongside runs 68 and 69: 18 passed, 0 failed,
              39 min
71   44e9805  ``make signoff`` in a fresh clone with an empty build, the earlier builds being lost: all four
              configurations SIGNOFF PASS and every own check passes at both grades, with the figures of runs 65 and 68
              to the last digit of ``runs/signoff.csv`` and of the power, drop, skew and flat timing reports (release 1.3)
72   44e9805  ``bash .ci/run`` in a fresh clone with an empty HOME, alongside run 71: 18 passed, 0 failed
73   66b43c8  release 1.3 built again in the working build after the machine's cache was lost, and both partition
              configurations signed off: SIGNOFF PASS, 573 and 563 updates per 1,000 cycles (engine tag ECO)
74   4266c7d  the spare ECO stage on run 73's engine, five choices of spares: inverters alone 342 to 378 ps of slew,
              an AND-OR repeater -1.9 ps, each group's buffer +142.9 ps, the ring-clock flops -9.4 ps of hold, and
              two NORs ahead of them +5.9 ps; 0 router violations and no cell moved in each (engine tag ECO)
75   bd2512c  ``obe_engine_eco`` at both grades on the third choice: every check passes but ``constrained``, no bound
              on the ports' paths into the core's tag flops (engine tag ECO)
76   4266c7d  ``obe_engine_eco_1ghz`` on the fifth choice: every check passes but ``design`` (a removed constraint
              file still named) and ``record`` (no row yet); setup +50.0 ps, hold +6.3 ps (engine tag ECO)
77   d14a6df  the partition rate at both periods and over seeds 2 to 9 (560 to 574 at either period), and a grep of
              the repository for tool names and machine paths (*Glaucous-OBE design review*, L3 and L4)
78   d14a6df  ``make power`` at both grades gives run 68's figures again; the power gap traced cell by cell to the
              SRAMs' read-data cone; ``make power-tt`` and ``make power-negative`` at both grades pass (*Power and
              drop*, section Release 1.3's power runs again)
79   66b43c8  ``bash .ci/run`` in a fresh clone with an empty HOME, each step timed: 18 passed, 20 min 33 s, load
              10.4 to 27.6
80   c1d2d28  the three-lane ``.ci/run`` with release 1.4's steps, in a fresh clone with the working files: 21 passed,
              15 min 5 s, load 10.2 to 23.6
81   514480c  ``make signoff`` in a fresh clone with an empty build: release 1.3 rebuilt, the ECO stage on its engine,
              ``obe_partition``, ``obe_partition_1ghz``, ``obe_engine_eco`` and ``obe_engine_eco_1ghz`` SIGNOFF PASS, every
              own check and the ECO's own tests pass at both grades; ``runs/signoff.csv`` recorded (engine tag ECO)
82   5d5a2ff  on run 81's build: ``signoff run --release`` SIGNOFF PASS for ``obe_partition``, ``obe_partition_1ghz`` and
              ``obe_engine_eco_1ghz``, ``obe_engine_eco`` not ended when recorded; ``make handoff`` stopped at the
              engine's first SDC, whose script wants a sign-off run named ``obe_engine`` (engine tag ECO)
83   1800981  ``bash .ci/run`` in a fresh clone with an empty HOME, alongside run 82: 21 passed, 0 failed, 12 min 25 s
84   cdb7c92  both levels laid out from the mended RTL (before its feed capture change); the engine meets 1 GHz by
              +31.1 ps on ``feed_tvalid`` into the feed capture (reset edges)
85   cdb7c92  the feed stage captures on the ungated ready: the feed path +105.5 ps, engine +17.9 ps on ``tob_tready``;
              ``obe_partition`` SIGNOFF PASS, ``obe_partition_1ghz`` fails ``ir`` (VSS 0.4327%); the engine's
              crossings, structure and bench pass; the bench, the reset edge bench and the frame proof fail on
              release 1.4's RTL and pass on the mended RTL (reset edges)
86   c17b97a  clock buffers kept off the partition's edge rows: drop 0.291% at 1 GHz, engine +33.5 ps (reset edges)
87   c17b97a  ``make signoff`` in a fresh clone with an empty build: all four configurations SIGNOFF PASS, flat timing
              fails on a comparison of two different paths into ``suppress_core`` (reset edges)
88   d862fec  ``make signoff`` in a fresh clone with an empty build: ``obe_partition``, ``obe_partition_1ghz``, ``obe_engine`` and
              ``obe_engine_1ghz`` SIGNOFF PASS, every own check and own test passes at both grades, figures equal to run
              87's; ``runs/signoff.csv`` recorded (reset edges)
89   c17b97a  on run 87's build: ``make handoff`` (24 plain SDCs), ``make handoff-check`` PASS (24 timing
              sessions), ``make handoff-check-negative`` fails on every planted fault; run 87's layouts equal run 88's
              byte for byte (reset edges)
==== ======== =========================================================================================================
