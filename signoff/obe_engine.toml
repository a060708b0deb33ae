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
gds = "build/obe_partition/final.gds"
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
