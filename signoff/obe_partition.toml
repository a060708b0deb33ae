include = "signoff/obe_partition.limits.toml"
design = "designs/obe_partition.json"

[files]
synth = "build/obe_partition/1_synth.v"
def = "build/obe_partition/6_final.def"
gds = "build/obe_partition/6_final.gds"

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

# Partition port budgets: the link flops of the top and the channel wire take 600 ps of each link cycle
[[timing.port]]
name = "disp_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "res_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_*"
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "part_id*"
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after the first global placement"
