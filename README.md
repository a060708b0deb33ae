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

The routed engine (placement density shaded, the M7 and M9 supply straps drawn), made by `make images` from release
1.3's layout of run 65, which release 1.4 changes only in the wires of 27 spare cells.

## Release

Release 1.4 tags every top-of-book beat with the engine's number in bits [110:107], as a metal-only ECO of release
1.3's routed engine on its spare cells.
`rtl/` holds release 1.3's design, and release 1.4 is that design with the patches in `eco/`; the ECO stage makes
the shipped engine from release 1.3's, and the hand-off netlist and views are the ECO'd engine's.
Run 81, `make signoff` from a clean checkout of commit 514480c with the locked limits beside it, gives SIGNOFF PASS for
`obe_partition`, `obe_partition_1ghz`, `obe_engine_eco` and `obe_engine_eco_1ghz`, and every check of the project's own passes at both grades on the ECO'd engine.
The figures' commit is 514480c, and the release commit is c36aea7; the commits between them change only documents, records, `runs/signoff.csv` and the hand-off's sources.
*Glaucous-OBE release notes* give the history, and *Engine tag ECO* the record of this release.

| Target | Limit | 900 MHz | 1 GHz | State |
|---|---|---|---|---|
| Core clock, partition | 1.111 ns, 1.000 ns | setup +148.2, hold +12.2 ps | setup +37.2, hold +12.2 ps | met |
| Core clock, engine | 1.111 ns, 1.000 ns | setup +106.0, hold +6.3 ps; functional `tob_tready` +165.1 ps | setup +50.0 (`scan_in[0]`), hold +6.3 ps; functional `tob_tready` +54.1 ps | met |
| Top-of-book engine tag | bits [110:107] of every beat | every beat of every run checked at eight numbers; tag paths +282.0 setup, +100.6 ps hold | +171.0 setup, +100.6 ps hold | met |
| Metal-only ECO | base layers, pins and outline of release 1.3 | 0 cells added, removed, resized or moved, 54 nets routed again, 27 spares used | same | met |
| Flat timing (inside a partition, across its edge, top, top's ports) | no negative slack; end points and the top's port paths within 1 ps of the sign-off | setup +148.2, +238.5, +176.1, +115.5, hold +12.3, +14.5, +13.0, +6.3 ps, total 0 | setup +37.2, +127.5, +65.1, +54.1, hold the same | met |
| Ring and scan shift clocks | 10 ns | shift setup +725.5 (partition), +647.7 ps (engine) | same layouts | met |
| Port budgets | feed 450 ps, top of book 500 ps, ring 5 ns | met in both modes at every corner | met | met |
| Clock at port registers | within 5% of the period | partition 11.4, engine 9.4 ps from the mean | same | met |
| Engine rate | at least 1,000 updates per 1,000 cycles | 1,000 | 1,000 | met |
| Partition rate | at least 31.25 x contexts (375 at 12) | 573 (one seed; 560 to 574 over eight) | 563 | met |
| Best-update latency | at most 14 cycles | 13 | 13 | met |
| Register ring | 16 engines on one ring | 16 engines numbered 0 to 15 each answer only their own requests and pass every other frame | same | met |
| Write forwarding | one cycle, every node address in flight | no captured row differs from the youngest queued write (run 49) | same RTL | met |
| Walk contexts | 12 to 20 | 12 | 12 | set |
| Partition cells | estimate 24,000 | 32,081 logic cells (47,316 placed with 640 spares) | same | over the estimate, within sign-off |
| Top cells | estimate 16,000 | 13,237 logic cells as laid out (23,623 placed with 320 spares, 27 of them now used); 13,378 when the patched RTL is synthesised | same | met |
| All placed cells | about 112,000 | 141,702 logic cells over all levels, 212,887 placed cells with 2,880 spares | same | over the estimate |
| Partition outline | 1.5:1 at 54% | 122.85 x 184.68 um, 54.3% at the floorplan, 60.6% routed | same | met |
| Engine outline, channels | mirrored 2x2, channels at most 12 um | 282.15 x 383.40 um, both channels 9.72 um | same | met |
| Layers | partition M1 to M6, top up to M7, M8 and M9 supply only | partition M2 to M6, top M2 to M7 | same | met |
| Vt mix | SLVT at most 25% at each level | partition 2.7%, top 2.8% of cells | same | met |
| Idle power | at most 15% of full load | 8.91% (2.50 of 28.07 mW, standard cells) | 8.19% (2.54 of 31.01 mW, standard cells) | met |
| Partial-load power | at most 50% of full load | 39.98% (11.22 mW) | 39.49% (12.25 mW) | met |
| SRAM enables | only with an access, on the workload | 0 of 22 SRAMs enabled without an access | same | met |
| Power at the workload | reported | partition 35.49, engine 158.18 mW | partition 39.37, engine 175.43 mW | reported |
| IR drop of the hierarchy | 3% a rail at 1.25 times full load | (0.310 + 1.368) x 1.25 = 2.10% (VDD), (0.262 + 1.178) x 1.25 = 1.80% (VSS) | 2.33%, 2.00% | met |
| Partition IR drop | 0.4% at the workload | 0.310% (VDD), 0.262% (VSS) | 0.345%, 0.290% | met |
| Engine IR drop at the bumps | 2.0% at the workload | 1.368% (VDD), 1.178% (VSS) | 1.517%, 1.307% | met |
| Scan | every chain shifts | 14 chains, no wrong bit; the tag's 27 spares are on no chain | same layouts | met, tag untested by scan |
| DRC, LVS | no class of error beyond a stock block's | clean at both levels | same layouts | met |
| Coverage | sign-off's bars | partition 99.75% lines and 99.68% branches, engine 99.61% and 99.53% | engine 99.81% and 99.76% | met |
| Mutants | 85% of 30, 70% of 20 in control | partition 28 of 30 and 18 of 20, engine 27 of 30 and 17 of 20 | same | met |
| Sign-off | SIGNOFF PASS | both levels (run 81); the partition with `--release` (run 82) | both levels, and with `--release` (run 82) | met |

The engine's worst setup at 1 GHz is a scan input path, which the partition's timing model keeps in `func`
(*Glaucous-OBE integration*, section Port timing).

## Closed and open

- Closed: every target in the table at both grades, the sign-off of all four configurations, the project's own
  checks at both grades on the ECO'd engine, the review findings L1 to L8 and M1 to M5 (*Glaucous-OBE design
  review*), and CI (run 83, 21 steps in 12 min 25 s).
- Open: nothing in `signoff/pending`. The hand-off views of release 1.4 are not built: `make handoff` stops because its SDC script wants a sign-off run named `obe_engine`, where release 1.4's engine is signed off as `obe_engine_eco` (run 82); the `--release` run of `obe_engine_eco` had not ended when recorded. The partition and all placed cells stay above the requirements'
  estimates (*Glaucous-OBE plan*, section Sizing).
- Estimates and weaknesses:
  - The SRAMs have typical-only views and no layout.
  - Power comes from zero-delay gate-level runs, with no glitch power, and the sign-off's two-state activity gives
    the partition's standard cells 7% to 9% more power than `make power` (*Power and drop*).
  - The engine tag's 27 spare cells are on no scan chain, and no mutant was drawn in the tag's registers, so the
    planted fault of two swapped tag bits is the only sign that the bench catches a tag fault.
  - Three of the engine's control mutants survive: two change no output and one needs 2^29 events.
  - The partition rate is from one seed, whose stimulus moves with the period.
  - The flow's own timer reads the partition's worst paths up to 9.5 ps slower than the sign-off, and the engine's
    port paths up to 11 ps slower.

## Using the repository

The test command is `bash .ci/run`, which runs the bench, coverage, mutants, equivalence and an early sign-off of both
levels at both grades, the function sign-off of release 1.4's engine, and the partition's flow to global placement
with its checks and planted faults.

| Command | What it does |
|---|---|
| `make bench` | the bench's twelve runs on `rtl/` |
| `make eco-sources` | release 1.4's patched RTL, bench and model in `build/eco/src` |
| `make place` | floorplan, grid, scan and placement of both levels |
| `make final-LEVEL` | clock tree, routing, final views and GDS of `obe_partition` or `obe_engine` |
| `make final-obe_engine_eco` | release 1.4's engine by the ECO stage on release 1.3's |
| `make signoff` | every level to GDS, the ECO, the four sign-off configurations and the project's checks at both grades |
| `make handoff`, `make handoff-check` | the hand-off views, and their check against the sign-off |
| `make flat-timing GRADE=1ghz` | flat timing across the levels at SS and FF (`GRADE=900mhz` by default) |
| `make power GRADE=1ghz` | power, SRAM enables and Vt mix at SS |
| `make eco-checks` | the tag paths at both grades, the ECO against release 1.3's RTL, and the swapped tag bits |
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
