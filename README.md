# Glaucous-OBE

Glaucous-OBE is a full-depth options order book engine.
It keeps the price-level books of 512 option series, takes price-level add, modify and delete updates from the feed
decoder on a 128-bit AXI4-Stream at up to one a cycle, and sends every change of top of book to the trigger block on
another 128-bit AXI4-Stream.
It is built in ASAP7 for 900 MHz (1.111 ns) at SS (0.63 V, 100 C).
One book partition, `obe_partition`, which owns 128 series in five SRAMs, is hardened once and placed four times
around a spine of top logic, `obe_engine`, which holds two more SRAMs for the top of book of every series.

![Routed engine of release 1.2: four mirrored partitions around the spine, M7 and M9 straps](doc/images/obe_engine.png)

The routed engine of release 1.2 (placement density shaded, the M7 and M9 supply straps drawn), made by `make images`
from the layout of run 55.

## Release

Release 1.2 builds release 1.1's design from one set of sources, recovers area with leaf clock gates, and lays out
both levels again.
It is signed off: run 55, `make signoff` from a clean checkout of commit 1b64d22 with the locked limits beside it,
gives SIGNOFF PASS for `obe_partition` and `obe_engine`, and every check of the project's own passes.
Run 58 gives SIGNOFF PASS for both with `--release` and builds and checks the hand-off views.
The commits after 1b64d22 change only documents, records and `runs/signoff.csv`, which run 55 wrote; the release
commit is 552a140.
The table gives the targets at SS and the figures of run 55.
Releases 1.0 and 1.1 are in *Glaucous-OBE release notes*.
To build one, check out its figures' commit (c9ecb79 or f834309) into a folder of its own, copy the locked limits
beside it and run `make signoff` there; beside the current lock only the sign-off's `lock` check fails, on the file
comparison, since those commits' `tb/` predates the lock.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock, partition | 1.111 ns | setup +40.0 ps, hold +11.6 ps, both modes, all corners, extracted | 55 | met |
| Core clock, engine | 1.111 ns | setup +73.2 ps, hold +10.1 ps, both modes, all corners, extracted | 55 | met |
| Flat timing across the levels | no negative slack | setup +26.6 ps (inside a partition), +112.5 ps (across its edge), +52.4 ps (top) at SS, and hold +12.3, +75.8, +10.4 ps at FF | 55 | met |
| Ring and scan shift clocks | 10 ns | shift setup +714.6 ps (partition), +651.9 ps (engine) | 55 | met |
| Port budgets | feed 450 ps, top of book 500 ps, ring 5 ns | met in both modes at every corner | 55 | met |
| Clock at port registers | within 5% of the period (55 ps) | partition 10.5 ps, engine 5.0 ps from the mean | 55 | met |
| Engine rate | at least 1,000 updates per 1,000 cycles | 1,000 | 55 | met |
| Partition rate | at least 31.25 x contexts (375 at 12) | 573 (764 scaled to 16 contexts, goal 500) | 55 | met |
| Best-update latency | at most 14 cycles | 13 cycles | 55 | met |
| Register ring | 16 engines on one ring | a chain of three engines with running cores answers each request once and passes every other frame unchanged and in order | 55 | met |
| Write forwarding | one cycle, every node address in flight | no captured row differs from the youngest queued write, on the workload and in every directed case | 49 | met |
| Walk contexts | 12 to 20 | 12 | 48 (sizing) | set |
| Partition cells | estimate 24,000 | 31,724 logic cells (46,829 placed and 640 spare), 25.5% fewer than release 1.1's 42,585 | 55 | over the estimate, within sign-off |
| Top cells | estimate 16,000 | 13,311 logic cells (23,995 placed and 320 spare) | 55 | met |
| All placed cells | about 112,000 | 140,207 logic cells over all levels and 214,191 placed cells with 2,880 spares (taps and fill aside) | 55 | over the estimate |
| Partition outline | 1.5:1 at 54% | 122.85 x 184.68 um (22,688 um2), 54.2% at the floorplan, 60.8% routed | 55 | met |
| Engine outline, channels | mirrored 2x2, channels at most 12 um | 282.15 x 383.40 um (108,176 um2), both channels 9.72 um, spine 36.02 um | 55 | met |
| Layers | partition M1 to M6, top up to M7, M8 and M9 supply only | partition M2 to M6, top M2 to M7 | 55 | met |
| Vt mix | SLVT at most 25% at each level | partition 1.58%, top 2.69% of cells | 55 | met |
| Idle power | at most 15% of full load | 8.23% (2.35 of 28.51 mW, standard cells) | 55 | met |
| Partial-load power | at most 50% of full load | 39.57% (11.28 mW) | 55 | met |
| SRAM enables | only with an access, on the workload | 0 of 22 SRAMs enabled without an access, in the RTL and at the macro pins | 55 | met |
| Power at the workload | reported | partition 35.45 mW, engine 158.21 mW with its four partitions (sign-off) | 55 | reported |
| Partition IR drop | 0.4% at the workload (0.5% at 1.25 times) | 0.223% (VDD), 0.278% (VSS) | 55 | met |
| Engine IR drop at the bumps | 2.0% at the workload (2.5% at 1.25 times) | 1.366% (VDD), 1.177% (VSS) | 55 | met |
| IR drop of the hierarchy | 3% a rail at 1.25 times full load | VDD (0.223 + 1.366) x 1.25 = 1.99%, VSS (0.278 + 1.177) x 1.25 = 1.82% | 55 | met |
| Scan | every chain shifts | 14 chains (4,500, 4,499 and 92 flops a partition, 5,312 and 121 in the top), no wrong bit | 55 | met |
| Reset | no control output unknown after reset | no unknown control output, RTL and final netlists of both levels | 55 | met |
| DRC, LVS | no class of error beyond a stock block's | clean at both levels | 55 | met |
| Coverage | sign-off's bars | partition 99.75% lines and 99.68% branches, engine 99.61% and 99.53% | 55 | met |
| Mutants | 26 of 30 over all modules, 14 of 20 in control | partition 28 of 30 and control 18 of 20, engine 27 of 30 and control 16 of 20 | 55 | met |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS (28 checks), and with `--release` (29) | 55, 58 | met |
| Engine sign-off | SIGNOFF PASS | SIGNOFF PASS (29 checks, `levels` among them), and with `--release` (30) | 55, 58 | met |

## Closed and open

- Closed: every target in the table, the sign-off of both levels, the project's own checks, the review findings
  I1 to I3 and J1 to J10 (*Glaucous-OBE design review*), and CI (run 56, 14 of 14 steps in 22 minutes at 1b64d22).
- Open: nothing in `signoff/pending`. The partition meets the release's bar of 31,900 logic cells with 31,724 but
  stays above the requirements' estimate of 24,000, as do all placed cells (*Area recovery of release 1.2*).
- Estimates and weaknesses:
  - The SRAMs have typical-only views and no layout.
  - Power comes from zero-delay gate-level runs, with no glitch power.
  - Four of the engine's 20 control mutants survive, and the locked bench gets no new test for them.
  - The spare ECO tests prove and time one change on each level, but run no bench on it.
  - The chain bench has three engines, not 16.
  - The hand-off SPEF is the flow's extraction, up to 20.6 ps more pessimistic in setup than the sign-off's.

Earlier releases' estimates and weaknesses are in *Glaucous-OBE release notes*.

## Using the repository

The test command is `bash .ci/run`, which runs the bench, coverage, mutants, equivalence and an early sign-off of both
levels, and the partition's flow to global placement with its checks and planted faults.

| Command | What it does |
|---|---|
| `make bench` | the bench's twelve runs |
| `make synth-LEVEL` | synthesis of `obe_partition` or `obe_engine` |
| `make place` | floorplan, grid, scan and placement of both levels |
| `make final-LEVEL` | clock tree, routing, final views and GDS of a level |
| `make signoff` | every level to GDS, its sign-off and the project's checks |
| `make handoff`, `make handoff-check` | the hand-off views, and their check against the sign-off |
| `make flat-timing` | flat timing across the levels at SS and FF |
| `make power` | power, SRAM enables and Vt mix at SS |
| `make model` | the Murphi models and their fault variants (outside CI) |

Other targets are in the Makefile and `mk/`.

You need the sign-off command `signoff`, the synthesis, place-and-route, simulation and equivalence tools named in
*Tools*, OpenROAD, Verilator, Yosys, KLayout and the ASAP7 platform of the OpenROAD flow scripts in `$FLOW_HOME`.
`make model` needs Debian's `rumur`, and CI installs `pytest` from PyPI.

## Documents

- `doc/plan.rst`: the specification.
- `doc/interface.rst`: ports, word formats, the register ring and resets.
- `doc/integration.rst`: placing, supplying, clocking, testing and timing the engine on a chip.
- `doc/design_review.rst`: the review's findings and fixes.
- `doc/release_notes.rst`: release history and detail.
- `runs/`: the table of runs and the run records.
- `tools/README.rst`: tool versions and which tool runs each step.
