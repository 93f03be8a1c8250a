kind = "block"
kit = "asap7"
cells = 54000

[[timing.clock]]
name = "clk_dsp"
modes = ["func"]
period_ns = 0.9412
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

[limits]
ir_drop_pct = 0.7

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[goal]]
figure = "die_area_um2"
max = 15700
