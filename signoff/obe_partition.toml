include = "signoff/obe_partition.limits.toml"
design = "designs/obe_partition.json"

[files]
synth = "build/obe_partition/1_synth.v"
def = "build/obe_partition/final.def"
gds = "build/obe_partition/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/obe_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/obe_partition.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]
