include = "signoff/obe_engine.limits.toml"
design = "designs/obe_engine.json"

[files]
synth = "build/obe_engine/1_synth.v"
def = "build/obe_engine/6_final.def"
gds = "build/obe_engine/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/obe_engine.func.sdc"]
vars = { CORE_PERIOD = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/obe_engine.shift.sdc"]
vars = { CORE_PERIOD = "1111" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "obe_partition"
lef = "build/obe_partition/abstract/obe_partition.lef"
gds = "build/obe_partition/6_final.gds"
lib = { slow = "build/obe_partition/abstract/obe_partition_SS.lib", typical = "build/obe_partition/abstract/obe_partition_TT.lib", fast = "build/obe_partition/abstract/obe_partition_FF.lib" }
report = "build/signoff/obe_partition/report.json"

# A chain of three engines on one ring, each with its core running traffic
[[extra_bench]]
top = "obe_chain_tb"
files = ["build/src/tb/obe_tb_pkg.sv", "build/src/tb/obe_chain_tb.sv"]
plusargs = ["+test=chain +seed=21"]

# Bursts of long walks that hold every walk context of every partition at once, each burst of one failure class
[[extra_bench]]
top = "obe_contexts_tb"
files = ["build/src/tb/obe_tb_pkg.sv", "build/src/tb/obe_contexts_tb.sv"]
plusargs = ["+test=contexts +seed=31"]

# Sixteen engines numbered 0 to 15 on one ring, each answering only its own requests and tagging its own beats
[[extra_bench]]
top = "obe_ring16_tb"
files = ["build/src/tb/obe_tb_pkg.sv", "build/src/tb/obe_ring16_tb.sv"]
plusargs = ["+test=ring16 +seed=41"]

# Edges of the resets: a ring reset alone against the core's suppression enable, and rst_n falling between two
# clock edges with a feed beat offered and with a top-of-book beat waiting
[[extra_bench]]
top = "obe_reset_edges_tb"
files = ["build/src/tb/obe_tb_pkg.sv", "tb/obe_reset_edges_tb.sv"]
plusargs = ["+test=suppress_ring_reset +seed=51", "+test=feed_reset_edge +seed=52", "+test=tob_reset_edge +seed=53"]

# Planted faults: two engine tag bits swapped, which the runs at engine numbers 10, 5, 6 and 9 must catch, and each
# reset edge fault as it stood before the mend, which its own run of the reset edge bench must catch
[[fault]]
patch = "tests/faults/tob_tag_swapped.patch"
build = "make bench-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/config_reset_send.patch"
build = "make bench-sources"
command = "make bench-reset-edges"
says = "test=suppress_ring_reset,seed=51: FAIL"

[[fault]]
patch = "tests/faults/feed_ready_reset.patch"
build = "make bench-sources"
command = "make bench-reset-edges"
says = "test=feed_reset_edge,seed=52: FAIL"

[[fault]]
patch = "tests/faults/tob_valid_reset.patch"
build = "make bench-sources"
command = "make bench-reset-edges"
says = "test=tob_reset_edge,seed=53: FAIL"

# Ports that the locked limits leave out: feed and top of book in shift, scan in func, and the drivers of the rest
[[timing.port]]
name = "feed_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "tob_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[allow]]
what = "constant_output"
names = ["tob_tdata[111]", "tob_tdata[112]", "tob_tdata[113]", "tob_tdata[114]", "tob_tdata[115]", "tob_tdata[116]", "tob_tdata[117]", "tob_tdata[118]", "tob_tdata[119]", "tob_tdata[120]", "tob_tdata[121]", "tob_tdata[122]", "tob_tdata[123]", "tob_tdata[124]", "tob_tdata[125]", "tob_tdata[126]", "tob_tdata[127]"]
reason = "bits 127 to 111 of a top-of-book beat are unused and driven 0, as the interface specification fixes"

[[allow]]
what = "unread_input"
names = ["feed_tdata[124]", "feed_tdata[125]", "feed_tdata[126]", "feed_tdata[127]"]
reason = "bits 127 to 124 of an update beat are unused and ignored, as the interface specification fixes"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after the first global placement"

# Crossings
[[crossing]]
scheme = "static"
from = ["engine_number_ring"]
modes = ["func"]
reason = "the ring-clock register of the engine number, which the chip ties and changes only while both resets are asserted, so the core's tag register in u_tob_tx only ever loads the value it holds; the path is bounded by the ring-to-core maximum delay"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_partition_*.rst_n", "u_partition_*.ring_rst_n"]
modes = ["func"]
reason = "each partition takes the raw resets into its own two-flop reset synchronisers, which its own crossing check verifies"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each released through the two-flop reset synchroniser of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.snapshot_request", "u_ring_node.clear_request", "u_ring_node.snapshot_ack", "u_ring_node.clear_ack", "u_ring_node.reset_report", "u_ring_node.u_core_reset_status_sync.stage2", "u_ring_node.g_config.config_toggle"]
reason = "four-phase request and acknowledge levels of the snapshot and clear handshakes, the core reset report and its echo, and the configuration toggle, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.snapshot_inverted", "u_ring_node.g_config.suppress_sent"]
reason = "the counter snapshot (kept inverted) is held from the core's acknowledge until the next request and read by the ring only once the synchronised acknowledge has marked it ready; the copy of the suppression enable that the ring last sent is held on the ring side and taken by the core only when the synchronised toggle moves"

# Power over the workload's full-rate window, as the bench prints it, not over the fill and drain around it;
# supply feed at the bumps of the plan, on the M9 straps
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
# Bump feed points, written by scripts/bump_sources.py from the routed engine: one on each strap under a bump, 8 rows 50 um apart
sources.VDD = [["M9", 31.316, 25.0], ["M9", 31.316, 75.0], ["M9", 31.316, 125.0], ["M9", 31.316, 175.0], ["M9", 31.316, 225.0], ["M9", 31.316, 275.0], ["M9", 31.316, 325.0], ["M9", 31.316, 375.0], ["M9", 37.716, 25.0], ["M9", 37.716, 75.0], ["M9", 37.716, 125.0], ["M9", 37.716, 175.0], ["M9", 37.716, 225.0], ["M9", 37.716, 275.0], ["M9", 37.716, 325.0], ["M9", 37.716, 375.0], ["M9", 44.116, 25.0], ["M9", 44.116, 75.0], ["M9", 44.116, 125.0], ["M9", 44.116, 175.0], ["M9", 44.116, 225.0], ["M9", 44.116, 275.0], ["M9", 44.116, 325.0], ["M9", 44.116, 375.0], ["M9", 81.316, 25.0], ["M9", 81.316, 75.0], ["M9", 81.316, 125.0], ["M9", 81.316, 175.0], ["M9", 81.316, 225.0], ["M9", 81.316, 275.0], ["M9", 81.316, 325.0], ["M9", 81.316, 375.0], ["M9", 87.716, 25.0], ["M9", 87.716, 75.0], ["M9", 87.716, 125.0], ["M9", 87.716, 175.0], ["M9", 87.716, 225.0], ["M9", 87.716, 275.0], ["M9", 87.716, 325.0], ["M9", 87.716, 375.0], ["M9", 94.116, 25.0], ["M9", 94.116, 75.0], ["M9", 94.116, 125.0], ["M9", 94.116, 175.0], ["M9", 94.116, 225.0], ["M9", 94.116, 275.0], ["M9", 94.116, 325.0], ["M9", 94.116, 375.0], ["M9", 131.316, 25.0], ["M9", 131.316, 75.0], ["M9", 131.316, 125.0], ["M9", 131.316, 175.0], ["M9", 131.316, 225.0], ["M9", 131.316, 275.0], ["M9", 131.316, 325.0], ["M9", 131.316, 375.0], ["M9", 137.716, 25.0], ["M9", 137.716, 75.0], ["M9", 137.716, 125.0], ["M9", 137.716, 175.0], ["M9", 137.716, 225.0], ["M9", 137.716, 275.0], ["M9", 137.716, 325.0], ["M9", 137.716, 375.0], ["M9", 144.116, 25.0], ["M9", 144.116, 75.0], ["M9", 144.116, 125.0], ["M9", 144.116, 175.0], ["M9", 144.116, 225.0], ["M9", 144.116, 275.0], ["M9", 144.116, 325.0], ["M9", 144.116, 375.0], ["M9", 181.316, 25.0], ["M9", 181.316, 75.0], ["M9", 181.316, 125.0], ["M9", 181.316, 175.0], ["M9", 181.316, 225.0], ["M9", 181.316, 275.0], ["M9", 181.316, 325.0], ["M9", 181.316, 375.0], ["M9", 187.716, 25.0], ["M9", 187.716, 75.0], ["M9", 187.716, 125.0], ["M9", 187.716, 175.0], ["M9", 187.716, 225.0], ["M9", 187.716, 275.0], ["M9", 187.716, 325.0], ["M9", 187.716, 375.0], ["M9", 194.116, 25.0], ["M9", 194.116, 75.0], ["M9", 194.116, 125.0], ["M9", 194.116, 175.0], ["M9", 194.116, 225.0], ["M9", 194.116, 275.0], ["M9", 194.116, 325.0], ["M9", 194.116, 375.0], ["M9", 231.316, 25.0], ["M9", 231.316, 75.0], ["M9", 231.316, 125.0], ["M9", 231.316, 175.0], ["M9", 231.316, 225.0], ["M9", 231.316, 275.0], ["M9", 231.316, 325.0], ["M9", 231.316, 375.0], ["M9", 237.716, 25.0], ["M9", 237.716, 75.0], ["M9", 237.716, 125.0], ["M9", 237.716, 175.0], ["M9", 237.716, 225.0], ["M9", 237.716, 275.0], ["M9", 237.716, 325.0], ["M9", 237.716, 375.0], ["M9", 244.116, 25.0], ["M9", 244.116, 75.0], ["M9", 244.116, 125.0], ["M9", 244.116, 175.0], ["M9", 244.116, 225.0], ["M9", 244.116, 275.0], ["M9", 244.116, 325.0], ["M9", 244.116, 375.0]]
sources.VSS = [["M9", 6.316, 25.0], ["M9", 6.316, 75.0], ["M9", 6.316, 125.0], ["M9", 6.316, 175.0], ["M9", 6.316, 225.0], ["M9", 6.316, 275.0], ["M9", 6.316, 325.0], ["M9", 6.316, 375.0], ["M9", 12.716, 25.0], ["M9", 12.716, 75.0], ["M9", 12.716, 125.0], ["M9", 12.716, 175.0], ["M9", 12.716, 225.0], ["M9", 12.716, 275.0], ["M9", 12.716, 325.0], ["M9", 12.716, 375.0], ["M9", 19.116, 25.0], ["M9", 19.116, 75.0], ["M9", 19.116, 125.0], ["M9", 19.116, 175.0], ["M9", 19.116, 225.0], ["M9", 19.116, 275.0], ["M9", 19.116, 325.0], ["M9", 19.116, 375.0], ["M9", 56.316, 25.0], ["M9", 56.316, 75.0], ["M9", 56.316, 125.0], ["M9", 56.316, 175.0], ["M9", 56.316, 225.0], ["M9", 56.316, 275.0], ["M9", 56.316, 325.0], ["M9", 56.316, 375.0], ["M9", 62.716, 25.0], ["M9", 62.716, 75.0], ["M9", 62.716, 125.0], ["M9", 62.716, 175.0], ["M9", 62.716, 225.0], ["M9", 62.716, 275.0], ["M9", 62.716, 325.0], ["M9", 62.716, 375.0], ["M9", 69.116, 25.0], ["M9", 69.116, 75.0], ["M9", 69.116, 125.0], ["M9", 69.116, 175.0], ["M9", 69.116, 225.0], ["M9", 69.116, 275.0], ["M9", 69.116, 325.0], ["M9", 69.116, 375.0], ["M9", 106.316, 25.0], ["M9", 106.316, 75.0], ["M9", 106.316, 125.0], ["M9", 106.316, 175.0], ["M9", 106.316, 225.0], ["M9", 106.316, 275.0], ["M9", 106.316, 325.0], ["M9", 106.316, 375.0], ["M9", 112.716, 25.0], ["M9", 112.716, 75.0], ["M9", 112.716, 125.0], ["M9", 112.716, 175.0], ["M9", 112.716, 225.0], ["M9", 112.716, 275.0], ["M9", 112.716, 325.0], ["M9", 112.716, 375.0], ["M9", 119.116, 25.0], ["M9", 119.116, 75.0], ["M9", 119.116, 125.0], ["M9", 119.116, 175.0], ["M9", 119.116, 225.0], ["M9", 119.116, 275.0], ["M9", 119.116, 325.0], ["M9", 119.116, 375.0], ["M9", 156.316, 25.0], ["M9", 156.316, 75.0], ["M9", 156.316, 125.0], ["M9", 156.316, 175.0], ["M9", 156.316, 225.0], ["M9", 156.316, 275.0], ["M9", 156.316, 325.0], ["M9", 156.316, 375.0], ["M9", 162.716, 25.0], ["M9", 162.716, 75.0], ["M9", 162.716, 125.0], ["M9", 162.716, 175.0], ["M9", 162.716, 225.0], ["M9", 162.716, 275.0], ["M9", 162.716, 325.0], ["M9", 162.716, 375.0], ["M9", 169.116, 25.0], ["M9", 169.116, 75.0], ["M9", 169.116, 125.0], ["M9", 169.116, 175.0], ["M9", 169.116, 225.0], ["M9", 169.116, 275.0], ["M9", 169.116, 325.0], ["M9", 169.116, 375.0], ["M9", 206.316, 25.0], ["M9", 206.316, 75.0], ["M9", 206.316, 125.0], ["M9", 206.316, 175.0], ["M9", 206.316, 225.0], ["M9", 206.316, 275.0], ["M9", 206.316, 325.0], ["M9", 206.316, 375.0], ["M9", 212.716, 25.0], ["M9", 212.716, 75.0], ["M9", 212.716, 125.0], ["M9", 212.716, 175.0], ["M9", 212.716, 225.0], ["M9", 212.716, 275.0], ["M9", 212.716, 325.0], ["M9", 212.716, 375.0], ["M9", 219.116, 25.0], ["M9", 219.116, 75.0], ["M9", 219.116, 125.0], ["M9", 219.116, 175.0], ["M9", 219.116, 225.0], ["M9", 219.116, 275.0], ["M9", 219.116, 325.0], ["M9", 219.116, 375.0], ["M9", 256.316, 25.0], ["M9", 256.316, 75.0], ["M9", 256.316, 125.0], ["M9", 256.316, 175.0], ["M9", 256.316, 225.0], ["M9", 256.316, 275.0], ["M9", 256.316, 325.0], ["M9", 256.316, 375.0], ["M9", 262.716, 25.0], ["M9", 262.716, 75.0], ["M9", 262.716, 125.0], ["M9", 262.716, 175.0], ["M9", 262.716, 225.0], ["M9", 262.716, 275.0], ["M9", 262.716, 325.0], ["M9", 262.716, 375.0], ["M9", 269.116, 25.0], ["M9", 269.116, 75.0], ["M9", 269.116, 125.0], ["M9", 269.116, 175.0], ["M9", 269.116, 225.0], ["M9", 269.116, 275.0], ["M9", 269.116, 325.0], ["M9", 269.116, 375.0]]
