include = "signoff/obe_engine.limits.toml"
design = "designs/obe_engine.json"

[vars]
start = "build/obe_engine/6_final.def"
eco = "build/spare_eco/obe_engine"

[files]
synth = "build/obe_engine/1_synth.v"
def = "$eco/6_1_eco.def"

# The ECO may only rewire: spares are wired from their ties onto the change's nets
[frozen]
start = "$start"
keep = ["base_layers", "pins", "outline"]
reason = "a metal-only ECO wires spare cells that were placed with the level, so every cell, fill included, keeps its master and place, and the pins and outline stay as released; only wires and vias may change"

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

# The partition as placed four times, from its released abstract
[[macro]]
name = "obe_partition"
lef = "build/obe_partition/abstract/obe_partition.lef"
gds = "build/obe_partition/6_final.gds"
lib = { slow = "build/obe_partition/abstract/obe_partition_SS.lib", typical = "build/obe_partition/abstract/obe_partition_TT.lib", fast = "build/obe_partition/abstract/obe_partition_FF.lib" }
