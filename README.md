# Glaucous-OBE

Glaucous-OBE is a full-depth options order book engine.
It keeps the price-level books of 512 option series, takes price-level add, modify and delete updates from the feed
decoder on a 128-bit AXI4-Stream at up to one a cycle, and sends every change of top of book to the trigger block on
another 128-bit AXI4-Stream.
It is built in ASAP7 for 900 MHz (1.111 ns) at SS (0.63 V, 100 C).
One book partition, `obe_partition`, which owns 128 series in five SRAMs, is hardened once and placed four times
around a spine of top logic, `obe_engine`, which holds two more SRAMs for the top of book of every series.

![Routed engine of release 1.1: four mirrored partitions around the spine, M7 and M9 straps](doc/images/obe_engine_eco.png)

The picture shows the routed engine of release 1.1 (placement density shaded, the M7 and M9 supply straps drawn),
made by `make images-eco` at f834309.

## Releases

| Release | Figures' commit | Release commit | Runs | State |
|---|---|---|---|---|
| 1.0 | c9ecb79 | aaba54d | 30 (`make signoff`), 31 (`--release`, hand-off) | both levels SIGNOFF PASS |
| 1.1 | f834309 | 8cd2c2e | 42 (`make signoff`), 43 (`--release`, hand-off) | both levels SIGNOFF PASS |

The head holds release 1.1's design in `rtl/` and `tb/`, with the bench as the locked copy, and builds both
levels from those sources with the whole flow; its layouts are not release 1.1's, whose top was an ECO on release
1.0's routed database. Build an earlier release from its own commit, as *Building an earlier release* below says.

A release is named by two commits: the one whose design, flow and sign-off files gave its figures, and the one that
adds its documents; the commits between them change only documents, records and `runs/signoff.csv`.
The repository holds no tags.

## Release 1.1

Release 1.1 gives every engine a number on the register ring, so that one daisy-chained ring reaches all 16 engines
of the chip, and hands off plain SDC.
It is signed off: run 42, `make signoff` from a clean checkout of commit f834309 with the locked limits beside it,
gives SIGNOFF PASS for `obe_partition` and for `obe_engine_eco`, the configuration of release 1.1's top, and every
check of the project's own passes.
Run 43 gives SIGNOFF PASS for both with `--release`, and builds and checks the hand-off views.
The commits after f834309 change only documents, records and `runs/signoff.csv`, which run 42 wrote.

What changed since release 1.0:

- Each engine reads its number from `ring_in_engine_number[3:0]`, which the chip ties, and the ring frame gains an
  engine field in bits [51:48], so the ring ports are 52 bits wide. A request is answered by the engine of that
  number and passed unchanged by every other (*Glaucous-OBE interface*, section Register ring). The plan was
  reviewed again with the requirements only (G1 to G7 in *Glaucous-OBE design review*).
- The top-of-book store is read without an index past its end, so synthesis prints no SV-276 for release 1.1's top.
- The change is confined to the top. At f834309, `rtl/` and `tb/` stayed release 1.0's and the change was the
  patches in `eco/` (RTL frozen at 406f843); the head holds the patched sources. Release 1.1's top is a functional
  ECO on that database (`flow/eco_engine.tcl`): 352 cells added, 2 resized, none removed or moved, 681 nets routed
  again, and the outline, every released pin, the clock tree and the M8 and M9 straps unchanged, which the
  sign-off's `frozen` check confirms (*Engine number ECO of the top*). `eqcheck` and the sign-off's `equiv` and
  `rtl` checks prove the final netlist equal to the patched RTL. The partition's RTL, layout and views are release
  1.0's.
- `make handoff` writes plain SDC, resolved to the sign-off's numbers, and `make handoff-check` times the final
  netlists with it against the sign-off; the GDS is written without dates, so the GDS, LEF, Liberty, netlist and
  SPEF rebuild byte for byte (H1 and H5). The resolved SDCs rebuild with the same commands, but the timer may write
  the SRAM derates in another order.

| Figure | Release 1.0 (run 30) | Release 1.1 (run 42) |
|---|---|---|
| Partition: logic cells, setup at SS, hold at FF, port registers from the mean | 42,585, +52.0 ps, +12.7 ps, 10.8 ps | the same |
| Top: logic cells, placed cells | 20,504, 27,543 | 20,745, 27,895 |
| Top: setup at SS, hold at FF | +79.6 ps, +13.3 ps | +44.7 ps, +13.4 ps |
| Top: port registers from the mean | 14.8 ps | 14.8 ps |
| Standard-cell power at SS: full, partial, idle | 75.10, 25.67, 2.43 mW | 75.13, 25.69, 2.44 mW |
| Engine power (sign-off) | 203.0 mW | 203.0 mW |
| Drop at the bumps (sign-off), VDD and VSS | 1.295%, 1.501% | 1.295%, 1.501% |

The top's setup slack falls by 34.9 ps because the new select on the top-of-book data registers lies on the
`tob_tready` cone, which has been the top's worst path since the grid was strengthened (*Engine number ECO of the
top*, section Engine setup slack since run 20).

| Target (SS, 0.63 V, 100 C) | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Core clock, partition | 1.111 ns | setup +52.0 ps, hold +12.7 ps, both modes, all corners, extracted | 42 | met |
| Core clock, engine | 1.111 ns | setup +44.7 ps, hold +13.4 ps, both modes, all corners, extracted | 42 | met |
| Flat timing across the levels | no negative slack | setup +45.6 ps (inside a partition), +82.6 ps (across its edge), +68.6 ps (top) at SS; hold +13.1, +72.6, +13.5 ps at FF | 42 | met |
| Ring and scan shift clocks | 10 ns | shift setup +650.7 ps (partition), +617.4 ps (engine) | 42 | met |
| Port budgets | feed 450 ps, top of book 500 ps, ring 5 ns | met in both modes at every corner, the engine number ports on the ring budget | 42 | met |
| Clock at port registers | within 5% of the period (55 ps) | partition 10.8 ps, engine 14.8 ps from the mean | 42 | met |
| Engine rate | at least 1,000 updates per 1,000 cycles | 1,000 | 42 | met |
| Partition rate | at least 31.25 x contexts (375 at 12) | 573 (764 scaled to 16 contexts, goal 500) | 42 | met |
| Best-update latency | at most 14 cycles | 13 (delete of the best), 10 (add or modify at the best), `latency` run | 42 | met |
| Register ring | 16 engines on one daisy-chained ring | every engine reached: a chain of three engines with running cores answers each request once, passes every other frame unchanged and in order, and leaves requests for missing engines unanswered, through ring resets of one engine | 38, 42 | met |
| Write forwarding | one cycle, every node address in flight | forwards on the workload (38 of 19,145 node reads, run 26) and in every directed case (1,473 of 107,646 in `races`, run 29), none wrong | 26, 29 | met |
| Walk contexts | 12 to 20 | 12 | 2: sizing | set |
| Partition cells | estimate 24,000 | 42,585 logic cells (52,155 placed); the sign-off's size check plans 48,000 and allows 72,000 | 42 | over the estimate, within sign-off |
| Top cells | estimate 16,000 | 20,745 logic cells (27,895 placed); the sign-off plans 32,000 and allows 48,000 | 42 | over the estimate, within sign-off |
| All placed cells | about 112,000 | 191,085 logic cells over all levels; 236,515 placed cells (four copies of 52,155 and the top's 27,895, taps and fill aside) | 42 | over the estimate |
| Partition outline | 1.5:1 at 54% | 128.79 x 193.32 um (24,898 um2, goal 25,000), 53.92% at the floorplan, 57.6% routed | 42 | met |
| Engine outline, channels | mirrored 2x2, channels at most 12 um | 294.03 x 400.68 um (117,812 um2, goal 118,000), both channels 9.72 um, spine 36.02 um | 42 | met |
| Layers | partition M1 to M6, top up to M7, M8 and M9 supply only | partition M2 to M6, top M2 to M7 | 42 | met |
| Vt mix | SLVT at most 25% at each level | partition 1.74%, top 1.80% of cells | 42 | met |
| Idle power | at most 15% of full load | 3.25% (2.44 of 75.13 mW, standard cells) | 42 | met |
| Partial-load power | at most 50% of full load | 34.19% (25.69 mW) | 42 | met |
| SRAM enables | only with an access, on the workload | 0 of 22 SRAMs enabled without an access, in the RTL and at the macro pins | 42 | met |
| Power at the workload | reported | partition 45.50 mW, engine 203.0 mW with its four partitions (sign-off, over the workload's full-rate window) | 42 | reported |
| Partition IR drop | 0.4% at the workload (0.5% at 1.25 times) | 0.302% (VDD), 0.316% (VSS) | 42 | met |
| Engine IR drop at the bumps | 2.0% at the workload (2.5% at 1.25 times) | 1.295% (VDD), 1.501% (VSS) | 42 | met |
| IR drop of the hierarchy | 3% a rail at 1.25 times full load | VDD (0.302 + 1.295) x 1.25 = 2.00%, VSS (0.316 + 1.501) x 1.25 = 2.27% | 42 | met |
| Scan | every chain shifts | 14 chains (4,500, 4,499 and 92 flops a partition, 5,312 and 121 in the top), no wrong bit | 42 | met |
| Reset | no control output unknown after reset | none, RTL and final netlists of both levels | 42 | met |
| DRC, LVS | no class of error beyond a stock block's | clean at both levels | 42 | met |
| Coverage | sign-off's bars | partition 99.75% lines, 99.70% branches; engine 99.61%, 99.55% | 42 | met |
| Mutants | 26 of 30 over all modules, 14 of 20 in control | partition 28 of 30, control 18 of 20; engine 27 of 30, control 17 of 20 (by its own bench alone, as at a release) | 42 | met |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS (28 checks passed), and with `--release` (29) | 42, 43 | met |
| Engine sign-off | SIGNOFF PASS | SIGNOFF PASS of release 1.1's top (30 checks passed, `frozen` and `levels` among them), and with `--release` | 42, 43 | met |


What is closed and what is open:

- Closed: every target in the table, the sign-off of both levels, the project's own checks (flat timing, power,
  SRAM enables, Vt mix, drop at the bumps, scan shift, reset, clock gating bench) on release 1.1, the hand-off
  views and their check, the findings G1 to G7 and H1 to H5, and CI (a fresh-clone dry run of the test command at
  f834309 passed 18 of 18 steps in 39 minutes, run 44).
- Open: nothing in `signoff/pending`.
- Estimates and weaknesses: the SRAMs have typical-only views (timing with a 10% derate) and no layout, so they are
  empty cells in DRC and LVS; power comes from zero-delay gate-level runs (no glitch power); three of the top's 30
  drawn mutants survive, all in a partition's busy and reset hold terms, which change only clock power; forwarding
  is rare at the workload's load (38 of 19,145 node reads), and a full write queue to one row is reached only in
  banks 1 and 2; case c of the forwarding cases meets a queued write in one pair of six at its widest spacing; the
  result path takes one result a cycle; a commit starved by reads is not model-checked; the main bench runs the
  engine with the numbers 5 and 10 and the chain bench with three engines, not 16, and changing an engine number
  while the ring runs is not tested; the hand-off SPEF is the flow's extraction, up to 6.2 ps more pessimistic in
  setup than the sign-off's, and the hand-off SDCs were read only by OpenROAD; synthesis of release 1.0's top,
  which `make` still rebuilds, still prints SV-276.
- The cell counts lie above the requirements' estimates (24,000 a partition, 16,000 in the top, about 112,000
  placed in all): the partition has 42,585 logic cells and the top 20,745 (run 42), 191,085 over all levels. The
  walk contexts' flops cause it: each context holds its update and two node rows, and every ASAP7 flop has only an
  inverted output, so mapping with the same polarity adds an inverter a flop (*Context sizing from the first
  synthesis*).
  The sign-off's size check takes the locked sizes of 48,000 and 32,000 as planned and allows 1.5 times them.
- The partition's utilisation at the floorplan is 53.92% on the frozen outline, against the 54% target, since the
  RTL change of 93ef885 left 42,677 cells where the outline was sized for 43,151.

## Release 1.0

Release 1.0 is signed off by run 30, `make signoff` from a clean checkout of commit c9ecb79 (SIGNOFF PASS for
`obe_partition` and `obe_engine`), and run 31 (`--release` and the hand-off views); its documents are at aaba54d.
Its figures stand in the first column of the table above and in *Closure of both levels*.

## Building an earlier release

Check out the release's figures' commit into a folder of its own, copy the locked limits beside it as that commit's
README says, and run `make signoff` there:

| Release | Commit | What `make signoff` builds |
|---|---|---|
| 1.0 | c9ecb79 | both levels from `rtl/`, and signs off `obe_partition` and `obe_engine` |
| 1.1 | f834309 | release 1.0's levels, then release 1.1's top as the ECO stage on release 1.0's routed top, from `rtl/` and `tb/` patched by `eco/`, and signs off `obe_partition` and `obe_engine_eco` |

The locked files now hold release 1.1's bench, so beside them the sign-off's `lock` check of either commit fails on
the file comparison alone, since its `tb/` predates that lock; every other check runs as it did.

## Using the repository

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: sign-off of sources, bench, coverage and mutants of both levels, the clock gating bench, the partition's flow through global placement with its checks, equivalence of that netlist and of the synthesized top, the floorplan and scan checks and their planted faults, and the early sign-off of both levels |
| `make bench` | builds the testbench and runs its twelve runs |
| `make bench-forward`, `make bench-forward-negative` | the forwarding monitor on the workload and the forwarding cases, and the planted forwarding stages that it must catch |
| `make model-test` | unit tests of the reference model |
| `make model` | the two Murphi models and their fault variants (outside CI, about 10 minutes) |
| `make synth-obe_partition`, `make synth-obe_engine` | synthesis of each level |
| `make equiv-obe_partition`, `make equiv-obe_engine` | equivalence of each level's netlist with its RTL |
| `make place` | floorplan, grid, scan, placement and the partition's abstract, both levels |
| `make final-obe_partition`, `make final-obe_engine` | clock tree, routing, hold ECO, fill, final views and GDS of each level |
| `make abstract-obe_partition`, `make abstract-obe_engine` | each level's LEF and its Liberty at SS, TT and FF |
| `make handoff`, `make handoff-check`, `make handoff-check-negative` | GDS, LEF, Liberty, netlist, SPEF and plain SDC of both levels in `build/handoff/`, the check that those views agree and time as the sign-off did, and its planted faults |
| `make signoff` | every level from the committed files to GDS, the sign-off of both levels, and the checks below |
| `signoff run signoff/LEVEL.toml` | the full sign-off of one level (`obe_partition`, `obe_engine`) |
| `make flat-timing` | flat timing across the levels at SS and FF |
| `make power`, `make power-tt` | standard-cell and SRAM power of the full-load, partial and idle runs at SS (with SRAM enables, Vt mix, utilisation, channels) and at TT |
| `make ir-engine` | the engine's supply drop from the bumps |
| `make scan-shift`, `make reset-xcheck` | a pattern through every scan chain, and no unknown control output after reset |
| `make bench-gating` | the clock gating and reset hold bench |
| `make signoff-checks` | the checks above, each in a make of its own |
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
| `tb/` | the self-checking testbench, the chain, gating, scan and reset benches, monitors and the SRAM models (the locked copy) |
| `model/` | the reference model, its tests, the directed case generator and the Murphi models |
| `tests/cases/` | directed cases written by the generator, and planted faults for the flow checks |
| `constraints/` | constraints of each level by mode |
| `flow/` | the floorplan, grid, scan, placement, routing and ECO scripts and their settings |
| `scripts/` | the floorplan and scan check, the GDS merge, flat timing, power, drop, scan, SRAM-enable and hand-off scripts |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | the design descriptions that sign-off reads |
| `tools/` | everything that names the four tools |
