# Glaucous-OBE

Glaucous-OBE is a full-depth options order book engine.
It keeps the price-level books of 512 option series, takes price-level add, modify and delete updates from the feed
decoder on a 128-bit AXI4-Stream at up to one a cycle, and sends every change of top of book to the trigger block on
another 128-bit AXI4-Stream.
It is built in ASAP7 for 900 MHz (1.111 ns) at SS (0.63 V, 100 C).
One book partition, `obe_partition`, which owns 128 series in five SRAMs, is hardened once and placed four times
around a spine of top logic, `obe_engine`, which holds two more SRAMs for the top of book of every series.

![Placed engine: four mirrored partitions around the spine](doc/images/obe_engine.png)

The picture shows the placed engine (placement density shaded, macros outlined), drawn by `make images`.

## Status

The design is **not signed off**.
The RTL, the testbench, the reference and protocol models, the constraints and the flow through placement of both
levels are complete, and both levels meet the placed timing target.
The partition is also routed to GDS and **signed off**: its full sign-off gives SIGNOFF PASS (run 12, commit
f745f99).
The engine is placed only: its clock tree, routing, GDS and sign-off, the power and IR scripts and flat timing across
the levels are the next work.
Every figure below names the run that gave it, and the runs are listed in `runs/README.rst`.

| Target (SS, 0.63 V, 100 C) | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Core clock, partition | 1.111 ns | setup +50.8 ps, hold +8.6 ps, all modes and corners, extracted | 12: partition sign-off | met |
| Core clock, engine | 1.111 ns | setup +71.6 ps, hold +30.4 ps, placed with ideal clocks | 3: placement | placed only |
| Placed timing, both levels | WNS no worse than -56 ps | partition +87.7 ps, engine +71.6 ps | 3: placement | met |
| Engine rate | at least 1,000 updates per 1,000 cycles | 1,000 | 12: partition sign-off | met |
| Partition rate | at least 31.25 x contexts (375 at 12) | 545 | 12: partition sign-off | met |
| Best-update latency | at most 14 cycles | 13 (delete of the best), 10 (modify, new best) | 12: partition sign-off | met |
| Walk contexts | 12 to 20 | 12 | 2: sizing | set |
| Partition cells | planned 48,000 (sign-off allows 72,000) | 43,151 logic cells, 50,719 placed | 12: partition sign-off | within |
| Top cells | planned 32,000 (sign-off allows 48,000) | 20,504 logic cells | 3: placement | within |
| Partition outline | 1.5:1 at 54% | 128.79 x 193.32 um, 54.0% at floorplan, 57.0% routed | 3, 12 | met |
| Engine outline, channels | mirrored 2x2, channels at most 12 um | 294.03 x 400.68 um, channel 9.72 um | 3: placement | met |
| Partition layers | signals M1 to M6 | M2 to M6 | 12: partition sign-off | met |
| Vt mix | SLVT at most 25% at each level | partition 2.8% placed, top 0.7% placed | 4, 3 | met |
| Clock at port registers | within 5% of the period (55 ps) | partition 22.2 ps | 12: partition sign-off | met |
| Partition IR drop | 0.4% at the workload (0.5% at 1.25 times) | 0.294% | 12: partition sign-off | met |
| Engine IR drop | 2.0% at the workload (2.5% at 1.25 times) | not measured | \- | open |
| Idle power | at most 15% of full load | not measured | \- | open |
| Partial-load power | at most 50% of full load | not measured | \- | open |
| SRAM enables | only with an access, on the workload | by construction in the wrappers, not shown on the workload | \- | open |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, mutants 27 of 30 and 18 of 20 | 12: partition sign-off | met |
| Engine sign-off | SIGNOFF PASS | function checks only, layout not routed; mutants 25 of 30 (26 needed) | 10, 11 | open |

The partition's power at the workload is 41.1 mW, 27.3 mW of it in the SRAMs, with timing and power of paths
through the SRAMs resting on their typical-only views, so those figures are estimates.
The engine's mutant draw over all modules catches 25 of 30, one short of the bar.
Its five survivors hold a root gate enable at 1 or drop a partition's extra reset cycle, which only clock power
shows, or lie in the forwarding stage, which the pipeline model shows that no port can reach.
They, and every other open item, stand in `signoff/pending` with their reasons.
CI (`bash .ci/run`) passed in a fresh clone at commit f745f99 (run 11).

## Using the repository

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: sign-off of sources, bench and mutants at both levels, the partition's flow through global placement with its checks, equivalence of that netlist, the floorplan and scan checks and their planted faults, and the early sign-off of both levels |
| `make bench` | builds the testbench and runs its twelve runs |
| `make model-test` | unit tests of the reference model |
| `make model` | the two Murphi models and their fault variants (outside CI, about 8 minutes) |
| `make synth-obe_partition`, `make synth-obe_engine` | synthesis of each level |
| `make equiv-obe_partition`, `make equiv-obe_engine` | equivalence of each level's netlist with the RTL |
| `make place` | floorplan, grid, scan, placement and the partition's abstract, both levels |
| `make final-obe_partition` | clock tree, routing, fill, final views and GDS of the partition |
| `signoff run signoff/obe_partition.toml` | the full sign-off of the partition (about 30 minutes) |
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
| `tb/` | the self-checking testbench and the SRAM models |
| `model/` | the reference model, its tests, the directed case generator and the Murphi models |
| `tests/cases/` | directed cases written by the generator, and planted faults for the flow checks |
| `constraints/` | constraints of each level by mode |
| `flow/` | the floorplan, grid, scan and placement scripts and their settings |
| `scripts/` | the floorplan and scan check |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | the design descriptions that sign-off reads |
| `tools/` | everything that names the four tools |
