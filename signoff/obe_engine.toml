include = "signoff/obe_engine.limits.toml"
design = "designs/obe_engine.json"

[files]
synth = "build/obe_engine/1_synth.v"
def = "build/obe_engine/final.def"
gds = "build/obe_engine/final.gds"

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
