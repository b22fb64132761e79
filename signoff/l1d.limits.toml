kind = "block"
kit = "asap7"
cells = 94000

[limits]
ir_drop_pct = 3
clock_slew_ps = 45

[timing]
max_slew_ns = 0.070

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "lsu_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = "tex_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 1.6
macro_mw.fakeram7_64x28 = 0.6
macro_mw.fakeram7_64x256 = 3.0

[[goal]]
figure = "bench_load_hits_per_kcycle"
min = 1000

[[goal]]
figure = "bench_full_stores_per_kcycle"
min = 1000

[[goal]]
figure = "bench_partial_stores_per_kcycle"
min = 500

[[goal]]
figure = "bench_drain_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_load_hit_latency_cycles"
max = 6

[[goal]]
figure = "die_area_um2"
min = 41529
max = 41530
