include = "signoff/obe_engine.limits.toml"
design = "designs/obe_engine.json"

[files]
synth = "build/obe_engine/1_synth.v"
def = "build/obe_engine/6_final.def"
gds = "build/obe_engine/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/obe_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/obe_engine.shift.sdc"]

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
names = ["tob_tdata[107]", "tob_tdata[108]", "tob_tdata[109]", "tob_tdata[110]", "tob_tdata[111]", "tob_tdata[112]", "tob_tdata[113]", "tob_tdata[114]", "tob_tdata[115]", "tob_tdata[116]", "tob_tdata[117]", "tob_tdata[118]", "tob_tdata[119]", "tob_tdata[120]", "tob_tdata[121]", "tob_tdata[122]", "tob_tdata[123]", "tob_tdata[124]", "tob_tdata[125]", "tob_tdata[126]", "tob_tdata[127]"]
reason = "bits 127 to 107 of a top-of-book beat are unused and driven 0, as the interface specification fixes"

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
from = ["u_ring_node.snapshot_held", "u_ring_node.suppress_ring"]
reason = "the counter snapshot is held from the core's acknowledge until the next request and read by the ring only once the synchronised acknowledge has marked it ready; the suppression enable is held on the ring side and taken by the core only when the synchronised toggle moves"

# Supply feed at the bumps of the plan, on the M9 straps
[power]
# Bump feed points, written by scripts/bump_sources.py from the routed engine: one on each strap under a bump, 8 rows 50 um apart
sources.VDD = [["M9", 33.316, 25.0], ["M9", 33.316, 75.0], ["M9", 33.316, 125.0], ["M9", 33.316, 175.0], ["M9", 33.316, 225.0], ["M9", 33.316, 275.0], ["M9", 33.316, 325.0], ["M9", 33.316, 375.0], ["M9", 37.716, 25.0], ["M9", 37.716, 75.0], ["M9", 37.716, 125.0], ["M9", 37.716, 175.0], ["M9", 37.716, 225.0], ["M9", 37.716, 275.0], ["M9", 37.716, 325.0], ["M9", 37.716, 375.0], ["M9", 42.116, 25.0], ["M9", 42.116, 75.0], ["M9", 42.116, 125.0], ["M9", 42.116, 175.0], ["M9", 42.116, 225.0], ["M9", 42.116, 275.0], ["M9", 42.116, 325.0], ["M9", 42.116, 375.0], ["M9", 83.316, 25.0], ["M9", 83.316, 75.0], ["M9", 83.316, 125.0], ["M9", 83.316, 175.0], ["M9", 83.316, 225.0], ["M9", 83.316, 275.0], ["M9", 83.316, 325.0], ["M9", 83.316, 375.0], ["M9", 87.716, 25.0], ["M9", 87.716, 75.0], ["M9", 87.716, 125.0], ["M9", 87.716, 175.0], ["M9", 87.716, 225.0], ["M9", 87.716, 275.0], ["M9", 87.716, 325.0], ["M9", 87.716, 375.0], ["M9", 92.116, 25.0], ["M9", 92.116, 75.0], ["M9", 92.116, 125.0], ["M9", 92.116, 175.0], ["M9", 92.116, 225.0], ["M9", 92.116, 275.0], ["M9", 92.116, 325.0], ["M9", 92.116, 375.0], ["M9", 133.316, 25.0], ["M9", 133.316, 75.0], ["M9", 133.316, 125.0], ["M9", 133.316, 175.0], ["M9", 133.316, 225.0], ["M9", 133.316, 275.0], ["M9", 133.316, 325.0], ["M9", 133.316, 375.0], ["M9", 137.716, 25.0], ["M9", 137.716, 75.0], ["M9", 137.716, 125.0], ["M9", 137.716, 175.0], ["M9", 137.716, 225.0], ["M9", 137.716, 275.0], ["M9", 137.716, 325.0], ["M9", 137.716, 375.0], ["M9", 142.116, 25.0], ["M9", 142.116, 75.0], ["M9", 142.116, 125.0], ["M9", 142.116, 175.0], ["M9", 142.116, 225.0], ["M9", 142.116, 275.0], ["M9", 142.116, 325.0], ["M9", 142.116, 375.0], ["M9", 183.316, 25.0], ["M9", 183.316, 75.0], ["M9", 183.316, 125.0], ["M9", 183.316, 175.0], ["M9", 183.316, 225.0], ["M9", 183.316, 275.0], ["M9", 183.316, 325.0], ["M9", 183.316, 375.0], ["M9", 187.716, 25.0], ["M9", 187.716, 75.0], ["M9", 187.716, 125.0], ["M9", 187.716, 175.0], ["M9", 187.716, 225.0], ["M9", 187.716, 275.0], ["M9", 187.716, 325.0], ["M9", 187.716, 375.0], ["M9", 192.116, 25.0], ["M9", 192.116, 75.0], ["M9", 192.116, 125.0], ["M9", 192.116, 175.0], ["M9", 192.116, 225.0], ["M9", 192.116, 275.0], ["M9", 192.116, 325.0], ["M9", 192.116, 375.0], ["M9", 233.316, 25.0], ["M9", 233.316, 75.0], ["M9", 233.316, 125.0], ["M9", 233.316, 175.0], ["M9", 233.316, 225.0], ["M9", 233.316, 275.0], ["M9", 233.316, 325.0], ["M9", 233.316, 375.0], ["M9", 237.716, 25.0], ["M9", 237.716, 75.0], ["M9", 237.716, 125.0], ["M9", 237.716, 175.0], ["M9", 237.716, 225.0], ["M9", 237.716, 275.0], ["M9", 237.716, 325.0], ["M9", 237.716, 375.0], ["M9", 242.116, 25.0], ["M9", 242.116, 75.0], ["M9", 242.116, 125.0], ["M9", 242.116, 175.0], ["M9", 242.116, 225.0], ["M9", 242.116, 275.0], ["M9", 242.116, 325.0], ["M9", 242.116, 375.0], ["M9", 283.316, 25.0], ["M9", 283.316, 75.0], ["M9", 283.316, 125.0], ["M9", 283.316, 175.0], ["M9", 283.316, 225.0], ["M9", 283.316, 275.0], ["M9", 283.316, 325.0], ["M9", 283.316, 375.0], ["M9", 287.716, 25.0], ["M9", 287.716, 75.0], ["M9", 287.716, 125.0], ["M9", 287.716, 175.0], ["M9", 287.716, 225.0], ["M9", 287.716, 275.0], ["M9", 287.716, 325.0], ["M9", 287.716, 375.0], ["M9", 292.116, 25.0], ["M9", 292.116, 75.0], ["M9", 292.116, 125.0], ["M9", 292.116, 175.0], ["M9", 292.116, 225.0], ["M9", 292.116, 275.0], ["M9", 292.116, 325.0], ["M9", 292.116, 375.0]]
sources.VSS = [["M9", 8.316, 25.0], ["M9", 8.316, 75.0], ["M9", 8.316, 125.0], ["M9", 8.316, 175.0], ["M9", 8.316, 225.0], ["M9", 8.316, 275.0], ["M9", 8.316, 325.0], ["M9", 8.316, 375.0], ["M9", 12.716, 25.0], ["M9", 12.716, 75.0], ["M9", 12.716, 125.0], ["M9", 12.716, 175.0], ["M9", 12.716, 225.0], ["M9", 12.716, 275.0], ["M9", 12.716, 325.0], ["M9", 12.716, 375.0], ["M9", 17.116, 25.0], ["M9", 17.116, 75.0], ["M9", 17.116, 125.0], ["M9", 17.116, 175.0], ["M9", 17.116, 225.0], ["M9", 17.116, 275.0], ["M9", 17.116, 325.0], ["M9", 17.116, 375.0], ["M9", 58.316, 25.0], ["M9", 58.316, 75.0], ["M9", 58.316, 125.0], ["M9", 58.316, 175.0], ["M9", 58.316, 225.0], ["M9", 58.316, 275.0], ["M9", 58.316, 325.0], ["M9", 58.316, 375.0], ["M9", 62.716, 25.0], ["M9", 62.716, 75.0], ["M9", 62.716, 125.0], ["M9", 62.716, 175.0], ["M9", 62.716, 225.0], ["M9", 62.716, 275.0], ["M9", 62.716, 325.0], ["M9", 62.716, 375.0], ["M9", 67.116, 25.0], ["M9", 67.116, 75.0], ["M9", 67.116, 125.0], ["M9", 67.116, 175.0], ["M9", 67.116, 225.0], ["M9", 67.116, 275.0], ["M9", 67.116, 325.0], ["M9", 67.116, 375.0], ["M9", 108.316, 25.0], ["M9", 108.316, 75.0], ["M9", 108.316, 125.0], ["M9", 108.316, 175.0], ["M9", 108.316, 225.0], ["M9", 108.316, 275.0], ["M9", 108.316, 325.0], ["M9", 108.316, 375.0], ["M9", 112.716, 25.0], ["M9", 112.716, 75.0], ["M9", 112.716, 125.0], ["M9", 112.716, 175.0], ["M9", 112.716, 225.0], ["M9", 112.716, 275.0], ["M9", 112.716, 325.0], ["M9", 112.716, 375.0], ["M9", 117.116, 25.0], ["M9", 117.116, 75.0], ["M9", 117.116, 125.0], ["M9", 117.116, 175.0], ["M9", 117.116, 225.0], ["M9", 117.116, 275.0], ["M9", 117.116, 325.0], ["M9", 117.116, 375.0], ["M9", 158.316, 25.0], ["M9", 158.316, 75.0], ["M9", 158.316, 125.0], ["M9", 158.316, 175.0], ["M9", 158.316, 225.0], ["M9", 158.316, 275.0], ["M9", 158.316, 325.0], ["M9", 158.316, 375.0], ["M9", 162.716, 25.0], ["M9", 162.716, 75.0], ["M9", 162.716, 125.0], ["M9", 162.716, 175.0], ["M9", 162.716, 225.0], ["M9", 162.716, 275.0], ["M9", 162.716, 325.0], ["M9", 162.716, 375.0], ["M9", 167.116, 25.0], ["M9", 167.116, 75.0], ["M9", 167.116, 125.0], ["M9", 167.116, 175.0], ["M9", 167.116, 225.0], ["M9", 167.116, 275.0], ["M9", 167.116, 325.0], ["M9", 167.116, 375.0], ["M9", 208.316, 25.0], ["M9", 208.316, 75.0], ["M9", 208.316, 125.0], ["M9", 208.316, 175.0], ["M9", 208.316, 225.0], ["M9", 208.316, 275.0], ["M9", 208.316, 325.0], ["M9", 208.316, 375.0], ["M9", 212.716, 25.0], ["M9", 212.716, 75.0], ["M9", 212.716, 125.0], ["M9", 212.716, 175.0], ["M9", 212.716, 225.0], ["M9", 212.716, 275.0], ["M9", 212.716, 325.0], ["M9", 212.716, 375.0], ["M9", 217.116, 25.0], ["M9", 217.116, 75.0], ["M9", 217.116, 125.0], ["M9", 217.116, 175.0], ["M9", 217.116, 225.0], ["M9", 217.116, 275.0], ["M9", 217.116, 325.0], ["M9", 217.116, 375.0], ["M9", 258.316, 25.0], ["M9", 258.316, 75.0], ["M9", 258.316, 125.0], ["M9", 258.316, 175.0], ["M9", 258.316, 225.0], ["M9", 258.316, 275.0], ["M9", 258.316, 325.0], ["M9", 258.316, 375.0], ["M9", 262.716, 25.0], ["M9", 262.716, 75.0], ["M9", 262.716, 125.0], ["M9", 262.716, 175.0], ["M9", 262.716, 225.0], ["M9", 262.716, 275.0], ["M9", 262.716, 325.0], ["M9", 262.716, 375.0], ["M9", 267.116, 25.0], ["M9", 267.116, 75.0], ["M9", 267.116, 125.0], ["M9", 267.116, 175.0], ["M9", 267.116, 225.0], ["M9", 267.116, 275.0], ["M9", 267.116, 325.0], ["M9", 267.116, 375.0]]
