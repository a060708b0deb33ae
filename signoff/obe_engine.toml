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
sources.VDD = [["M9", 34.516, 25.0], ["M9", 34.516, 75.0], ["M9", 34.516, 125.0], ["M9", 34.516, 175.0], ["M9", 34.516, 225.0], ["M9", 34.516, 275.0], ["M9", 34.516, 325.0], ["M9", 34.516, 375.0], ["M9", 40.916, 25.0], ["M9", 40.916, 75.0], ["M9", 40.916, 125.0], ["M9", 40.916, 175.0], ["M9", 40.916, 225.0], ["M9", 40.916, 275.0], ["M9", 40.916, 325.0], ["M9", 40.916, 375.0], ["M9", 84.516, 25.0], ["M9", 84.516, 75.0], ["M9", 84.516, 125.0], ["M9", 84.516, 175.0], ["M9", 84.516, 225.0], ["M9", 84.516, 275.0], ["M9", 84.516, 325.0], ["M9", 84.516, 375.0], ["M9", 90.916, 25.0], ["M9", 90.916, 75.0], ["M9", 90.916, 125.0], ["M9", 90.916, 175.0], ["M9", 90.916, 225.0], ["M9", 90.916, 275.0], ["M9", 90.916, 325.0], ["M9", 90.916, 375.0], ["M9", 134.516, 25.0], ["M9", 134.516, 75.0], ["M9", 134.516, 125.0], ["M9", 134.516, 175.0], ["M9", 134.516, 225.0], ["M9", 134.516, 275.0], ["M9", 134.516, 325.0], ["M9", 134.516, 375.0], ["M9", 140.916, 25.0], ["M9", 140.916, 75.0], ["M9", 140.916, 125.0], ["M9", 140.916, 175.0], ["M9", 140.916, 225.0], ["M9", 140.916, 275.0], ["M9", 140.916, 325.0], ["M9", 140.916, 375.0], ["M9", 184.516, 25.0], ["M9", 184.516, 75.0], ["M9", 184.516, 125.0], ["M9", 184.516, 175.0], ["M9", 184.516, 225.0], ["M9", 184.516, 275.0], ["M9", 184.516, 325.0], ["M9", 184.516, 375.0], ["M9", 190.916, 25.0], ["M9", 190.916, 75.0], ["M9", 190.916, 125.0], ["M9", 190.916, 175.0], ["M9", 190.916, 225.0], ["M9", 190.916, 275.0], ["M9", 190.916, 325.0], ["M9", 190.916, 375.0], ["M9", 234.516, 25.0], ["M9", 234.516, 75.0], ["M9", 234.516, 125.0], ["M9", 234.516, 175.0], ["M9", 234.516, 225.0], ["M9", 234.516, 275.0], ["M9", 234.516, 325.0], ["M9", 234.516, 375.0], ["M9", 240.916, 25.0], ["M9", 240.916, 75.0], ["M9", 240.916, 125.0], ["M9", 240.916, 175.0], ["M9", 240.916, 225.0], ["M9", 240.916, 275.0], ["M9", 240.916, 325.0], ["M9", 240.916, 375.0], ["M9", 284.516, 25.0], ["M9", 284.516, 75.0], ["M9", 284.516, 125.0], ["M9", 284.516, 175.0], ["M9", 284.516, 225.0], ["M9", 284.516, 275.0], ["M9", 284.516, 325.0], ["M9", 284.516, 375.0], ["M9", 290.916, 25.0], ["M9", 290.916, 75.0], ["M9", 290.916, 125.0], ["M9", 290.916, 175.0], ["M9", 290.916, 225.0], ["M9", 290.916, 275.0], ["M9", 290.916, 325.0], ["M9", 290.916, 375.0]]
sources.VSS = [["M9", 9.516, 25.0], ["M9", 9.516, 75.0], ["M9", 9.516, 125.0], ["M9", 9.516, 175.0], ["M9", 9.516, 225.0], ["M9", 9.516, 275.0], ["M9", 9.516, 325.0], ["M9", 9.516, 375.0], ["M9", 15.916, 25.0], ["M9", 15.916, 75.0], ["M9", 15.916, 125.0], ["M9", 15.916, 175.0], ["M9", 15.916, 225.0], ["M9", 15.916, 275.0], ["M9", 15.916, 325.0], ["M9", 15.916, 375.0], ["M9", 59.516, 25.0], ["M9", 59.516, 75.0], ["M9", 59.516, 125.0], ["M9", 59.516, 175.0], ["M9", 59.516, 225.0], ["M9", 59.516, 275.0], ["M9", 59.516, 325.0], ["M9", 59.516, 375.0], ["M9", 65.916, 25.0], ["M9", 65.916, 75.0], ["M9", 65.916, 125.0], ["M9", 65.916, 175.0], ["M9", 65.916, 225.0], ["M9", 65.916, 275.0], ["M9", 65.916, 325.0], ["M9", 65.916, 375.0], ["M9", 109.516, 25.0], ["M9", 109.516, 75.0], ["M9", 109.516, 125.0], ["M9", 109.516, 175.0], ["M9", 109.516, 225.0], ["M9", 109.516, 275.0], ["M9", 109.516, 325.0], ["M9", 109.516, 375.0], ["M9", 115.916, 25.0], ["M9", 115.916, 75.0], ["M9", 115.916, 125.0], ["M9", 115.916, 175.0], ["M9", 115.916, 225.0], ["M9", 115.916, 275.0], ["M9", 115.916, 325.0], ["M9", 115.916, 375.0], ["M9", 159.516, 25.0], ["M9", 159.516, 75.0], ["M9", 159.516, 125.0], ["M9", 159.516, 175.0], ["M9", 159.516, 225.0], ["M9", 159.516, 275.0], ["M9", 159.516, 325.0], ["M9", 159.516, 375.0], ["M9", 165.916, 25.0], ["M9", 165.916, 75.0], ["M9", 165.916, 125.0], ["M9", 165.916, 175.0], ["M9", 165.916, 225.0], ["M9", 165.916, 275.0], ["M9", 165.916, 325.0], ["M9", 165.916, 375.0], ["M9", 209.516, 25.0], ["M9", 209.516, 75.0], ["M9", 209.516, 125.0], ["M9", 209.516, 175.0], ["M9", 209.516, 225.0], ["M9", 209.516, 275.0], ["M9", 209.516, 325.0], ["M9", 209.516, 375.0], ["M9", 215.916, 25.0], ["M9", 215.916, 75.0], ["M9", 215.916, 125.0], ["M9", 215.916, 175.0], ["M9", 215.916, 225.0], ["M9", 215.916, 275.0], ["M9", 215.916, 325.0], ["M9", 215.916, 375.0], ["M9", 259.516, 25.0], ["M9", 259.516, 75.0], ["M9", 259.516, 125.0], ["M9", 259.516, 175.0], ["M9", 259.516, 225.0], ["M9", 259.516, 275.0], ["M9", 259.516, 325.0], ["M9", 259.516, 375.0], ["M9", 265.916, 25.0], ["M9", 265.916, 75.0], ["M9", 265.916, 125.0], ["M9", 265.916, 175.0], ["M9", 265.916, 225.0], ["M9", 265.916, 275.0], ["M9", 265.916, 325.0], ["M9", 265.916, 375.0]]
