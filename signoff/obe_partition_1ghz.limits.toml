kind = "block"
kit = "asap7"
cells = 48000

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

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"
macro_mw.fakeram_256x128 = 3.89
macro_mw.fakeram_256x64 = 2.23

[[goal]]
figure = "partition_rate_per_16_contexts"
value = "bench_partition_updates_per_kcycle * 16 / bench_walk_contexts"
min = 500

[[goal]]
figure = "die_area_um2"
max = 25000
