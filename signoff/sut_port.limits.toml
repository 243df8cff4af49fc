# Port partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 48000

[[timing.clock]]
name = "clk_fab"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_tx*"
modes = ["func"]
period_ns = 0.941176
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_rx"
modes = ["func"]
period_ns = 0.941082
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 6.0
