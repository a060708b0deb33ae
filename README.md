# Glaucous-OBE

Glaucous-OBE is a full-depth options order book engine.
It keeps the price-level books of 512 option series, takes price-level add, modify and delete updates from the feed
decoder on a 128-bit AXI4-Stream at up to one a cycle, and sends every change of top of book to the trigger block on
another 128-bit AXI4-Stream, each beat tagged with the engine's number.
It is built in ASAP7 at SS (0.63 V, 100 C) in two speed grades, 900 MHz (1.111 ns) and 1 GHz (1.000 ns), which sign
off the same layouts.
One book partition, `obe_partition`, which owns 128 series in five SRAMs, is hardened once and placed four times
around a spine of top logic, `obe_engine`, which holds two more SRAMs for the top of book of every series.

![Routed engine: four mirrored partitions around the spine, M7 and M9 straps](doc/images/obe_engine.png)

The routed engine (placement density shaded, the M7 and M9 supply straps drawn), made by `make images` from the
layout of run 88.

## Release

Release 1.5 mends three faults at the edges of the resets (a ring reset alone against the core's suppression
enable, `feed_tready` and `tob_tvalid` between the fall of `rst_n` and the next clock edge, and the ring reset in
the ring node's decode) and lays out both levels again from `rtl/`, which now holds the engine tag.
Run 88, `make signoff` from a clean checkout of commit d862fec with the locked limits beside it, gives SIGNOFF PASS for
`obe_partition`, `obe_partition_1ghz`, `obe_engine` and `obe_engine_1ghz`, and every check of the project's own passes at both grades.
The figures' commit is d862fec, and the release commit is 6bf57e3; the commits between them change only documents, records and `runs/signoff.csv`.
Release 1.4's metal-only ECO (change file, stage include, patches and configurations) stays in `eco/` and `tools/eco.mk`, outside the build and CI, and runs at commit 94a64a9.
*Glaucous-OBE release notes* give the history, and *Reset edges of the engine's ports and ring* the record of this release.

| Target | Limit | 900 MHz | 1 GHz | State |
|---|---|---|---|---|
| Core clock, partition | 1.111 ns, 1.000 ns | setup +155.5, hold +12.2 ps | setup +44.5, hold +12.2 ps | met |
| Core clock, engine | 1.111 ns, 1.000 ns | setup +94.1, hold +14.0 ps | setup +33.5 (`tob_tready` into the merge), hold +14.0 ps | met |
| Reset edges | no transfer while the logic behind a port is in reset; no frame leaves mixed | `feed_tready` and `tob_tvalid` low at every edge with `rst_n` low (16 resets), enable kept through a ring reset; no frame register of the ring takes the ring reset (proved) | same RTL, bench runs at 1.0 ns | met |
| Top-of-book engine tag | bits [110:107] of every beat | every beat of every run checked at eight numbers | same | met |
| Flat timing (inside a partition, across its edge, top, top's ports) | no negative slack; end points and the top's port paths within 1 ps of the sign-off | setup +155.5, +246.5, +203.5, +102.4, hold +12.2, +67.9, +14.0, +15.9 ps, total 0 | setup +44.5, +135.5, +92.5, +33.5, hold the same | met |
| Ring and scan shift clocks | 10 ns | shift setup +720.0 (partition), +642.5 ps (engine) | same layouts | met |
| Port budgets | feed 450 ps, top of book 500 ps, ring 5 ns | met in both modes at every corner | met | met |
| Clock at port registers | within 5% of the period | partition 11.9, engine 18.0 ps from the mean | same | met |
| Engine rate | at least 1,000 updates per 1,000 cycles | 1,000 | 1,000 | met |
| Partition rate | at least 31.25 x contexts (375 at 12) | 573 (one seed) | 563 | met |
| Best-update latency | at most 14 cycles | 13 | 13 | met |
| Register ring | 16 engines on one ring | 16 engines numbered 0 to 15 each answer only their own requests and pass every other frame | same | met |
| Write forwarding | one cycle, every node address in flight | no captured row differs from the youngest queued write (run 49) | same RTL | met |
| Walk contexts | 12 to 20 | 12 | 12 | set |
| Partition cells | estimate 24,000 | 31,962 logic cells (47,784 placed with 640 spares) | same | over the estimate, within sign-off |
| Top cells | estimate 16,000 | 13,254 logic cells (24,004 placed with 320 spares) | same | met |
| All placed cells | about 112,000 | 141,102 logic cells over all levels, 215,140 placed cells with 2,880 spares | same | over the estimate |
| Partition outline | 1.5:1 at 54% | 122.85 x 184.68 um, 54.3% at the floorplan, 60.9% routed | same | met |
| Engine outline, channels | mirrored 2x2, channels at most 12 um | 282.15 x 383.40 um, both channels 9.72 um | same | met |
| Layers | partition M1 to M6, top up to M7, M8 and M9 supply only | partition M2 to M6, top M2 to M7 | same | met |
| Vt mix | SLVT at most 25% at each level | partition 5.3%, top 3.6% of cells | same | met |
| Idle power | at most 15% of full load | 10.21% (2.95 of 28.92 mW, standard cells) | 9.38% (2.99 of 31.91 mW, standard cells) | met |
| Partial-load power | at most 50% of full load | 41.05% (11.87 mW) | 40.49% (12.92 mW) | met |
| SRAM enables | only with an access, on the workload | 0 of 22 SRAMs enabled without an access | same | met |
| Power at the workload | reported | partition 35.69, engine 159.13 mW | partition 39.59, engine 176.45 mW | reported |
| IR drop of the hierarchy | 3% a rail at 1.25 times full load | (0.260 + 1.376) x 1.25 = 2.05% (VDD), (0.262 + 1.184) x 1.25 = 1.81% (VSS) | 2.27%, 2.01% | met |
| Partition IR drop | 0.4% at the workload | 0.260% (VDD), 0.262% (VSS) | 0.290%, 0.291% | met |
| Engine IR drop at the bumps | 2.0% at the workload | 1.376% (VDD), 1.184% (VSS) | 1.526%, 1.314% | met |
| Scan | every chain shifts | 14 chains, no wrong bit; the tag's registers on the top's chains | same layouts | met |
| DRC, LVS | no class of error beyond a stock block's | clean at both levels | same layouts | met |
| Coverage | sign-off's bars | partition 99.75% lines and 99.68% branches, engine 99.61% and 99.53% | engine 99.81% and 99.77% | met |
| Mutants | 85% of 30, 70% of 20 in control | partition 28 of 30 and 18 of 20, engine 27 of 30 and 16 of 20 | same | met |
| Sign-off | SIGNOFF PASS | both levels (run 88) | both levels (run 88) | met; `--release` not run |

The engine's worst setup path at 1 GHz runs from `tob_tready` into `u_merge.committed[2]`, whose clock leaf is
80 ps ahead of the register that the port budgets count from (*Reset edges of the engine's ports and ring*).

## Closed and open

- Closed: every target in the table at both grades, the sign-off of all four configurations, the project's own
  checks at both grades, the three reset edge faults (a bench run each, and the ring reset proof, each failing on
  release 1.4's RTL), and the interface specification's corrections.
- Open: nothing in `signoff/pending`. The `--release` runs of release 1.5 were not made. The hand-off views were
  written and checked on run 87's build, whose layouts and sign-off runs equal run 88's (run 89: `make handoff-check`
  PASS, its negative fails on every planted fault). CI was not run in a fresh clone for this release. The partition
  and all placed cells stay above the requirements' estimates (*Glaucous-OBE plan*, section Sizing).
- Estimates and weaknesses:
  - The SRAMs have typical-only views and no layout.
  - Power comes from zero-delay gate-level runs, with no glitch power.
  - Four of the engine's control mutants survive: the configuration's toggle compare inverted (the core then takes
    each new enable a few cycles sooner, within the crossing's bound, which no test of the specification can see),
    a counter's high bit (2^29 events), a walk context's verdict term and the commit's failure term.
  - The reset edge bench samples the ports at clock edges, so it shows no transfer in reset but not how soon after
    the fall of `rst_n` the ports fall; that delay is bounded only by the reset ports' 1 ns maximum delay.
  - The frame proof runs on the RTL; the netlists are tied to it by the sign-off's equivalence checks.
  - The engine's setup margin at 1 GHz is +33.5 ps, against +50.0 ps in release 1.4.
  - The partition rate is from one seed, whose stimulus moves with the period.
  - The flow's own timer reads the partition's worst paths up to 9.5 ps slower than the sign-off, and the engine's
    port paths up to 11 ps slower.

## Using the repository

The test command is `bash .ci/run`, which runs the bench, coverage, mutants, equivalence and an early sign-off of both
levels at both grades, the ring reset proof and its negative, and the partition's flow to global placement with its
checks and planted faults.

| Command | What it does |
|---|---|
| `make bench` | the bench's twelve runs on `rtl/` |
| `make bench-sources` | the benches and model with the engine tag's checks, patched into `build/src` |
| `make bench-reset-edges` | the reset edge bench's three runs |
| `make ring-reset-frames` | the proof that no frame register of the ring takes the ring reset (and `-negative`) |
| `make place` | floorplan, grid, scan and placement of both levels |
| `make final-LEVEL` | clock tree, routing, final views and GDS of `obe_partition` or `obe_engine` |
| `make signoff` | every level to GDS, the four sign-off configurations and the project's checks at both grades |
| `make handoff`, `make handoff-check` | the hand-off views, and their check against the sign-off |
| `make flat-timing GRADE=1ghz` | flat timing across the levels at SS and FF (`GRADE=900mhz` by default) |
| `make power GRADE=1ghz` | power, SRAM enables and Vt mix at SS |
| `make model` | the Murphi models and their fault variants (outside CI) |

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
