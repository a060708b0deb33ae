include = "signoff/obe_partition.limits.toml"
design = "designs/obe_partition.json"

[vars]
start = "build/obe_partition/6_final.def"
eco = "build/spare_eco/obe_partition"

[files]
synth = "build/obe_partition/1_synth.v"
def = "$eco/6_1_eco.def"

# The ECO may only rewire: spares are wired from their ties onto the change's nets
[frozen]
start = "$start"
keep = ["base_layers", "pins", "outline"]
reason = "a metal-only ECO wires spare cells that were placed with the level, so every cell, fill included, keeps its master and place, and the pins and outline stay as released; only wires and vias may change"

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
