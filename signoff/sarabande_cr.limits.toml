kind = "block"
kit = "asap7"
cells = 28000

[[timing.clock]]
name = "clk_dsp"
modes = ["func"]
period_ns = 0.9412
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.375]

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_symbols_per_cycle"
min = 32

[[goal]]
figure = "bench_latency_cycles"
max = 78

[[goal]]
figure = "bench_loop_update_cycles"
max = 16

[[goal]]
figure = "die_area_um2"
max = 168200
