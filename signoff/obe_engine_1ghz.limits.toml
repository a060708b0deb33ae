kind = "block"
kit = "asap7"
cells = 32000

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.port]]
name = "feed_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "tob_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_in_*"
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ring_out_*"
modes = ["func", "shift"]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw.fakeram_256x128 = 3.89

[[goal]]
figure = "bench_engine_updates_per_kcycle"
min = 1000

[[goal]]
figure = "partition_rate_per_16_contexts"
value = "bench_partition_updates_per_kcycle * 16 / bench_walk_contexts"
min = 500

[[goal]]
figure = "bench_best_update_latency_cycles"
max = 14

[[goal]]
figure = "die_area_um2"
max = 118000
