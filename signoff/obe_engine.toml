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
