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

## Status

Both levels are routed to GDS and have been through the whole sign-off in both modes, and the RTL is frozen
(commit 5130a57, see the plan's section RTL freeze).
The design is **not signed off**: the partition gives SIGNOFF PASS, but the engine stays open on three items, listed
below and in `signoff/pending`.
Every figure names the run that gave it, and `runs/README.rst` lists the runs.
Run 20 is `make signoff` from a clean checkout of commit 26ccf64, which rebuilt both levels to GDS and ran the
sign-off of each and every check of the project's own (`runs/2026-12-21-make-signoff.rst`).

| Target (SS, 0.63 V, 100 C) | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Core clock, partition | 1.111 ns | setup +50.8 ps, hold +8.6 ps, both modes, all corners, extracted | 20: make signoff | met |
| Core clock, engine | 1.111 ns | setup +119.0 ps, hold +7.3 ps, both modes, all corners, extracted | 20: make signoff | met |
| Flat timing across the levels | no negative slack | setup +38.6 ps (inside a partition), +144.0 ps (across its edge), +114.5 ps (top) at SS; hold +8.2, +66.7, +7.7 ps at FF | 20: make signoff | met |
| Engine rate | at least 1,000 updates per 1,000 cycles | 1,000 | 20 | met |
| Partition rate | at least 31.25 x contexts (375 at 12) | 545 | 20 | met |
| Best-update latency | at most 14 cycles | 13 (delete of the best), 10 (modify, new best) | 20 | met |
| Walk contexts | 12 to 20 | 12 | 2: sizing | set |
| Partition cells | planned 48,000 (sign-off allows 72,000) | 43,151 logic cells, 50,719 placed | 20 | within |
| Top cells | planned 32,000 (sign-off allows 48,000) | 20,504 logic cells, 25,274 placed | 20 | within |
| Partition outline | 1.5:1 at 54% | 128.79 x 193.32 um, 54.0% at floorplan, 57.0% routed | 3, 20 | met |
| Engine outline, channels | mirrored 2x2, channels at most 12 um | 294.03 x 400.68 um, both channels 9.72 um, spine 36.02 um | 20 | met |
| Layers | partition M1 to M6, top up to M7, M8 and M9 supply only | partition M2 to M6, top M2 to M7 | 20 | met |
| Vt mix | SLVT at most 25% at each level | partition 2.80%, top 2.15% of cells | 20 | met |
| Clock at port registers | within 5% of the period (55 ps) | partition 22.2 ps, engine 15.4 ps | 20 | met |
| Partition IR drop | 0.4% at the workload (0.5% at 1.25 times) | 0.294% | 20 | met |
| Engine IR drop at the bumps | 2.0% at the workload (2.5% at 1.25 times) | 1.60% (VDD), 1.47% (VSS), own script | 20 | met, own check |
| Idle power | at most 15% of full load | 3.42% (2.53 of 73.98 mW, standard cells) | 20 | met |
| Partial-load power | at most 50% of full load | 34.59% (25.59 mW) | 20 | met |
| SRAM enables | only with an access, on the workload | 0 of 22 SRAMs enabled without an access | 20 | met |
| Scan | every chain shifts | 14 chains (4,498, 4,498 and 92 flops a partition, 5,312 and 96 in the top), no wrong bit | 20 | met |
| Reset | no control output unknown after reset | none, RTL and final netlists of both levels | 20 | met |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | 20 | met |
| Engine sign-off | SIGNOFF PASS | every check passed but three: mutants 25 of 30 (26 needed); power and IR refused by the command | 20 | open |

The engine's three open items:

- **Mutants**, 25 of 30 on the draw over all modules, one short of the bar. The survivors hold a root gate enable at
  1 or drop a level's extra reset cycle, which no port shows, or lie in the forwarding stage, which the pipeline
  model shows that no port can reach. `make bench-gating` catches the first two kinds when they are planted by hand,
  but it reaches inside the design, which the mutant run cannot build. The miss stands.
- **Power** and **IR** are refused by the command at the engine ("power.macro_mw: fakeram_256x64 must be a macro of
  the layout"): the locked limits give the partition's header SRAM a power at the engine, where it sits only inside
  the partitions. The rows stay open with the reason `tool:`, and `make power` and `make ir-engine` stand in (the
  idle, partial, SRAM-enable and engine IR rows above).

The power figures rest on gate-level activity from the simulator without delays, so glitches are not counted.
The SRAM figures rest on their typical-only views, so every timing and power figure through the SRAMs is an
estimate, and the kit has no SRAM layout, so the SRAMs are empty cells in DRC and LVS.
CI (`bash .ci/run`) runs the function sign-off with coverage and mutants at both levels, the clock gating bench, and
the partition's flow through global placement with its checks; its 13 steps passed in a fresh clone at commit
3aa6fec (run 21).

## Using the repository

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: sign-off of sources, bench, coverage and mutants at both levels, the clock gating bench, the partition's flow through global placement with its checks, equivalence of that netlist, the floorplan and scan checks and their planted faults, and the early sign-off of both levels |
| `make bench` | builds the testbench and runs its twelve runs |
| `make model-test` | unit tests of the reference model |
| `make model` | the two Murphi models and their fault variants (outside CI, about 8 minutes) |
| `make synth-obe_partition`, `make synth-obe_engine` | synthesis of each level |
| `make equiv-obe_partition`, `make equiv-obe_engine` | equivalence of each level's netlist with the RTL |
| `make place` | floorplan, grid, scan, placement and the partition's abstract, both levels |
| `make final-obe_partition`, `make final-obe_engine` | clock tree, routing, fill, final views and GDS of each level |
| `make abstract-obe_partition`, `make abstract-obe_engine` | each level's LEF and its Liberty at SS, TT and FF |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and constraints of both levels in `build/handoff/` |
| `make signoff` | both levels from the committed files to GDS, the sign-off of each, and the checks below (about two hours) |
| `signoff run signoff/LEVEL.toml` | the full sign-off of one level (about 35 minutes for the partition, 50 for the engine) |
| `make flat-timing` | flat timing across the levels at SS and FF |
| `make power` | standard-cell power of the full-load, partial and idle runs, SRAM enables, Vt mix, utilisation, channels |
| `make ir-engine` | the engine's supply drop from the bumps |
| `make scan-shift`, `make reset-xcheck` | a pattern through every scan chain, and no unknown control output after reset |
| `make bench-gating` | the clock gating and reset hold bench |
| `make images` | the layout pictures in `doc/images/` (generated files) |

The build goes to `build/`, which you can make a link to a cache folder.
`THREADS` sets the thread count of every tool (8 unless given).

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
- `doc/design_review.rst`: the review's failing cases, their fixes and the runs that cover them.
- `runs/`: the table of runs and a record of each run that decided something.
- `tools/README.rst`: tool versions and which tool runs each step.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the self-checking testbench, the gating, scan and reset benches, monitors and the SRAM models |
| `model/` | the reference model, its tests, the directed case generator and the Murphi models |
| `tests/cases/` | directed cases written by the generator, and planted faults for the flow checks |
| `constraints/` | constraints of each level by mode |
| `flow/` | the floorplan, grid, scan and placement scripts and their settings |
| `scripts/` | the floorplan and scan check, the GDS merge, flat timing, power, drop, scan and SRAM-enable scripts |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | the design descriptions that sign-off reads |
| `tools/` | everything that names the four tools |
