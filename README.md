# Glaucous-OBE

Glaucous-OBE is a full-depth options order book engine.
It keeps the price-level books of 512 option series, takes price-level add, modify and delete updates from the feed
decoder on a 128-bit AXI4-Stream at up to one a cycle, and sends every change of top of book to the trigger block on
another 128-bit AXI4-Stream.
It is built in ASAP7 at SS (0.63 V, 100 C) in two speed grades, 900 MHz (1.111 ns) and 1 GHz (1.000 ns), which sign
off the same layouts.
One book partition, `obe_partition`, which owns 128 series in five SRAMs, is hardened once and placed four times
around a spine of top logic, `obe_engine`, which holds two more SRAMs for the top of book of every series.

![Routed engine of release 1.3: four mirrored partitions around the spine, M7 and M9 straps](doc/images/obe_engine.png)

The routed engine of release 1.3 (placement density shaded, the M7 and M9 supply straps drawn), made by `make images`
from the layout of run 65.

## Release

Release 1.3 adds the 1 GHz grade to release 1.2's design, with the RTL unchanged and both levels laid out again at
1.0 ns.
It is signed off at both grades.
Run 65, `make signoff` from a clean checkout of commit 8a72ec3 with the locked limits beside it, gives SIGNOFF PASS
for `obe_partition`, `obe_engine`, `obe_partition_1ghz` and `obe_engine_1ghz`.
It also showed that `obe_engine` had taken the 1 GHz partition's run as its partition report, and that flat timing
judged the top's port paths against a reference that a flat netlist moves; both were fixed and the make stopped.
Run 68, in the same checkout and build at a5d631f, signs off `obe_engine` again (SIGNOFF PASS) and passes every
check of the project's own at both grades, the 1 GHz flat timing's summary once fe49ff7 had mended its shell line.
Run 69 gives SIGNOFF PASS for all four configurations with `--release` and builds and checks the hand-off views.
Run 71 repeats `make signoff` from a clean checkout of 44e9805 into an empty build and gives the same figures.
The figures' commit is fe49ff7; the commits after it change only documents, records and `runs/signoff.csv`, which
runs 65 and 68 wrote, and the release commit is cb96a74.
The table gives the targets at SS and the figures of runs 65 and 68.
Earlier releases are in *Glaucous-OBE release notes*; to build one, check out its figures' commit into a folder of
its own, copy the locked limits beside it and run `make signoff` there.

| Target | Limit | 900 MHz | 1 GHz | State |
|---|---|---|---|---|
| Core clock, partition | 1.111 ns, 1.000 ns | setup +148.2, hold +12.2 ps | setup +37.2, hold +12.2 ps | met |
| Core clock, engine | 1.111 ns, 1.000 ns | setup +105.8, hold +13.0 ps | setup +49.8, hold +13.0 ps | met |
| Flat timing (inside a partition, across its edge, top) | no negative slack; each level's worst sign-off end points within 1 ps | setup +148.2, +213.3, +176.0, hold +12.3, +73.0, +13.0 ps | setup +37.2, +102.3, +65.0, hold +12.3, +73.0, +13.0 ps | met |
| Ring and scan shift clocks | 10 ns | shift setup +725.5 (partition), +647.8 ps (engine) | same layouts | met |
| Port budgets | feed 450 ps, top of book 500 ps, ring 5 ns | met in both modes at every corner | met | met |
| Clock at port registers | within 5% of the period | partition 11.4, engine 9.5 ps from the mean | same | met |
| Engine rate | at least 1,000 updates per 1,000 cycles | 1,000 | 1,000 | met |
| Partition rate | at least 31.25 x contexts (375 at 12) | 573 | 563 | met |
| Best-update latency | at most 14 cycles | 13 | 13 | met |
| Register ring | 16 engines on one ring | a chain of three engines answers each request once and passes every other frame | same | met |
| Write forwarding | one cycle, every node address in flight | no captured row differs from the youngest queued write (run 49) | same RTL | met |
| Walk contexts | 12 to 20 | 12 (run 64) | 12 | set |
| Partition cells | estimate 24,000 | 32,081 logic cells (46,676 placed and 640 spare) | same | over the estimate, within sign-off |
| Top cells | estimate 16,000 | 13,237 logic cells (23,303 placed and 320 spare) | same | met |
| All placed cells | about 112,000 | 141,561 logic cells over all levels, 212,887 placed cells with 2,880 spares | same | over the estimate |
| Partition outline | 1.5:1 at 54% | 122.85 x 184.68 um, 54.3% at the floorplan, 60.6% routed | same | met |
| Engine outline, channels | mirrored 2x2, channels at most 12 um | 282.15 x 383.40 um, both channels 9.72 um | same | met |
| Layers | partition M1 to M6, top up to M7, M8 and M9 supply only | partition M2 to M6, top M2 to M7 | same | met |
| Vt mix | SLVT at most 25% at each level | partition 2.71%, top 2.81% of cells | same | met |
| Idle power | at most 15% of full load | 8.91% (2.50 of 28.07 mW, standard cells) | 8.19% (2.54 of 31.00 mW, standard cells) | met |
| Partial-load power | at most 50% of full load | 39.96% (11.22 mW) | 39.48% (12.24 mW) | met |
| SRAM enables | only with an access, on the workload | 0 of 22 SRAMs enabled without an access | same | met |
| Power at the workload | reported | partition 35.49, engine 158.17 mW | partition 39.37, engine 175.42 mW | reported |
| Partition IR drop | 0.4% at the workload | 0.310% (VDD), 0.262% (VSS) | 0.345%, 0.290% | met |
| Engine IR drop at the bumps | 2.0% at the workload | 1.368%, 1.178% | 1.517%, 1.307% | met |
| IR drop of the hierarchy | 3% a rail at 1.25 times full load | (0.310 + 1.368) x 1.25 = 2.10% (VDD), (0.262 + 1.178) x 1.25 = 1.80% (VSS) | 2.33%, 2.00% | met |
| Scan | every chain shifts | 14 chains, no wrong bit | same layouts | met |
| Reset | no control output unknown after reset | none, RTL and final netlists of both levels | same | met |
| DRC, LVS | no class of error beyond a stock block's | clean at both levels | same layouts | met |
| Coverage | sign-off's bars | partition 99.75% lines and 99.68% branches, engine 99.61% and 99.53% (99.81% and 99.77% at 1 GHz) | same | met |
| Mutants | 85% of 30, 70% of 20 in control | partition 28 of 30 and 18 of 20, engine 27 of 30 and 17 of 20 | same | met |
| Sign-off | SIGNOFF PASS | both levels, and with `--release` (run 69) | both levels, and with `--release` | met |

## Closed and open

- Closed: every target in the table at both grades, the sign-off of all four configurations, the project's own
  checks at both grades, the review findings K1 to K11 (*Glaucous-OBE design review*), and CI (run 70, 18 of 18 steps in 39 minutes at a5d631f).
- Open: nothing in `signoff/pending`. The partition and all placed cells stay above the requirements' estimates
  (*Glaucous-OBE plan*, section Sizing).
- Estimates and weaknesses:
  - The SRAMs have typical-only views and no layout.
  - Power comes from zero-delay gate-level runs, with no glitch power.
  - Three of the engine's control mutants survive: two change no output and one needs 2^29 events; at a release
    only the main bench counts, so the fourth, which the walk context bench catches, survives there too.
  - The spare ECO test changes run no bench, and the chain bench has three engines, not 16.
  - The flow's own timer reads the partition's worst paths up to 9.5 ps slower than the sign-off, and its two-corner
    session reads the engine's port paths up to 11 ps slower, so the flow closes with that margin.

Earlier releases' estimates and weaknesses are in *Glaucous-OBE release notes*.

## Using the repository

The test command is `bash .ci/run`, which runs the bench, coverage, mutants, equivalence and an early sign-off of both
levels at both grades, and the partition's flow to global placement with its checks and planted faults.

| Command | What it does |
|---|---|
| `make bench` | the bench's twelve runs |
| `make synth-LEVEL` | synthesis of `obe_partition` or `obe_engine` |
| `make place` | floorplan, grid, scan and placement of both levels |
| `make final-LEVEL` | clock tree, routing, final views and GDS of a level |
| `make signoff` | every level to GDS, the four sign-off configurations and the project's checks at both grades |
| `make handoff`, `make handoff-check` | the hand-off views, and their check against the sign-off |
| `make flat-timing GRADE=1ghz` | flat timing across the levels at SS and FF (`GRADE=900mhz` by default) |
| `make power GRADE=1ghz` | power, SRAM enables and Vt mix at SS |
| `make spare-eco-test` | a spare-cell ECO on each level, timed, proved and judged by the frozen check |
| `make model` | the Murphi models and their fault variants (outside CI) |

Other targets are in the Makefile and `mk/`.

You need the sign-off command `signoff`, the synthesis, place-and-route, simulation and equivalence tools named in
*Tools*, OpenROAD and OpenSTA, Verilator, Yosys, KLayout and the ASAP7 platform of the OpenROAD flow scripts in
`$FLOW_HOME`.
`make model` needs Debian's `rumur`, and CI installs `pytest` from PyPI.

## Documents

- `doc/plan.rst`: the specification.
- `doc/interface.rst`: ports, word formats, the register ring and resets.
- `doc/integration.rst`: placing, supplying, clocking, testing and timing the engine on a chip.
- `doc/design_review.rst`: the review's findings and fixes.
- `doc/release_notes.rst`: release history and detail.
- `runs/`: the table of runs and the run records.
- `tools/README.rst`: tool versions and which tool runs each step.
