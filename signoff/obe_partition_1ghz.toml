include = "signoff/obe_partition_1ghz.limits.toml"
design = "designs/obe_partition_1ghz.json"

[files]
synth = "build/obe_partition/1_synth.v"
def = "build/obe_partition/6_final.def"
gds = "build/obe_partition/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/obe_partition.func.sdc"]
vars = { CORE_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/obe_partition.shift.sdc"]
vars = { CORE_PERIOD = "1000" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Partition port budgets: the link flops of the top and the channel wire take 489 ps of each 1 ns link cycle
[[timing.port]]
name = "disp_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.489]
output_ns = [0.0, 0.489]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "res_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.489]
output_ns = [0.0, 0.489]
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
input_ns = [0.0, 0.489]
output_ns = [0.0, 0.489]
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

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each released through the two-flop reset synchroniser of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.snapshot_request", "u_ring_node.clear_request", "u_ring_node.snapshot_ack", "u_ring_node.clear_ack", "u_ring_node.reset_report", "u_ring_node.u_core_reset_status_sync.stage2"]
reason = "four-phase request and acknowledge levels of the snapshot and clear handshakes, and the core reset report and its echo, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.snapshot_inverted"]
reason = "the counter snapshot (kept inverted) is held from the core's acknowledge until the next request, and the ring reads it only once the synchronised acknowledge has marked it ready"

# Power over the workload's full-rate window, as the bench prints it, not over the fill and drain around it
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
