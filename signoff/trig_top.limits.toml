kind = "block"
kit = "asap7"
cells = 26000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["ch*_smp_*"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["timebase_sync"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["trg_*"]
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["ring_in*", "ring_out*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[goal]]
figure = "bench_samples_per_cycle"
min = 64.0

[[goal]]
figure = "bench_latency_cycles"
max = 24

[[goal]]
figure = "die_area_um2"
max = 39442.0
