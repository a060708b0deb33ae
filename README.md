# Glaucous-OBE

Glaucous-OBE is a full-depth options order book engine.
It keeps the price-level books of 512 option series, takes price-level add, modify and delete updates from the feed
decoder on a 128-bit AXI4-Stream at up to one a cycle, and sends every change of top of book to the trigger block on
another 128-bit AXI4-Stream.
It is built in ASAP7 for 900 MHz (1.111 ns) at SS (0.63 V, 100 C).
One book partition, `obe_partition`, which owns 128 series in five SRAMs, is hardened once and placed four times
around a spine of top logic, `obe_engine`, which holds two more SRAMs for the top of book of every series.

![Routed engine: four mirrored partitions around the spine, M7 and M9 straps](doc/images/obe_engine.png)

The picture shows the routed engine (placement density shaded, the M7 and M9 supply straps drawn), made by
`make images`.

## Release 1.0

Release 1.0 of `obe_engine` is signed off: the closing `make signoff` (run 30, commit c9ecb79) gives
SIGNOFF PASS for `obe_partition` and for `obe_engine`, and every check of the project's own passes.
Both levels give SIGNOFF PASS again with `--release` (run 31), and `signoff/pending` is empty.
The RTL was frozen again at commit 93ef885, when the node store began to serve reads ahead of queued writes (*Glaucous-OBE plan*,
section RTL freeze).
The integration notes (*Glaucous-OBE integration*) tell a chip team how to place, supply, clock, reset, test and time the
engine, and `make handoff` gathers its views.

Every figure names the run that gave it, and the table of runs (*Runs*) lists them.
Run 30 is `make signoff` from a clean checkout of commit c9ecb79: it rebuilt both levels to GDS, ran
the sign-off of each with `--record` and every check of the project's own, and wrote `runs/signoff.csv`
(*Closure of both levels*).
Later commits change only documents and records, so the figures stand for the release commit, tagged `v1.0`.
Run 31 ran both levels again with `--release` and built and checked the hand-off views on run 30's build; its record
lists every view with its size and checksum (*Closure of both levels*, section Release runs).

| Target (SS, 0.63 V, 100 C) | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Core clock, partition | 1.111 ns | setup +52.0 ps, hold +12.7 ps, both modes, all corners, extracted | 30 | met |
| Core clock, engine | 1.111 ns | setup +79.6 ps, hold +13.3 ps, both modes, all corners, extracted | 30 | met |
| Flat timing across the levels | no negative slack | setup +45.6 ps (inside a partition), +82.7 ps (across its edge), +72.5 ps (top) at SS; hold +13.1, +72.6, +12.7 ps at FF | 30 | met |
| Ring and scan shift clocks | 10 ns | shift setup +650.7 ps (partition), +617.6 ps (engine) | 30 | met |
| Port budgets | feed 450 ps, top of book 500 ps, ring 5 ns | met in both modes at every corner | 30 | met |
| Clock at port registers | within 5% of the period (55 ps) | partition 10.8 ps, engine 14.8 ps from the mean | 30 | met |
| Engine rate | at least 1,000 updates per 1,000 cycles | 1,000 | 30 | met |
| Partition rate | at least 31.25 x contexts (375 at 12) | 573 (764 scaled to 16 contexts, goal 500) | 30 | met |
| Best-update latency | at most 14 cycles | 13 (delete of the best), 10 (add or modify at the best), `latency` run | 30 | met |
| Write forwarding | one cycle, every node address in flight | forwards on the workload (38 of 19,145 node reads, run 26) and in every directed case (1,473 of 107,646 in `races`, run 29), none wrong | 26, 29 | met |
| Walk contexts | 12 to 20 | 12 | 2: sizing | set |
| Partition cells | estimate 24,000 | 42,585 logic cells (52,155 placed); the sign-off's size check plans 48,000 and allows 72,000 | 30 | over the estimate, within sign-off |
| Top cells | estimate 16,000 | 20,504 logic cells (27,543 placed); the sign-off plans 32,000 and allows 48,000 | 30 | over the estimate, within sign-off |
| All placed cells | about 112,000 | 190,844 logic cells over all levels; 236,163 placed cells (four copies of 52,155 and the top's 27,543, taps and fill aside) | 30 | over the estimate |
| Partition outline | 1.5:1 at 54% | 128.79 x 193.32 um (24,898 um2, goal 25,000), 53.92% at the floorplan, 57.6% routed | 30 | met |
| Engine outline, channels | mirrored 2x2, channels at most 12 um | 294.03 x 400.68 um (117,812 um2, goal 118,000), both channels 9.72 um, spine 36.02 um | 30 | met |
| Layers | partition M1 to M6, top up to M7, M8 and M9 supply only | partition M2 to M6, top M2 to M7 | 30 | met |
| Vt mix | SLVT at most 25% at each level | partition 1.74%, top 1.80% of cells | 30 | met |
| Idle power | at most 15% of full load | 3.24% (2.43 of 75.10 mW, standard cells) | 30 | met |
| Partial-load power | at most 50% of full load | 34.19% (25.67 mW) | 30 | met |
| SRAM enables | only with an access, on the workload | 0 of 22 SRAMs enabled without an access, in the RTL and at the macro pins | 30 | met |
| Power at the workload | reported | partition 45.50 mW, engine 203.0 mW with its four partitions (sign-off, over the workload's full-rate window) | 30 | reported |
| Partition IR drop | 0.4% at the workload (0.5% at 1.25 times) | 0.302% (VDD), 0.316% (VSS) | 30 | met |
| Engine IR drop at the bumps | 2.0% at the workload (2.5% at 1.25 times) | 1.295% (VDD), 1.501% (VSS) | 30 | met |
| IR drop of the hierarchy | 3% a rail at 1.25 times full load | VDD (0.302 + 1.295) x 1.25 = 2.00%, VSS (0.316 + 1.501) x 1.25 = 2.27% | 30 | met |
| Scan | every chain shifts | 14 chains (4,500, 4,499 and 92 flops a partition, 5,312 and 96 in the top), no wrong bit | 30 | met |
| Reset | no control output unknown after reset | none, RTL and final netlists of both levels | 30 | met |
| DRC, LVS | no class of error beyond a stock block's | clean at both levels | 30 | met |
| Coverage | sign-off's bars | partition 99.75% lines, 99.70% branches; engine 99.61%, 99.55% | 30 | met |
| Mutants | 85% of the draw over all modules | partition 28 of 30 (93.3%), control 18 of 20; engine 26 of 30 (86.7%), control 17 of 20 | 30 | met |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS (28 checks passed), and with `--release` | 30, 31 | met |
| Engine sign-off | SIGNOFF PASS | SIGNOFF PASS (29 checks passed), and with `--release` | 30, 31 | met |

What is closed and what is open:

- Closed: every target in the table, the sign-off of both levels, the project's own checks (flat timing, power,
  SRAM enables, Vt mix, drop at the bumps, scan shift, reset, clock gating bench), the hand-off views and their
  consistency check, and CI (a fresh-clone dry run of the test command at c9ecb79 passed 13 of 13 steps in 25
  minutes, run 33).
- Open: nothing in `signoff/pending`.
- Estimates and weaknesses: the SRAMs have typical-only views (timing with a 10% derate) and no layout, so they are
  empty cells in DRC and LVS; power comes from zero-delay gate-level runs (no glitch power); four of the engine's 30
  drawn mutants survive, because they only keep a root gate open or drop a cycle of reset hold and no port shows
  them; forwarding is rare at the workload's load (38 of 19,145 node reads), and a full write queue to one row is
  reached only in banks 1 and 2; case c of the forwarding cases meets a queued write in one pair of six at its
  widest spacing, so a change of timing can leave it with none; the result path takes one result a cycle, so a fill
  of every series at full rate backs up behind it; a commit starved by reads is not model-checked; engines on one
  plain ring chain cannot be told apart; the hand-off constraints source the sign-off installation's `sdc.tcl`.
- The cell counts lie above the requirements' estimates (24,000 a partition, 16,000 in the top, about 112,000
  placed in all): the partition has 42,585 logic cells and the top 20,504 (run 30), 190,844 over all levels. The
  walk contexts' flops cause it: each context holds its update and two node rows, and every ASAP7 flop has only an
  inverted output, so mapping with the same polarity adds an inverter a flop (*Context sizing from the first
  synthesis*).
  The sign-off's size check takes the locked sizes of 48,000 and 32,000 as planned and allows 1.5 times them.
- The partition's utilisation at the floorplan is 53.92% on the frozen outline, against the 54% target, since the
  RTL change of 93ef885 left 42,677 cells where the outline was sized for 43,151.

## Using the repository

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: sign-off of sources, bench, coverage and mutants at both levels, the clock gating bench, the partition's flow through global placement with its checks, equivalence of that netlist, the floorplan and scan checks and their planted faults, and the early sign-off of both levels |
| `make bench` | builds the testbench and runs its twelve runs |
| `make bench-forward`, `make bench-forward-negative` | the forwarding monitor on the workload and the forwarding cases, and the planted forwarding stages that it must catch |
| `make model-test` | unit tests of the reference model |
| `make model` | the two Murphi models and their fault variants (outside CI, about 10 minutes) |
| `make synth-obe_partition`, `make synth-obe_engine` | synthesis of each level |
| `make equiv-obe_partition`, `make equiv-obe_engine` | equivalence of each level's netlist with the RTL |
| `make place` | floorplan, grid, scan, placement and the partition's abstract, both levels |
| `make final-obe_partition`, `make final-obe_engine` | clock tree, routing, hold ECO, fill, final views and GDS of each level |
| `make abstract-obe_partition`, `make abstract-obe_engine` | each level's LEF and its Liberty at SS, TT and FF |
| `make handoff`, `make handoff-check` | GDS, LEF, Liberty, netlist, SPEF and constraints of both levels in `build/handoff/`, and the check that those views agree |
| `make signoff` | both levels from the committed files to GDS, the sign-off of each, and the checks below (about 75 minutes on eight threads) |
| `signoff run signoff/LEVEL.toml` | the full sign-off of one level (about 15 minutes for the partition, 30 for the engine) |
| `make flat-timing` | flat timing across the levels at SS and FF |
| `make power`, `make power-tt` | standard-cell and SRAM power of the full-load, partial and idle runs at SS (with SRAM enables, Vt mix, utilisation, channels) and at TT |
| `make ir-engine` | the engine's supply drop from the bumps |
| `make scan-shift`, `make reset-xcheck` | a pattern through every scan chain, and no unknown control output after reset |
| `make bench-gating` | the clock gating and reset hold bench |
| `make images` | the layout pictures in `doc/images/` (generated files) |

The build goes to `build/`, which you can make a link to a cache folder.
`THREADS` sets the thread count of every tool (8 unless given), and layouts repeat exactly for the same count.

You need these installed tools: the sign-off command `signoff`, which is the project's sign-off and judges every
level by `signoff/obe_partition.toml` and `signoff/obe_engine.toml`; the synthesis, place-and-route, simulation and
equivalence tools named in `tools/README.rst`, whose commands all stand in `tools/`; OpenROAD, Verilator, Yosys,
KLayout and the ASAP7 platform of the OpenROAD flow scripts in `$FLOW_HOME`; and Debian's `rumur` for `make model`.
CI installs `pytest` from PyPI for the model's unit tests.

## Documents

- `doc/plan.rst`: the specification, with the pipelines, latency and throughput bounds, clocking, floorplan, IR split,
  constraints, sizing and the protocol models' findings.
- `doc/interface.rst`: ports, word formats, the register ring and its registers, resets, and the outcome wherever
  requests meet.
- `doc/integration.rst`: how to place, supply, clock, reset, test and time the engine on a chip, with its power.
- `doc/design_review.rst`: the review's failing cases, their fixes and the runs that cover them.
- `runs/`: the table of runs, a record of each run that decided something, and the power report.
- `tools/README.rst`: tool versions and which tool runs each step.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the self-checking testbench, the gating, scan and reset benches, monitors and the SRAM models |
| `model/` | the reference model, its tests, the directed case generator and the Murphi models |
| `tests/cases/` | directed cases written by the generator, and planted faults for the flow checks |
| `constraints/` | constraints of each level by mode |
| `flow/` | the floorplan, grid, scan, placement, routing and ECO scripts and their settings |
| `scripts/` | the floorplan and scan check, the GDS merge, flat timing, power, drop, scan, SRAM-enable and hand-off scripts |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | the design descriptions that sign-off reads |
| `tools/` | everything that names the four tools |
